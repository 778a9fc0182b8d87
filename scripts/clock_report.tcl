# Clock insertion delay and skew at SS, and at the top the skew schedule

proc need_env { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    utl::error FLW 1121 "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file { path what } {
  if { ![file readable $path] } {
    utl::error FLW 1122 "$what $path does not exist"
  }
}

proc read_keys { path } {
  need_file $path "partition clock report"
  set stream [open $path]
  set found {}
  set number 0
  while { [gets $stream line] >= 0 } {
    incr number
    if { $line == "" } {
      continue
    }
    if { ![regexp {^([^=\s]+)=(.*)$} $line -> key value] } {
      close $stream
      utl::error FLW 1123 "line $number of $path is not key=value: $line"
    }
    dict set found $key $value
  }
  close $stream
  return $found
}

proc schedule_parameters { path } {
  need_file $path "skew schedule"
  set stream [open $path]
  set text [read $stream]
  close $stream
  set found {}
  foreach name {write_offset read_span address_lag limit step} {
    if { ![regexp "\\n\\s*variable\\s+$name\\s+(-?\[0-9.\]+)\\s*\\n" $text -> value] } {
      utl::error FLW 1143 "$path sets no $name"
    }
    dict set found $name $value
  }
  return $found
}

set database [need_env CLOCK_ODB]
set sdc_file [need_env CLOCK_SDC]
set report_file [need_env CLOCK_REPORT]
set out_file [need_env CLOCK_OUT]
need_file $database database
need_file $sdc_file constraints

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Slow corner alone
# With one corner loaded, a pin's early and late arrivals are both at SS.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]
set stage [file rootname [file tail $database]]

# Partition figures, which the top adds at its partition pins
set partition {}
if { $design == "pcs_rx" } {
  set partition [read_keys [need_env CLOCK_PARTITION]]
  foreach key {design database stage} {
    if { ![dict exists $partition $key] } {
      utl::error FLW 1131 "the partition clock report has no $key"
    }
  }
  if { [dict get $partition design] != "pcs_lane" } {
    utl::error FLW 1142 "$::env(CLOCK_PARTITION) reports [dict get $partition design], not pcs_lane"
  }
  set schedule [schedule_parameters [need_env CLOCK_SCHEDULE]]
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  need_file $::env(CLOCK_SPEF) SPEF
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The flow sizes the tree with clock wires on CLOCK_WIRE_LAYER, so they are
  # estimated on that layer here too.
  if { [info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) != "" } {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Report lines go to the log and the report file alike.
set lines {}
proc say { line } {
  global lines
  lappend lines [string trimright $line]
  puts $line
}
set keys {}
proc keep { key value } {
  global keys
  lappend keys "$key=$value"
}
# Each missed item, as miss.ITEM=FIGURE in a file of its own beside the
# figures, for make's verdict (scripts/own_verdict.py)
set miss_lines {}
proc keep_miss { item figure } {
  global miss_lines
  lappend miss_lines "miss.$item=$figure"
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Clock pins
# Every register's clock pin counts, and every macro input that a clock
# reaches (SRAM clocks, partition clock pins). Clock gates, buffers and
# CTS dummy loads are part of the tree.
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
set macro_masters {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  dict set macro_masters [$inst getName] [[$inst getMaster] getName]
  set cells [get_cells [$inst getName]]
  if { [llength $cells] != 1 } {
    utl::error FLW 1124 "macro [$inst getName] is not found in the timing graph"
  }
  foreach pin [get_pins -of_objects $cells] {
    if { [get_property $pin direction] == "input" && [llength [get_property $pin clocks]] > 0 } {
      dict set sink_pins [get_full_name $pin] $pin
    }
  }
}

set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
if { [llength $clock_names] == 0 } {
  utl::error FLW 1125 "$sdc_file defines no clock"
}

# Sinks by clock: {pin_name {arrival kind instance}}
# The arrival is taken midway between the early and late rise arrival, which
# takes out the constraints' 5% derates.
set sinks [dict create]
set net_loads [dict create]
set widest [dict create]
dict for {name pin} $sink_pins {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late]
       || abs($early) > 1e6 || abs($late) > 1e6 } {
    utl::error FLW 1126 "clock pin $name has no propagated arrival"
  }
  set arrival [expr { ($early + $late) / 2.0 }]

  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || $iterm == "" } {
    utl::error FLW 1127 "clock pin $name is not in the database"
  }
  set inst [$iterm getInst]
  set kind register
  if { [dict exists $macro_masters [$inst getName]] } {
    set kind [dict get $macro_masters [$inst getName]]
  }

  # Loads on the net that drives the pin, for the tree check below
  set net [$iterm getNet]
  set net_name [$net getName]
  if { ![dict exists $net_loads $net_name] } {
    set loads 0
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        incr loads
      }
    }
    dict set net_loads $net_name $loads
  }
  set loads [dict get $net_loads $net_name]

  foreach clock $clocks {
    set clock_name [get_name $clock]
    dict set sinks $clock_name $name [list $arrival $kind $inst]
    if { ![dict exists $widest $clock_name] || $loads > [lindex [dict get $widest $clock_name] 0] } {
      dict set widest $clock_name [list $loads $net_name]
    }
  }
}

