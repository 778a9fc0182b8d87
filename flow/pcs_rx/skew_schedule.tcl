# Deskew SRAM clock schedule, sourced right after clock tree synthesis

source [file dirname [file normalize [info script]]]/../common/clock_arrival.tcl

namespace eval skew {
  # Schedule at the slow corner, in ps from the mean core_clk arrival
  variable clock core_clk
  variable corner slow
  variable write_offset -60
  variable read_span 100
  variable address_lag 40
  variable limit 150
  variable step 5
  variable tolerance 5

  # Search
  variable passes 10
  variable max_climbs 10
  variable far 25

  # Delay stages
  # The HB delay cells are on the dont-use list, so plain buffers make the
  # delay. An LVT stage is worth about 19 ps and turning it to RVT adds
  # about 6 ps. Only the threshold is ever swapped, because a stronger drive
  # is slower on a short net and faster on a long one.
  variable stage_cell BUFx2_ASAP7_75t_L
  variable tap_cell BUFx4_ASAP7_75t_L
  variable stage_delay 19.0
  variable swap_delay 5.5
}

proc skew::fail { id message } {
  utl::error FLW $id $message
}

# Netlist helpers

proc skew::sta_pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    fail 941 "no timing pin for $name"
  }
  return $pin
}

proc skew::lib_cell { inst } {
  return [get_lib_cells -of_objects [sta::find_instance [$inst getName]]]
}

proc skew::is_buffer { inst } {
  return [get_property [lib_cell $inst] is_buffer]
}

proc skew::is_repeater { inst } {
  set cell [lib_cell $inst]
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

proc skew::is_register { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [get_property [sta_pin $iterm] is_register_clock] } {
      return 1
    }
  }
  return 0
}

proc skew::driver { net } {
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc skew::loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

proc skew::input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return ""
}

proc skew::output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc skew::center_x { inst } {
  set box [$inst getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
}

proc skew::round_to { value step } {
  return [expr { $step * round(double($value) / $step) }]
}

proc skew::microns { dbu_point } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $dbu_point { expr { double($value) / $dbu } }]
}

# Arrivals
# A sink's arrival is taken midway between the early and the late arrival
# of the rising edge, as the port budgets take their mean.

proc skew::arrival { pin } {
  variable clock
  return [slow_clock_arrival_ps $pin $clock]
}

proc skew::mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [arrival $pin] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Macros and clock gates are no sinks of the tree
proc skew::register_pins {} {
  variable clock
  set skip {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master isBlock] || [string match ICG* [$master getName]] } {
        lappend skip [$master getName]
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [[[$pin instance] cell] name] ni $skip } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    fail 943 "$clock reaches no register"
  }
  return $pins
}

proc skew::budget_mean {} {
  variable clock
  variable corner
  if { [info commands ::mean_clock_arrival] == "" } {
    source /opt/signoff/sdc.tcl
  }
  return [mean_clock_arrival $clock $corner]
}

# SRAM surroundings

proc skew::gate_of { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set source [driver $net]
    if { $source == "" } {
      break
    }
    set inst [$source getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    if { ![is_repeater $inst] } {
      break
    }
    set net [[input_of $inst] getNet]
  }
  fail 944 "no clock gate drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Back from the read enable through repeaters, and through the read
# decision register where there is one, to the first logic cell
proc skew::read_and_of { sram } {
  set net [[$sram findITerm ren_in] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set source [driver $net]
    if { $source == "" } {
      break
    }
    set inst [$source getInst]
    if { [is_repeater $inst] } {
      set net [[input_of $inst] getNet]
    } elseif { [is_register $inst] && [$inst findITerm D] != "NULL" } {
      set net [[$inst findITerm D] getNet]
    } else {
      return $inst
    }
  }
  fail 945 "no read-enable logic behind [$sram getName]/ren_in"
}

proc skew::address_registers { sram } {
  set pins [get_pins [$sram getName]/raddr_in*]
  if { [llength $pins] == 0 } {
    fail 949 "[$sram getName] has no raddr_in pins"
  }
  set registers {}
  foreach pin [get_fanin -to $pins -flat -startpoints_only] {
    if { [get_property $pin is_register_clock] } {
      lappend registers $pin
    }
  }
  if { [llength $registers] == 0 || [llength $registers] > 16 } {
    fail 950 "[$sram getName] has [llength $registers] read-address registers"
  }
  return $registers
}

# Tree edits

# On the sink nearest the loads' centroid, which is a legal spot
proc skew::place_near { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr { $x + $ix / double([llength $iterms]) }]
    set y [expr { $y + $iy / double([llength $iterms]) }]
  }
  set best ""
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $best == "" || $distance < $best } {
      set best $distance
      set spot [microns [list $ix $iy]]
    }
  }
  return $spot
}

