# Procedures shared by the top's ECO rounds (eco.tcl, eco_trim.tcl)
# Each round reads the source variant's final database and extraction
# (ECO_SOURCE_DIR) with the level's SDC, changes cells, legalizes only the
# new and resized ones, routes again the nets that the change reached, and
# writes 6_1_fill.odb of its own variant.

# Library, database, extraction and the level's constraints on this tree
# The port budgets count from the mean clock arrival of the tree that stands
# (at_mean_arrival), so the level's SDC is read here on the extracted
# tree, as sign-off reads it. The base flow's written SDC holds the reference
# register that was chosen at the tree step: on top-eco-4 it timed
# fec_data[600] against u_reorder.ingress[2].output_port[0].word[0] and read
# its FF hold as +0.7 ps, where this reading gives -2.6 ps and sign-off -2.7.
# As in the flow's repair after the tree, the chains are left free, so that
# hold repair covers the shift paths.
proc eco_open { source_dir } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $source_dir/6_final.odb
  read_extraction $source_dir/6_final.spef
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports {scan_in[*]}]
  if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Extracted parasitics at both corners of the flow
proc read_extraction { path } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $path
  }
}

proc eco_report { label } {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "ECO $label: slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# Placement and connectivity, to find what a change made
proc cell_snapshot { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $cells
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc net_snapshot { } {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}
proc destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# Shift-mode hold at the chain outputs, in this functional session
# In shift mode one tester clock drives every clock port, and a chain output
# is timed against the register nearest the mean arrival over all of the
# top's registers (at_mean_arrival of the shift SDC), while a partition's
# chain output launches on its lane clock, about 300 ps earlier. Here each
# such output gets a second minimum output delay against core_clk at that
# register, which lies on core_clk's tree: both clocks rise at time 0, so the
# hold check is the shift mode's, at each corner.
proc shift_hold_outputs { } {
  set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sums [dict create]
  set counts [dict create]
  dict for {clock pins} $all_latencies {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict incr counts $corner
        dict set sums $corner [expr { [dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time }]
      }
    }
  }
  set shift_mean [dict create]
  dict for {corner count} $counts {
    dict set shift_mean $corner [expr { [dict get $sums $corner] / $count }]
  }
  set nearest {}
  dict for {pin corners} [dict get $all_latencies core_clk] {
    set off 0.0
    dict for {corner time} $corners {
      set off [expr { max($off, abs($time - [dict get $shift_mean $corner])) }]
    }
    if { $nearest eq {} || $off < [lindex $nearest 0] } {
      set nearest [list $off $pin]
    }
  }
  set shift_reference [lindex $nearest 1]
  puts [format "ECO shift-mode reference %s, %.1f ps from the mean over all registers" \
    [get_full_name $shift_reference] [sta::time_sta_ui [lindex $nearest 0]]]
  set moved 0
  foreach port [get_ports {scan_out[*]}] {
    set clocks {}
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      lappend clocks {*}[get_property $start clocks]
    }
    set clocks [lsort -unique [lmap clock $clocks { get_name $clock }]]
    if { [llength $clocks] != 1 || ![string match lane_clk_* [lindex $clocks 0]] } {
      continue
    }
    set_output_delay -clock core_clk -reference_pin $shift_reference -min 0 -add_delay $port
    incr moved
  }
  puts "ECO shift-mode hold added to $moved chain outputs"
  if { $moved == 0 } {
    error "ECO found no chain output launched by a lane clock"
  }
}