# Tree check
# CTS clusters at most about 20 sinks under a leaf buffer. A net with more
# than 64 loads on a clock pin means that the tree was never built.
set tree_limit 64
foreach clock_name $clock_names {
  if { ![dict exists $sinks $clock_name] } {
    utl::error FLW 1128 "clock $clock_name reaches no register or macro clock pin"
  }
  if { ![get_property [get_clocks $clock_name] is_propagated] } {
    utl::error FLW 1129 "clock $clock_name is not propagated"
  }
  lassign [dict get $widest $clock_name] loads net_name
  if { $loads > $tree_limit } {
    utl::error FLW 1130 "the clock tree of $clock_name is missing: net $net_name drives $loads loads, more than $tree_limit"
  }
}

# Targets at SS
# Mean insertion through the hierarchy (ps, 5% either side) and skew outside
# the scheduled sinks (ps)
proc target_of { clock_name } {
  if { $clock_name == "core_clk" } {
    return {600 100}
  }
  if { [string match lane_clk* $clock_name] } {
    return {350 80}
  }
  return {}
}

proc partition_figure { port field } {
  global partition
  set key clock.$port.${field}
  if { ![dict exists $partition $key] } {
    utl::error FLW 1132 "the partition clock report has no $key"
  }
  return [dict get $partition $key]
}