# A stage that taps a net from far away goes beside that net's driver, so
# that the long wire hangs on the stage and not on a net that other sinks
# share.
proc skew::stage_spot { branch } {
  variable roots
  variable loads
  variable far
  set spot [place_near $loads($branch)]
  set source [driver [[lindex $roots($branch) 0] getNet]]
  if { $source == "" } {
    return $spot
  }
  lassign [microns [[$source getInst] getLocation]] x y
  if { abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1]) > $far } {
    return [list $x $y]
  }
  return $spot
}

proc skew::add_stage { branch cell } {
  variable chain
  variable roots
  set pins [lmap iterm $roots($branch) { sta_pin $iterm }]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [stage_spot $branch] -buffer_name skew_buf -net_name skew_net]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  if { $inst == "NULL" } {
    fail 946 "inserted buffer [get_full_name $buffer] is not in the database"
  }
  [[output_of $inst] getNet] setSigType CLOCK
  set chain($branch) [linsert $chain($branch) 0 $inst]
  set roots($branch) [list [input_of $inst]]
}

# The stage beside the loads goes, so that a tap stays beside its net
proc skew::remove_stage { branch } {
  variable chain
  variable roots
  set inst [lindex $chain($branch) end]
  set upper [[input_of $inst] getNet]
  set lower [[output_of $inst] getNet]
  set moved [loads $lower]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $upper
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $lower
  set chain($branch) [lrange $chain($branch) 0 end-1]
  if { [llength $chain($branch)] == 0 } {
    set roots($branch) $moved
  }
}

proc skew::swap_stage { inst cell } {
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$cell] 0]
}

# The climb stops short of the clock port's net, whose load every register
# would feel.
proc skew::climb_path { branch } {
  variable roots
  variable climbs
  variable max_climbs
  set path {}
  set net [[lindex $roots($branch) 0] getNet]
  while { [llength $path] + $climbs($branch) < $max_climbs } {
    set source [driver $net]
    if { $source == "" || ![is_buffer [$source getInst]] } {
      break
    }
    set upper [[input_of [$source getInst]] getNet]
    set above [driver $upper]
    if { $above == "" || ![is_buffer [$above getInst]] } {
      break
    }
    lappend path [$source getInst]
    set net $upper
  }
  return $path
}