# Only new and resized cells since a snapshot move in legalization, each with
# a free site on both sides, so that no cell the ECO leaves alone gets a new
# neighbour at its pins (a pin of such a cell lost its access point,
# DRT-1231, in a trial without the padding). Returns the number of cells
# that it legalized.
proc legalize_changed { label cells } {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells $name]
         || [lindex [dict get $cells $name] 1] ne [[$inst getMaster] getName] } {
      lappend changed $name
    }
  }
  puts "ECO $label: cells new or resized: [llength $changed]"
  if { [llength $changed] == 0 } {
    return 0
  }
  set_placement_padding -instances [get_cells $changed] -left $::env(ECO_PAD_SITES) -right $::env(ECO_PAD_SITES)
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells $name]
         && [lindex [dict get $cells $name] 1] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  # Fill may close the gaps again once the cells stand.
  set_placement_padding -instances [get_cells $changed] -left 0 -right 0
  return [llength $changed]
}

# Nets of the cells added, moved, resized or turned since a snapshot
proc moved_cell_nets { cells } {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $cells $name]
         && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Nets to route again: those whose pins changed, or that reach a cell that
# was added, moved, resized or turned
proc touched_nets { cells nets } {
  set touched [moved_cell_nets $cells]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net] } {
      dict set touched $name $net
    }
  }
  return $touched
}

# Route the touched nets again, inside the incremental global route that the
# round opened, then fill and connect the supplies. The database with the new
# global route is kept (6_0_eco_groute.odb), so that a detailed route that
# stops can start again in a session of its own (eco_route.tcl).
proc eco_route { touched } {
  destroy_wires [dict values $touched]
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  # Global-route estimates of every net, which read some 50 ps better than the
  # extraction on top-route-4, so a guide only
  estimate_parasitics -global_routing
  eco_report "after incremental global route, estimated"
  write_db $::env(RESULTS_DIR)/6_0_eco_groute.odb
  eco_detailed_route
}

# Pins whose cells' nets an earlier attempt of this round's route freed
proc eco_route_pins { } {
  set path $::env(RESULTS_DIR)/eco_route_pins.txt
  if { ![file exists $path] } {
    return {}
  }
  set stream [open $path]
  set pins [split [string trim [read $stream]] "\n"]
  close $stream
  return $pins
}

# Every signal net of the cell of each pin loses its wires; the nets keep
# their global-route guides. Returns the number of nets.
proc free_pin_nets { pins } {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin $pins {
    # The log gives the database's own name, whose brackets are escaped
    # (u_deinterleave.cw_data\[1101\]$_DFF_P_/SI in top-eco-7).
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" } {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if { $iterm eq "NULL" } {
      error "ECO route: the database holds no pin $pin"
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  destroy_wires [dict values $nets]
  return [dict size $nets]
}

# The detailed route of a round, on the database as it stands
# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched, beside a changed cell. Retried in the same session,
# record-4's round one began its route again at 40,368 violations, against
# the 4,781 at which its first attempt stopped, and stayed at 4,782 for 64
# passes, with shorts and end-of-line keep-outs on the round's new nets that
# no pass moved. A stop of that kind therefore ends the session: each new
# pin's name, from this session's log (ECO_LOG), is added to
# eco_route_pins.txt and eco_route_again is written. The make rule then runs
# eco_route.tcl, which reads 6_0_eco_groute.odb in a new session, frees the
# nets of every listed pin's cell, and routes again. A stop on no new pin
# ends the round.
proc eco_detailed_route { } {
  # The router's result does not follow its thread count (rules.mk)
  set_thread_count $::env(ECO_ROUTE_THREADS)
  set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
  file delete -force $drc_report
  if { [catch { detailed_route -output_drc $drc_report -verbose 1 } message] } {
    if { ![string match *DRT-1231* $message] } {
      error "ECO route stopped: $message"
    }
    after 1000
    set stream [open $::env(ECO_LOG)]
    set found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    set seen [eco_route_pins]
    set new {}
    foreach {match pin} $found {
      if { $pin ni $seen && $pin ni $new } {
        lappend new $pin
      }
    }
    if { [llength $new] == 0 } {
      error "ECO route stopped with DRT-1231 on no new pin in $::env(ECO_LOG)"
    }
    set stream [open $::env(RESULTS_DIR)/eco_route_pins.txt a]
    puts $stream [join $new "\n"]
    close $stream
    close [open $::env(RESULTS_DIR)/eco_route_again w]
    error "ECO route stopped on [llength $new] pins without access ([join $new]);\
      eco_route.tcl routes again in a new session"
  }
  set violations [route_violations $drc_report]
  puts "ECO route: $violations violations"
  if { $violations > 0 } {
    error "ECO route left $violations violations ($drc_report)"
  }
}

# Fill, supplies, a last placement check, and the round's database. The
# constraints stay the base flow's: the make rule copies its SDC, since this
# session's holds the shift-mode output delays.
proc eco_finish { } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "ECO done"
}