# Skew schedule
# The offsets, limit and rounding step are read from the schedule that the
# flow applies (CLOCK_SCHEDULE), and its target rules are followed here:
#   write clocks   write_offset
#   read clocks    read_span * |x - x_and| / half die width, rounded to step,
#                  at least 0 and at most limit - address_lag
#   read addresses the SRAM's read target + address_lag
# x is the SRAM's centre. x_and is the mean centre of the read-enable AND
# cells, found from each SRAM's ren_in back through buffers, inverters and
# the read decision register. Offsets count from the mean core_clk arrival
# at the top's registers, scheduled ones included, as the flow measures it.
set scheduled {}
set schedule_rows {}
set core_sinks {}
if { $design == "pcs_rx" } {
  set write_offset [dict get $schedule write_offset]
  set read_span [dict get $schedule read_span]
  set address_lag [dict get $schedule address_lag]
  set offset_limit [dict get $schedule limit]
  set step [dict get $schedule step]

  if { ![dict exists $sinks core_clk] } {
    utl::error FLW 1133 "the top has no core_clk"
  }
  set core_sinks [dict get $sinks core_clk]

  proc center_x { inst } {
    set box [$inst getBBox]
    return [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  }

  set by_position {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
      lappend by_position [list [center_x $inst] $inst]
    }
  }
  if { [llength $by_position] == 0 } {
    utl::error FLW 1134 "the top holds no fakeregfile_128x64"
  }
  set srams [lmap entry [lsort -real -index 0 $by_position] { lindex $entry 1 }]

  # Register clock pins by instance, for the read decision and read-address registers
  set register_pin {}
  dict for {pin_name record} $core_sinks {
    if { [lindex $record 1] == "register" } {
      dict set register_pin [[lindex $record 2] getName] $pin_name
    }
  }

  # Read-enable AND
  set repeaters {}
  proc is_repeater { master_name } {
    global repeaters
    if { ![dict exists $repeaters $master_name] } {
      set library_cell [lindex [get_lib_cells */$master_name] 0]
      set through 0
      if { $library_cell != "" } {
        set through [expr { [get_property $library_cell is_buffer] || [get_property $library_cell is_inverter] }]
      }
      dict set repeaters $master_name $through
    }
    return [dict get $repeaters $master_name]
  }
  set and_cells {}
  foreach sram $srams {
    set net [[$sram findITerm ren_in] getNet]
    set found ""
    for { set depth 0 } { $depth < 64 && $found == "" } { incr depth } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set cell [$driver getInst]
      if { [is_repeater [[$cell getMaster] getName]] } {
        foreach input [$cell getITerms] {
          if { [$input isInputSignal] } {
            set net [$input getNet]
          }
        }
      } elseif { [dict exists $register_pin [$cell getName]] && [$cell findITerm D] != "NULL" } {
        set net [[$cell findITerm D] getNet]
      } else {
        set found $cell
      }
    }
    if { $found == "" } {
      utl::error FLW 1135 "no read-enable logic found behind [$sram getName]/ren_in"
    }
    dict set and_cells [$found getName] [center_x $found]
  }
  set x_and [expr { [tcl::mathop::+ {*}[dict values $and_cells]] / [dict size $and_cells] }]
  set die [$block getDieArea]
  set half_die [expr { [ord::dbu_to_microns [$die dx]] / 2.0 }]

  proc core_arrival { pin_name } {
    global core_sinks
    if { ![dict exists $core_sinks $pin_name] } {
      utl::error FLW 1137 "$pin_name is not reached by core_clk"
    }
    return [lindex [dict get $core_sinks $pin_name] 0]
  }

  # Rows: {group target {pins}}, SRAMs from west to east
  foreach sram $srams {
    set sram_name [get_full_name [get_cells [$sram getName]]]
    set label $sram_name
    if { [regexp {lane\[(\d+)\]} $sram_name -> lane] } {
      set label "lane $lane"
    }
    set read_target [expr { $step * round($read_span * abs([center_x $sram] - $x_and) / $half_die / $step) }]
    set read_target [expr { min(max(0.0, $read_target), $offset_limit - $address_lag) }]

    set address_pins {}
    foreach cell [get_fanin -to [get_pins [$sram getName]/raddr_in*] -startpoints_only -only_cells -flat] {
      set db_cell [sta::sta_to_db_inst $cell]
      if { [dict exists $register_pin [$db_cell getName]] } {
        lappend address_pins [dict get $register_pin [$db_cell getName]]
      }
    }
    if { [llength $address_pins] == 0 } {
      utl::error FLW 1138 "no core_clk register drives $sram_name/raddr_in"
    }

    lappend schedule_rows [list "$label write" [expr { double($write_offset) }] [list $sram_name/wclk]]
    lappend schedule_rows [list "$label read" $read_target [list $sram_name/rclk]]
    lappend schedule_rows [list "$label address" [expr { $read_target + $address_lag }] $address_pins]
  }
  foreach row $schedule_rows {
    foreach pin_name [lindex $row 2] {
      core_arrival $pin_name
      dict set scheduled $pin_name 1
    }
  }
}

say "Clock report of $design at $stage"
say "  database    $database"
say "  corner      slow, propagated clocks, parasitics from the $parasitics"
say "  arrival     midway between the early and late rise arrival at each clock pin (ps)"
keep design $design
keep database $database
keep stage $stage
keep corner slow
keep parasitics $parasitics
if { $design == "pcs_rx" } {
  say "  partition   [dict get $partition database] ([dict get $partition stage])"
  keep partition_database [dict get $partition database]
  keep partition_stage [dict get $partition stage]
  say "  scheduled   [dict size $scheduled] core_clk sinks, left out of the figures below"
}
say ""

