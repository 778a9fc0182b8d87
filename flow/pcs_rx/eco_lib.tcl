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