# The incremental global route that a round opens, with the extraction in
# force for every net that the round does not touch
proc eco_open_route { source_dir } {
  remove_fillers
  set_propagated_clock [all_clocks]
  global_route -start_incremental -allow_congestion
  estimate_parasitics -global_routing
  read_extraction $source_dir/6_final.spef
}

# Route what a round changed; a round that changed nothing keeps the routing
proc eco_close { before_cells before_nets } {
  set touched [touched_nets $before_cells $before_nets]
  puts "ECO nets to route again: [dict size $touched]"
  if { [dict size $touched] == 0 } {
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    puts "ECO route: nothing changed, nothing routed"
  } else {
    eco_route $touched
  }
  eco_finish
}

# The worst endpoints as the session reads them, to set beside sign-off's
proc worst_endpoints { label } {
  foreach {kind count} {max 5 min 5} {
    foreach end [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      # The property is in the SDC's unit (ps).
      puts "ECO $label: [expr { $kind eq {max} ? {setup} : {hold} }]\
        [get_full_name [get_property $end endpoint]] [get_property $end slack] ps"
    }
  }
}

# Clock-pin slew at sign-off's corners
# Sign-off judges the slew at registers' clock pins at the typical corner
# only, against ECO_CLOCK_SLEW (60 ps). Each pin over that less
# ECO_CLOCK_SLEW_MARGIN at a corner of ECO_CLOCK_SLEW_CORNERS is returned
# with its worst slew there, by net. The session must have those corners
# loaded. A register hung on an upper net of the tree far from its driver
# gets a slow edge (u_ring_node.flit_out[4] at (4, 112) um on a ring_clk net
# that spans 113 um); in record-5, u_check.lane_code[139] read 74.2 ps at
# SS, under the 75 ps that this step once applied to SS and FF, and 63.5 ps
# at TT.
proc corner_slew { pin corner } {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set report [string trim [sta::redirect_string_end]]
  set worst {}
  foreach line [split $report "\n"] {
    if { ![regexp {^\S+ \^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)$} $line -> rise_min rise_max fall_min fall_max] } {
      error "ECO clock-pin slew: line not understood for [get_full_name $pin] at $corner: $line"
    }
    set worst [expr { $worst eq {} ? max($rise_max, $fall_max) : max($worst, $rise_max, $fall_max) }]
  }
  if { $worst eq {} } {
    error "ECO clock-pin slew: no slew reported for [get_full_name $pin] at $corner"
  }
  return $worst
}
proc slow_clock_pins { } {
  set loaded [sta::scenes]
  foreach corner $::env(ECO_CLOCK_SLEW_CORNERS) {
    if { $corner ni $loaded } {
      error "ECO clock-pin slew: corner $corner is not loaded (loaded: $loaded)"
    }
  }
  set limit [expr { $::env(ECO_CLOCK_SLEW) - $::env(ECO_CLOCK_SLEW_MARGIN) }]
  set slow [dict create]
  set count 0
  foreach pin [all_registers -clock_pins] {
    # SRAMs keep their gated, scheduled clocks.
    if { [[[sta::sta_to_db_pin $pin] getInst] isBlock] } {
      continue
    }
    incr count
    # The worst over all corners bounds each corner's, so most pins stop here.
    if { [get_property $pin slew_max] <= $limit } {
      continue
    }
    foreach corner $::env(ECO_CLOCK_SLEW_CORNERS) {
      set slew [corner_slew $pin $corner]
      if { $slew > $limit } {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend slow $net $pin
        puts [format "ECO clock pin %s: %.1f ps at %s on %s" [get_full_name $pin] $slew $corner $net]
        break
      }
    }
  }
  if { $count == 0 } {
    error "ECO clock-pin slew: no register clock pin found"
  }
  puts "ECO clock pins read: $count, over $limit ps: [llength [concat {*}[dict values $slow]]]"
  return $slow
}