# Tree buffers left without loads
proc skew::prune { net } {
  while { [llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0 } {
    set source [driver $net]
    if { $source == "" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$source getInst]
    if { ![is_buffer $inst] } {
      return
    }
    set upper [[input_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

proc skew::climb { branch levels } {
  variable roots
  variable chain
  variable climbs
  set buffer [lindex [climb_path $branch] [expr { $levels - 1 }]]
  set lower [[lindex $roots($branch) 0] getNet]
  set upper [[input_of $buffer] getNet]
  foreach iterm $roots($branch) {
    $iterm disconnect
    $iterm connect $upper
  }
  prune $lower
  incr climbs($branch) $levels
  if { [llength $chain($branch)] > 0 } {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [stage_spot $branch] x y
    [lindex $chain($branch) 0] setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  }
}

# Choice of edit

proc skew::stage_cells { branch } {
  variable chain
  return [lmap inst $chain($branch) { [$inst getMaster] getName }]
}

proc skew::slow_count { cells } {
  return [llength [lsearch -all $cells *_R]]
}

# A chain is judged by its number of stages and how many of them are RVT.
# One that the branch has had already is judged by the error measured then,
# which keeps a branch from swinging between two chains.
proc skew::choose { branch error } {
  variable roots
  variable may_climb
  variable climbs
  variable seen
  variable stage_delay
  variable swap_delay
  variable tolerance

  set cells [stage_cells $branch]
  set length [llength $cells]
  set slow [slow_count $cells]
  dict set seen($branch) "$climbs($branch):$length:$slow" $error

  # Best chain, keeping the tap of a branch that climbed
  set keep [expr { $climbs($branch) > 0 ? 1 : 0 }]
  set best none
  set best_error [expr { abs($error) - 1.0 }]
  for { set stages $keep } { $stages <= $length + 6 } { incr stages } {
    for { set slower 0 } { $slower <= $stages } { incr slower } {
      set state "$climbs($branch):$stages:$slower"
      if { [dict exists $seen($branch) $state] } {
        set predicted [dict get $seen($branch) $state]
      } else {
        set predicted [expr { $error + ($stages - $length) * $stage_delay \
          + ($slower - $slow) * $swap_delay }]
      }
      if { abs($predicted) < $best_error } {
        set best [list chain $stages $slower]
        set best_error [expr { abs($predicted) }]
      }
    }
  }

  # Climb, as few levels as make the branch early enough with its tap
  if { $error <= $tolerance || ($best != "none" && ($length > $keep || $slow > 0)) } {
    return $best
  }
  set path [climb_path $branch]
  if { !$may_climb($branch) || [llength $path] == 0 } {
    return $best
  }
  set here [arrival [sta_pin [lindex $roots($branch) 0]]]
  set tap [expr { $length == 0 ? $stage_delay : 0 }]
  set levels 0
  foreach buffer $path {
    incr levels
    if { $error - ($here - [arrival [sta_pin [input_of $buffer]]]) + $tap <= 0 } {
      break
    }
  }
  return [list climb $levels]
}

# Edits through the database and cell swaps come first. The resizer's
# insert_buffer then needs the parasitics estimated again, or it stops with
# EST-0104.
proc skew::make_edits { plans } {
  variable chain
  variable stage_cell
  variable tap_cell
  set inserts {}
  set edited 0
  foreach plan $plans {
    lassign $plan branch action count slower
    set before [stage_cells $branch]
    if { $action == "climb" } {
      set edited 1
      climb $branch $count
      if { [llength $chain($branch)] == 0 } {
        lappend inserts $branch $tap_cell
      }
      continue
    }

    # Surplus stages out, the rest turned, new ones with the threshold wanted
    while { [llength $chain($branch)] > $count } {
      remove_stage $branch
    }
    set cells [stage_cells $branch]
    set change [expr { $slower - [slow_count $cells] }]
    set added [expr { $count - [llength $cells] }]
    set new_slow [expr { max(0, min($added, $change)) }]
    set change [expr { $change - $new_slow }]
    foreach inst [lreverse $chain($branch)] {
      set cell [[$inst getMaster] getName]
      if { $change > 0 && [string match *_L $cell] } {
        swap_stage $inst [string range $cell 0 end-2]_R
        incr change -1
      } elseif { $change < 0 && [string match *_R $cell] } {
        swap_stage $inst [string range $cell 0 end-2]_L
        incr change
      }
    }
    if { [stage_cells $branch] != $before } {
      set edited 1
    }
    for { set i 0 } { $i < $added } { incr i } {
      set cell $stage_cell
      if { $i < $new_slow } {
        set cell [string range $cell 0 end-2]_R
      }
      lappend inserts $branch $cell
    }
  }

  if { $edited && [llength $inserts] > 0 } {
    estimate_parasitics -placement
  }
  foreach { branch cell } $inserts {
    add_stage $branch $cell
  }
}

proc skew::run {} {
  variable clock
  variable corner
  variable write_offset
  variable read_span
  variable address_lag
  variable limit
  variable step
  variable tolerance
  variable passes
  variable chain
  variable roots
  variable loads
  variable climbs
  variable seen
  variable may_climb

  set start [clock seconds]
  set block [ord::get_db_block]

  # SRAMs
  set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
  if { $sram_master == "NULL" } {
    fail 947 "no fakeregfile_128x64 master in the database"
  }
  set srams {}
  foreach inst [$block getInsts] {
    if { [$inst getMaster] == $sram_master } {
      lappend srams [list [center_x $inst] $inst]
    }
  }
  if { [llength $srams] != 32 } {
    fail 948 "found [llength $srams] deskew SRAMs, not 32"
  }
  set srams [lmap entry [lsort -real -index 0 $srams] { lindex $entry 1 }]

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Read-enable AND
  set and_cells {}
  foreach sram $srams {
    set cell [read_and_of $sram]
    if { $cell ni $and_cells } {
      lappend and_cells $cell
    }
  }
  set and_x 0.0
  foreach cell $and_cells {
    set and_x [expr { $and_x + [center_x $cell] / [llength $and_cells] }]
  }
  set die [$block getDieArea]
  set half_width [expr { ([$die xMax] - [$die xMin]) / 2.0 }]
  puts [format "Read-enable AND: %s at x = %.2f um, half die width %.2f um" \
    [join [lmap cell $and_cells { $cell getName }] ", "] {*}[microns [list $and_x $half_width]]]

  # Groups and their branches
  # A branch is the loads of a group on one net of the tree, with a chain
  # of delay stages of its own. The read clock is held 40 ps under the
  # limit so that its address registers keep their lag.
  set read_limit [expr { $limit - $address_lag }]
  set groups {}
  set branch 0
  foreach sram $srams {
    set name [$sram getName]
    if { [regexp {lane\\?\[(\d+)\\?\]} $name -> lane] } {
      set label "lane $lane"
    } else {
      set label $name
    }

    set read_target [round_to [expr { $read_span * abs([center_x $sram] - $and_x) / $half_width }] $step]
    set capped($label) [expr { $read_target > $read_limit }]
    set read_target [expr { max(0, min($read_target, $read_limit)) }]

    foreach kind { write read address } {
      set group "$label $kind"
      lappend groups $group
      set lane_of($group) $label
      set members($group) {}
      switch $kind {
        write {
          set target($group) $write_offset
          set pin [$sram findITerm wclk]
          set sinks($group) [list [sta_pin $pin]]
          set parts [list [list [[gate_of $pin] findITerm CLK]]]
        }
        read {
          set target($group) $read_target
          set pin [$sram findITerm rclk]
          set sinks($group) [list [sta_pin $pin]]
          set parts [list [list [[gate_of $pin] findITerm CLK]]]
        }
        address {
          set target($group) [expr { $read_target + $address_lag }]
          set sinks($group) [address_registers $sram]
          set by_net [dict create]
          foreach pin $sinks($group) {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend by_net [[$iterm getNet] getName] $iterm
          }
          set parts [dict values $by_net]
        }
      }
      foreach part $parts {
        incr branch
        set loads($branch) $part
        set roots($branch) $part
        set chain($branch) {}
        set climbs($branch) 0
        set seen($branch) {}
        set may_climb($branch) [expr { $kind != "address" }]
        if { $kind == "address" } {
          set measure($branch) [lmap iterm $part { sta_pin $iterm }]
        } else {
          set measure($branch) $sinks($group)
        }
        lappend members($group) $branch
      }
    }
  }

  # Passes
  # Every branch is measured before any is edited, since the timer refuses
  # parasitics that an edit has made stale.
  set registers [register_pins]
  estimate_parasitics -placement
  for { set pass 1 } { 1 } { incr pass } {
    set pass_start [clock milliseconds]
    set mean [mean_arrival $registers]
    set misses {}
    foreach group $groups {
      foreach member $members($group) {
        set error [expr { [mean_arrival $measure($member)] - $mean - $target($group) }]
        if { abs($error) > $tolerance } {
          lappend misses [list $member $error]
        }
      }
    }

    set plans {}
    if { $pass <= $passes } {
      foreach miss $misses {
        set plan [choose {*}$miss]
        if { $plan != "none" } {
          lappend plans [list [lindex $miss 0] {*}$plan]
        }
      }
      make_edits $plans
    }
    puts [format "Pass %d: mean %s arrival %.1f ps, %d of %d branches off target, %d edits, %.0f s" \
      $pass $clock $mean [llength $misses] $branch [llength $plans] \
      [expr { ([clock milliseconds] - $pass_start) / 1000.0 }]]
    if { [llength $plans] == 0 } {
      break
    }
    estimate_parasitics -placement
  }

  # Schedule as built
  puts ""
  puts [format "%-16s %5s %7s %9s %10s %7s %7s  %s" \
    group sinks target measured difference spread buffers climbs]
  set off {}
  foreach group $groups {
    set times [lmap pin $sinks($group) { expr { [arrival $pin] - $mean } }]
    set measured [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set difference [expr { $measured - $target($group) }]
    set spread [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
    set buffers 0
    set climbed {}
    foreach member $members($group) {
      incr buffers [llength $chain($member)]
      lappend climbed $climbs($member)
    }
    set note ""
    if { abs($difference) > $tolerance } {
      append note " off"
      lappend off $group
    }
    if { ![string match "* write" $group] && $capped($lane_of($group)) } {
      append note " capped"
    }
    puts [format "%-16s %5d %7.0f %9.1f %10.1f %7.1f %7d  %s%s" $group [llength $sinks($group)] \
      $target($group) $measured $difference $spread $buffers [join $climbed ,] $note]
  }
  set budget [budget_mean]
  puts [format "Mean %s arrival at the %s corner: %.1f ps over %d registers, %.1f ps by the port budgets" \
    $clock $corner $mean [llength $registers] $budget]
  if { abs($budget - $mean) > 1.0 } {
    utl::warn FLW 953 "the schedule's mean arrival is [format %.1f [expr { $mean - $budget }]] ps from the port budgets'"
  }
  if { [llength $off] > 0 } {
    utl::warn FLW 952 "[llength $off] groups are more than $tolerance ps off target: [join $off {, }]"
  }
  puts "Skew schedule took [expr { [clock seconds] - $start }] s"
}

skew::run