# Figures by clock
# At the top a partition pin stands for all of the partition's registers on
# that clock: its own arrival plus the partition's min, mean and max.
say [format "%-12s %6s %9s %9s %9s %9s %8s  %s" clock sinks min mean max skew "net max" "through the hierarchy"]
set misses 0
foreach clock_name $clock_names {
  set arrivals {}
  set weight 0.0
  set weighted 0.0
  set low ""
  set high ""
  dict for {pin_name record} [dict get $sinks $clock_name] {
    if { [dict exists $scheduled $pin_name] } {
      continue
    }
    lassign $record arrival kind
    lappend arrivals $arrival
    if { $kind == "pcs_lane" } {
      set port [lindex [split $pin_name /] end]
      set count [partition_figure $port sinks]
      set inner_min [expr { $arrival + [partition_figure $port min_ps] }]
      set inner_max [expr { $arrival + [partition_figure $port max_ps] }]
      set weighted [expr { $weighted + $count * ($arrival + [partition_figure $port mean_ps]) }]
      set weight [expr { $weight + $count }]
    } else {
      set inner_min $arrival
      set inner_max $arrival
      set weighted [expr { $weighted + $arrival }]
      set weight [expr { $weight + 1 }]
    }
    if { $low == "" || $inner_min < $low } {
      set low $inner_min
    }
    if { $high == "" || $inner_max > $high } {
      set high $inner_max
    }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 1139 "every sink of $clock_name is scheduled"
  }
  set sink_min [tcl::mathfunc::min {*}$arrivals]
  set sink_max [tcl::mathfunc::max {*}$arrivals]
  set sink_mean [mean $arrivals]
  set through_mean [expr { $weighted / $weight }]
  set through_skew [expr { $high - $low }]
  set through ""
  if { $weight > [llength $arrivals] } {
    set through [format "%d registers, min %.1f, mean %.1f, max %.1f, skew %.1f" \
      [expr { int($weight) }] $low $through_mean $high $through_skew]
  }
  say [format "%-12s %6d %9.1f %9.1f %9.1f %9.1f %8d  %s" $clock_name [llength $arrivals] \
    $sink_min $sink_mean $sink_max [expr { $sink_max - $sink_min }] \
    [lindex [dict get $widest $clock_name] 0] $through]

  keep clock.$clock_name.sinks [llength $arrivals]
  keep clock.$clock_name.min_ps [format %.2f $sink_min]
  keep clock.$clock_name.mean_ps [format %.2f $sink_mean]
  keep clock.$clock_name.max_ps [format %.2f $sink_max]
  keep clock.$clock_name.skew_ps [format %.2f [expr { $sink_max - $sink_min }]]
  keep clock.$clock_name.net_max_loads [lindex [dict get $widest $clock_name] 0]
  if { $through != "" } {
    keep hier.$clock_name.registers [expr { int($weight) }]
    keep hier.$clock_name.min_ps [format %.2f $low]
    keep hier.$clock_name.mean_ps [format %.2f $through_mean]
    keep hier.$clock_name.max_ps [format %.2f $high]
    keep hier.$clock_name.skew_ps [format %.2f $through_skew]
  }
  dict set figures $clock_name [list $through_mean $through_skew]
}

# Targets
say ""
if { $design == "pcs_rx" } {
  say "Targets at SS, through the hierarchy"
} else {
  say "Targets at SS (the mean is met at the top, through the hierarchy)"
}
foreach clock_name $clock_names {
  set target [target_of $clock_name]
  if { $target == "" } {
    say [format "  %-12s no target" $clock_name]
    continue
  }
  lassign $target mean_target skew_limit
  lassign [dict get $figures $clock_name] mean_value skew_value
  set skew_result [expr { $skew_value <= $skew_limit ? "PASS" : "MISS" }]
  if { $design == "pcs_rx" } {
    set mean_result [expr { abs($mean_value - $mean_target) <= 0.05 * $mean_target ? "PASS" : "MISS" }]
    say [format "  %-12s mean %6.1f ps, target %d +- 5%%  %s    skew %5.1f ps, limit %d  %s" \
      $clock_name $mean_value $mean_target $mean_result $skew_value $skew_limit $skew_result]
    keep target.$clock_name.mean_result $mean_result
    if { $mean_result == "MISS" } {
      incr misses
      keep_miss $clock_name.mean [format "mean %.1f ps, target %d ps +- 5%%" $mean_value $mean_target]
    }
  } else {
    say [format "  %-12s mean %6.1f ps, target %d at the top    skew %5.1f ps, limit %d  %s" \
      $clock_name $mean_value $mean_target $skew_value $skew_limit $skew_result]
  }
  keep target.$clock_name.mean_ps $mean_target
  keep target.$clock_name.skew_limit_ps $skew_limit
  keep target.$clock_name.skew_result $skew_result
  if { $skew_result == "MISS" } {
    incr misses
    keep_miss $clock_name.skew [format "skew %.1f ps, limit %d ps" $skew_value $skew_limit]
  }
}