# Mending a slow clock pin
# A buffer stage in front of the slow pins (this step up to commit 97829aa)
# met the slew limit and made those pins later than every other sink of
# their clock: in record-5's round five, three u_check.lane_code pins on two
# leaf nets of core_clk went from 63.5 ps to 10.2 ps at TT and arrived 21.3 ps
# after the tree's latest sink, which raised the core_clk skew through the
# hierarchy from 133.5 to 154.8 ps. Each slow net is now mended without a
# stage:
#   1. its leaf driver takes the next stronger size of ECO_CLOCK_DRIVERS
#      (same threshold flavour), the first that does;
#   2. else a copy of the driver, fed from the driver's own input net and
#      placed at the slow pins' centroid, takes the slow pins, in the first
#      size from the driver's own upward that does.
# A change does when every clock pin on the mended nets is within the slew
# limit less its margin at ECO_CLOCK_SLEW_CORNERS, and every register clock
# pin of the branch (the driver's input net and the nets of all buffers on
# it) arrives at SS no later than the branch's latest pin just before the
# change and no earlier than the clock's earliest register pin before the
# step. A net that no change mends is left and named; the next round reads
# its pins again.
#
# On the base flow's database of 6c5b205 and later (probes on its
# extraction): a stronger driver brought clknet_leaf_16_u_check.code_clk's two
# slow pins from 59.5 to 54.9 ps (BUFx10) and earlier, but made
# lane_code[139] on clknet_leaf_13, the branch's latest pin, 0.4 to 1.8 ps
# later, so the net whose slow pins arrive latest goes first. lane_code[139]
# read 55.9 ps at best (BUFx24) behind its wire, which only the copy near it
# shortens.
#
# A stronger driver is judged on the parasitics in force (the extraction),
# which it leaves valid. A copy changes the pins of three nets, so they are
# estimated again from their placement, and the copy is judged against the
# same estimate of the branch just before it: that estimate read the
# branch's pins 16 to 44 ps later than their extraction on the probe. The
# nets of a stronger driver are estimated so too once it is kept. (Read with
# the placement's estimator chosen (est::set_parasitics_src) for those
# nets, the probe's figures were the same to 0.1 ps, and the resizer then
# stopped on EST-0104, "inconsistent parasitics state".)

# Register clock pins of the branch below a net: on the net and on the nets
# of the buffers that it drives
proc branch_clock_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [$inst isBlock] } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin is_clock] } {
      lappend pins $pin
      continue
    }
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
        lappend pins {*}[net_clock_pins [$out getNet]]
      }
    }
  }
  return $pins
}
proc net_clock_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![[$iterm getInst] isBlock] } {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [get_property $pin is_clock] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}
proc earliest_register_pin { clock } {
  set earliest {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [[[sta::sta_to_db_pin $pin] getInst] isBlock] } {
      continue
    }
    set arrival [slow_clock_arrival_ps $pin $clock]
    if { $earliest eq {} || $arrival < $earliest } {
      set earliest $arrival
    }
  }
  if { $earliest eq {} } {
    error "ECO clock-pin slew: no register of $clock"
  }
  return $earliest
}
proc latest_arrival { pins clock } {
  set latest {}
  foreach pin $pins {
    set arrival [slow_clock_arrival_ps $pin $clock]
    set latest [expr { $latest eq {} ? $arrival : max($latest, $arrival) }]
  }
  return $latest
}
# Why a change does not do, or {} when it does
proc clock_change_fault { nets branch clock latest earliest } {
  set limit [expr { $::env(ECO_CLOCK_SLEW) - $::env(ECO_CLOCK_SLEW_MARGIN) }]
  foreach net $nets {
    foreach pin [net_clock_pins $net] {
      foreach corner $::env(ECO_CLOCK_SLEW_CORNERS) {
        set slew [corner_slew $pin $corner]
        if { $slew > $limit } {
          return [format "%s %.1f ps at %s" [get_full_name $pin] $slew $corner]
        }
      }
    }
  }
  foreach pin $branch {
    set arrival [slow_clock_arrival_ps $pin $clock]
    if { $arrival > $latest || $arrival < $earliest } {
      return [format "%s arrives at %.1f ps, outside %.1f to %.1f ps" [get_full_name $pin] $arrival $earliest $latest]
    }
  }
  return {}
}
# Estimates of nets whose pins changed, and the delays again
proc estimate_placed { nets } {
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net in {NULL {}} } {
      error "ECO found no timing net for [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
}
# Sizes of ECO_CLOCK_DRIVERS from a master's own (or the next stronger) up,
# in its threshold flavour
proc driver_sizes { master stronger } {
  if { ![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_(L|R|SL))$} $master -> stem suffix] } {
    return {}
  }
  set at [lsearch -exact $::env(ECO_CLOCK_DRIVERS) $stem]
  if { $at < 0 } {
    return {}
  }
  set sizes {}
  foreach size [lrange $::env(ECO_CLOCK_DRIVERS) [expr { $stronger ? $at + 1 : $at }] end] {
    if { [get_lib_cells -quiet */$size$suffix] ne "" } {
      lappend sizes $size$suffix
    }
  }
  return $sizes
}
proc mend_slow_clock_pins { } {
  set slow [slow_clock_pins]
  if { [dict size $slow] > $::env(ECO_CLOCK_BUFFERS_MAX) } {
    error "ECO would mend [dict size $slow] clock nets, more than $::env(ECO_CLOCK_BUFFERS_MAX)"
  }
  set block [ord::get_db_block]
  # Each net's driver and clock, and each clock's earliest register pin,
  # before any change
  set earliest [dict create]
  set plans {}
  dict for {net_name pins} $slow {
    set driver [[$block findNet $net_name] getFirstOutput]
    if { $driver eq "NULL" } {
      error "ECO clock-pin slew: $net_name has no driver"
    }
    set driver [$driver getInst]
    set master [[$driver getMaster] getName]
    set input [$driver findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" || [driver_sizes $master 0] eq {} } {
      error "ECO clock-pin slew: the driver [$driver getName] ($master) of $net_name is not a buffer of ECO_CLOCK_DRIVERS"
    }
    set clocks [lsort -unique [lmap clock [get_property [lindex $pins 0] clocks] { get_name $clock }]]
    if { [llength $clocks] != 1 } {
      error "ECO clock-pin slew: $net_name carries [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    if { ![dict exists $earliest $clock] } {
      dict set earliest $clock [earliest_register_pin $clock]
    }
    lappend plans [list [latest_arrival $pins $clock] $net_name $pins [$driver getName] $master \
      [[$input getNet] getName] $clock]
  }
  set mended 0
  set copies 0
  set left {}
  foreach plan [lsort -real -decreasing -index 0 $plans] {
    lassign $plan slowest net_name pins driver_name master parent_name clock
    set net [$block findNet $net_name]
    set parent [$block findNet $parent_name]
    set branch [branch_clock_pins $parent]
    set latest [latest_arrival $branch $clock]
    set first [dict get $earliest $clock]
    puts [format "ECO clock net %s: driver %s (%s), %d slow pins, branch of %d pins latest at %.1f ps, %s earliest at %.1f ps" \
      $net_name $driver_name $master [llength $pins] [llength $branch] $latest $clock $first]
    set change {}
    # 1. A stronger driver
    foreach size [driver_sizes $master 1] {
      replace_cell $driver_name $size
      set fault [clock_change_fault [list $net] $branch $clock $latest $first]
      puts "ECO clock net $net_name: driver $size, [expr { $fault eq {} ? {does} : "not: $fault" }]"
      if { $fault eq {} } {
        set change "driver $size"
        break
      }
    }
    if { $change ne {} } {
      estimate_placed [list $parent $net]
    } else {
      replace_cell $driver_name $master
      # 2. A copy of the driver at the slow pins, against the branch as
      # estimated from the placement just before it
      estimate_placed [list $parent $net]
      set latest [latest_arrival $branch $clock]
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
        set x [expr { $x + $px }]
        set y [expr { $y + $py }]
      }
      # A later round's copies take names that no earlier round's hold.
      set serial $copies
      while { [$block findInst eco_clock_split_$serial] ne "NULL" || [$block findNet eco_clock_split_net_$serial] ne "NULL" } {
        incr serial
      }
      set copy_name eco_clock_split_$serial
      set copy [odb::dbInst_create $block [[$block findInst $driver_name] getMaster] $copy_name]
      set copy_net [odb::dbNet_create $block eco_clock_split_net_$serial]
      if { $copy eq "NULL" || $copy_net eq "NULL" } {
        error "ECO clock-pin slew: no copy $copy_name of $driver_name made"
      }
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr { round($x / [llength $pins]) }] [expr { round($y / [llength $pins]) }]
      $copy setPlacementStatus PLACED
      estimate_placed [list $parent $net $copy_net]
      puts [format "ECO clock net %s: copy %s at (%.2f, %.2f) um, branch latest at %.1f ps before it" $net_name $copy_name \
        [expr { $x / [llength $pins] / [$block getDbUnitsPerMicron] }] [expr { $y / [llength $pins] / [$block getDbUnitsPerMicron] }] $latest]
      foreach size [driver_sizes $master 0] {
        if { $size ne $master } {
          replace_cell $copy_name $size
          estimate_placed [list $parent $copy_net]
        }
        set fault [clock_change_fault [list $net $copy_net] $branch $clock $latest $first]
        puts "ECO clock net $net_name: copy $copy_name $size, [expr { $fault eq {} ? {does} : "not: $fault" }]"
        if { $fault eq {} } {
          set change "copy $copy_name $size"
          break
        }
      }
      if { $change eq {} } {
        # The copy goes, and the pins return to their net.
        foreach pin $pins {
          set iterm [sta::sta_to_db_pin $pin]
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $copy_net
        estimate_placed [list $parent $net]
        lappend left $net_name
        puts "ECO clock net $net_name: left, no change does"
        continue
      }
      incr copies
    }
    incr mended
    foreach pin $branch {
      set slews [lmap corner $::env(ECO_CLOCK_SLEW_CORNERS) { format "%.1f ps at %s" [corner_slew $pin $corner] $corner }]
      puts [format "ECO clock pin %s: %s, arrival %.1f ps at SS, after %s" [get_full_name $pin] \
        [join $slews ", "] [slow_clock_arrival_ps $pin $clock] $change]
    }
  }
  puts "ECO clock-pin slew: $mended nets mended, $copies by a copy of their driver;\
    [llength $left] left[expr { [llength $left] > 0 ? " ([join $left])" : {} }]"
  return $mended
}