# Schedule table
if { $design == "pcs_rx" } {
  set reference_arrivals {}
  dict for {pin_name record} $core_sinks {
    if { [lindex $record 1] == "register" } {
      lappend reference_arrivals [lindex $record 0]
    }
  }
  if { [llength $reference_arrivals] == 0 } {
    utl::error FLW 1140 "core_clk reaches no register of the top"
  }
  set reference [mean $reference_arrivals]
  say ""
  say [format "Skew schedule against the mean core_clk arrival of %.1f ps at %d registers of the top" \
    $reference [llength $reference_arrivals]]
  say [format "  read-enable AND at x = %.2f um (%s), half the die %.2f um" \
    $x_and [join [dict keys $and_cells] ", "] $half_die]
  say "  schedule    $::env(CLOCK_SCHEDULE)"
  say "  pass        within 15 ps of the target, and at most $offset_limit ps either way"
  say [format "  %-16s %5s %8s %9s %8s %9s  %-6s %s" group sinks target measured diff "worst" result example]
  keep schedule.reference_ps [format %.2f $reference]
  keep schedule.reference_registers [llength $reference_arrivals]
  keep schedule.file $::env(CLOCK_SCHEDULE)
  keep schedule.read_and_cells [join [dict keys $and_cells] ,]
  keep schedule.read_and_x_um [format %.2f $x_and]
  keep schedule.limit_ps $offset_limit
  keep schedule.write_offset_ps $write_offset
  keep schedule.read_span_ps $read_span
  keep schedule.address_lag_ps $address_lag
  keep schedule.step_ps $step
  keep schedule.half_die_um [format %.2f $half_die]
  set row_number 0
  set schedule_misses 0
  foreach row $schedule_rows {
    lassign $row group target pins
    set offsets {}
    foreach pin_name $pins {
      lappend offsets [expr { [core_arrival $pin_name] - $reference }]
    }
    set measured [mean $offsets]
    set difference [expr { $measured - $target }]
    set worst 0.0
    foreach offset $offsets {
      if { abs($offset - $target) > abs($worst) } {
        set worst [expr { $offset - $target }]
      }
    }
    set result [expr { abs($difference) <= 15 && abs($measured) <= $offset_limit ? "PASS" : "MISS" }]
    if { $result == "MISS" } {
      incr schedule_misses
      keep_miss schedule.[expr { $row_number + 1 }] [format "%s at %.1f ps against %.1f ps, %+.1f ps off, limit 15 ps and %d ps either way" \
        $group $measured $target $difference $offset_limit]
    }
    say [format "  %-16s %5d %8.1f %9.1f %8.1f %9.1f  %-6s %s" $group [llength $pins] $target \
      $measured $difference $worst $result [lindex $pins 0]]
    incr row_number
    keep schedule.$row_number.group $group
    keep schedule.$row_number.sinks [llength $pins]
    keep schedule.$row_number.example [lindex $pins 0]
    keep schedule.$row_number.pins [join $pins ,]
    keep schedule.$row_number.target_ps [format %.2f $target]
    keep schedule.$row_number.measured_ps [format %.2f $measured]
    keep schedule.$row_number.difference_ps [format %.2f $difference]
    keep schedule.$row_number.worst_ps [format %.2f $worst]
    keep schedule.$row_number.result $result
  }
  keep schedule.rows $row_number
  keep schedule.misses $schedule_misses
}
keep misses $misses

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
set stream [open $out_file w]
puts $stream [join $keys \n]
close $stream
set stream [open [file rootname $out_file].misses w]
puts $stream "result=[expr { [llength $miss_lines] > 0 ? "MISS" : "PASS" }]"
puts $stream "miss_count=[llength $miss_lines]"
foreach line $miss_lines {
  puts $stream $line
}
close $stream
puts "Report in $report_file, figures in $out_file"

# Verdict
# The report and figures are written first, so that a miss can be read and
# the top's schedule document still be written from them.
set missed {}
if { $misses > 0 } {
  lappend missed "$misses clock targets"
}
if { $design == "pcs_rx" && $schedule_misses > 0 } {
  lappend missed "$schedule_misses of $row_number scheduled offsets"
}
if { [llength $missed] > 0 } {
  utl::error FLW 1141 "[join $missed " and "] missed in $design at $stage"
}