# Nets of the cells that legalization moved, estimated again from their
# placement. The estimate leaves the delays already computed in place (on the
# partition's database a driver moved by 40 um read the same slack until they
# were invalidated, then 66 ps less), so they are computed again. Returns the
# number of nets.
proc estimate_moved { label cells } {
  set moved_nets [moved_cell_nets $cells]
  foreach net [dict values $moved_nets] {
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net in {NULL {}} } {
      error "ECO found no timing net for [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
  puts "ECO $label: [dict size $moved_nets] nets estimated again after legalization"
  return [dict size $moved_nets]
}

# Setup and hold in passes
# A pass repairs setup, then hold while keeping the setup margin, gives a
# register input that hold repair leaves short a delay cell of its own,
# legalizes the cells that it changed, and estimates their nets again from
# the legal placement. A further pass runs while that estimate misses setup
# or hold. The HB delay cells are freed for hold only (hold_cells).
#
# On top-eco-6 sign-off read setup -3.1 ps (fec_data[366]) and hold -2.8 ps
# (fec_data[600]) where round two's session had read +8.2 and -1.3 ps: its
# hold repair had no setup margin, and its legalization followed the last
# reading (up to 26.9 um). The passes mend both.
#
# repair_timing also leaves hold short (RSZ-0064): on top-eco-6 it made no
# change on the 17 fec_ inputs under the hold margin, though each has over
# 116 ps of setup at SS. Each register input still under the hold margin gets
# a delay cell just ahead of it, the first of ECO_MEND_CELLS (fast to slow)
# that meets the margin, or else the slowest that keeps the setup margin;
# where none keeps it, the input is left and counted. At most ECO_MEND_MAX
# inputs a pass; slacks are the session's, in ps. (Mending only inputs below
# zero left fec_data[729] at +0.7 ps by sign-off, top-eco-9.)
proc hold_misses { } {
  set pins {}
  foreach end [find_timing_paths -path_delay min -slack_max $::env(ECO_TRIM_HOLD_MARGIN) \
                 -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $end endpoint]
  }
  return $pins
}
proc mend_hold { pass } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set mended 0
  set left 0
  foreach pin [hold_misses] {
    set name [get_full_name $pin]
    if { [get_ports -quiet $name] ne "" || $mended >= $::env(ECO_MEND_MAX) } {
      puts "ECO mend at $name left: [expr { $mended >= $::env(ECO_MEND_MAX) ? {over ECO_MEND_MAX} : {a port} }]"
      incr left
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    # insert_buffer returns the cell; the name it is given is only a stem.
    set inserted [insert_buffer -buffer_cell [lindex $::env(ECO_MEND_CELLS) 0] -net $net -load_pins $pin \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name eco_mend_${pass}_$mended -net_name eco_mend_${pass}_${mended}_net]
    if { $inserted in {NULL {}} } {
      error "ECO mend at $name made no cell"
    }
    set cell_name [get_full_name $inserted]
    set kept {}
    foreach cell $::env(ECO_MEND_CELLS) {
      replace_cell $inserted $cell
      if { [get_property $pin slack_max] < $::env(ECO_TRIM_SETUP_MARGIN) } {
        break
      }
      set kept $cell
      if { [get_property $pin slack_min] >= $::env(ECO_TRIM_HOLD_MARGIN) } {
        break
      }
    }
    if { $kept eq {} } {
      remove_buffers $inserted
      puts "ECO mend at $name left: no delay cell keeps the setup margin"
      incr left
      continue
    }
    replace_cell $inserted $kept
    puts [format "ECO mend at %s: %s (%s), hold %.1f ps, setup %.1f ps" $name $cell_name $kept \
      [get_property $pin slack_min] [get_property $pin slack_max]]
    incr mended
  }
  puts "ECO mend, pass $pass: $mended delay cells, $left inputs left"
}
proc trim_passes { hold_cells } {
  for {set pass 1} {$pass <= $::env(ECO_REPAIR_PASSES)} {incr pass} {
    set pass_cells [cell_snapshot]
    repair_timing -setup -setup_margin $::env(ECO_TRIM_SETUP_MARGIN) -verbose
    eco_report "pass $pass, after setup repair"
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $::env(ECO_TRIM_HOLD_MARGIN) -setup_margin $::env(ECO_TRIM_SETUP_MARGIN) -verbose
    eco_report "pass $pass, after hold repair"
    mend_hold $pass
    set_dont_use $hold_cells
    eco_report "pass $pass, after mending"
    legalize_changed "pass $pass" $pass_cells
    set moved [estimate_moved "pass $pass" $pass_cells]
    eco_report "pass $pass, legalized"
    worst_endpoints "pass $pass, legalized"
    if { $moved == 0 || ([sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0) } {
      break
    }
  }
}

# Hold at the chain outputs
# Sign-off read shift-mode hold at FF of -1.1 ps on scan_out[63] (from
# u_lane_4/scan_out[5]) after round three, whose session had read the same
# output at -1.0 ps before its hold repair and above its 5 ps margin after
# legalization; the route of its changed nets moved it. Each chain output
# under ECO_PORT_HOLD_MARGIN, as the session reads it with the shift mode's
# output delays (shift_hold_outputs), gets a delay cell just ahead of its
# port buffer: the first of ECO_MEND_CELLS (fast to slow) that meets the
# margin while keeping ECO_TRIM_SETUP_MARGIN. Returns the number of cells.
proc port_slack { port kind } {
  set paths [find_timing_paths -to $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "ECO chain output [get_full_name $port] has no $kind path"
  }
  # One end a path group, so the worst of them
  set worst {}
  foreach end $paths {
    set slack [get_property $end slack]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
proc mend_chain_outputs { hold_cells } {
  set margin $::env(ECO_PORT_HOLD_MARGIN)
  set short_ports {}
  foreach port [get_ports {scan_out[*]}] {
    set slack [port_slack $port min]
    if { $slack < $margin } {
      lappend short_ports $port
      puts [format "ECO chain output %s: hold %.1f ps" [get_full_name $port] $slack]
    }
  }
  puts "ECO chain outputs under $margin ps of hold: [llength $short_ports]"
  if { [llength $short_ports] > $::env(ECO_MEND_MAX) } {
    error "ECO would mend [llength $short_ports] chain outputs, more than $::env(ECO_MEND_MAX)"
  }
  unset_dont_use $hold_cells
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set index 0
  foreach port $short_ports {
    set name [get_full_name $port]
    # The port's driver, from the database, since sta finds no net of a port
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      error "ECO chain output $name: the database holds no such port"
    }
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      }
    }
    set inputs {}
    foreach iterm [[lindex $drivers 0] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if { [llength $drivers] != 1 || [llength $inputs] != 1 } {
      error "ECO chain output $name is not driven by a one-input buffer"
    }
    set buffer_in [get_pins [lindex $inputs 0]]
    lassign [[sta::sta_to_db_pin $buffer_in] getAvgXY] found x y
    set inserted [insert_buffer -buffer_cell [lindex $::env(ECO_MEND_CELLS) 0] \
      -net [get_full_name [get_nets -of_objects $buffer_in]] -load_pins $buffer_in \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name eco_port_hold_$index -net_name eco_port_hold_net_$index]
    if { $inserted in {NULL {}} } {
      error "ECO chain output $name: no delay cell made"
    }
    set kept {}
    foreach cell $::env(ECO_MEND_CELLS) {
      replace_cell $inserted $cell
      if { [port_slack $port max] < $::env(ECO_TRIM_SETUP_MARGIN) } {
        break
      }
      set kept $cell
      if { [port_slack $port min] >= $margin } {
        break
      }
    }
    if { $kept eq {} } {
      error "ECO chain output $name: no delay cell keeps the setup margin"
    }
    replace_cell $inserted $kept
    puts [format "ECO chain output %s: %s (%s), hold %.1f ps, setup %.1f ps" $name [get_full_name $inserted] \
      $kept [port_slack $port min] [port_slack $port max]]
    incr index
  }
  set_dont_use $hold_cells
  return $index
}
