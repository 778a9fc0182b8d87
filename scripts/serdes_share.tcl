# The top's share of the SerDes input path, at SS
# The partition is closed with 640 ps before its serdes_data pins, where the
# top's ports get 600 ps, so the top's input buffer and wire may take 40 ps
# (doc/lane_partition.rst). The share of a pin is its latest arrival less
# that of the port that feeds it, whose arrival already holds the SDC's
# driving cell.

proc need_env { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    utl::error FLW 1151 "environment variable $name is not set"
  }
  return $::env($name)
}

set database [need_env SHARE_ODB]
set sdc_file [need_env SHARE_SDC]
set spef_file [need_env SHARE_SPEF]
set out_file [need_env SHARE_OUT]
set limit [need_env SHARE_LIMIT_PS]
foreach {path what} [list $database database $sdc_file constraints $spef_file SPEF] {
  if { ![file readable $path] } {
    utl::error FLW 1152 "$what $path does not exist"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]

# Partitions and their SerDes pins
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pcs_lane" } {
    lappend partitions [$inst getName]
  }
}
if { [llength $partitions] != 8 } {
  utl::error FLW 1153 "$design holds [llength $partitions] pcs_lane partitions, not 8"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

proc latest { pin } {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if { $time ne "" && $time ne "INF" && $time ne "-INF" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    utl::error FLW 1154 "no arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$times]
}

set shares {}
set worst {}
foreach partition $partitions {
  set pins [get_pins -of_objects [get_cells $partition] -filter "direction==input"]
  set count 0
  foreach pin $pins {
    if { ![string match */serdes_data* [get_full_name $pin]] } {
      continue
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    set ports [get_ports -quiet [lmap start $starts { get_full_name $start }]]
    if { [llength $starts] != 1 || [llength $ports] != 1 } {
      utl::error FLW 1155 "[get_full_name $pin] is fed by [llength $starts] startpoints, not one port"
    }
    set share [expr { [latest $pin] - [latest [lindex $starts 0]] }]
    lappend shares $share
    if { $worst eq {} || $share > [lindex $worst 0] } {
      set worst [list $share [get_full_name $pin] [get_full_name $ports]]
    }
    incr count
  }
  if { $count != 160 } {
    utl::error FLW 1156 "$partition has $count serdes_data pins, not 160"
  }
}

set low [tcl::mathfunc::min {*}$shares]
set high [tcl::mathfunc::max {*}$shares]
set result [expr { $high <= $limit ? "PASS" : "MISS" }]
set stream [open $out_file w]
puts $stream "design=$design"
puts $stream "database=$database"
puts $stream "parasitics=$spef_file"
puts $stream "corner=slow"
puts $stream "pins=[llength $shares]"
puts $stream [format "share_min_ps=%.1f" $low]
puts $stream [format "share_max_ps=%.1f" $high]
puts $stream "worst_pin=[lindex $worst 1]"
puts $stream "worst_port=[lindex $worst 2]"
puts $stream "limit_ps=$limit"
puts $stream "result=$result"
close $stream
# The verdict's file beside the figures, for make's verdict (scripts/own_verdict.py)
set stream [open [file rootname $out_file].misses w]
puts $stream "result=$result"
if { $result eq "MISS" } {
  puts $stream "miss_count=1"
  puts $stream [format "miss.share=%.1f ps at %s from %s, limit %s ps" $high [lindex $worst 1] [lindex $worst 2] $limit]
} else {
  puts $stream "miss_count=0"
}
close $stream
puts [format "SerDes input share of %s: %.1f to %.1f ps over %d pins (worst %s from %s), limit %s ps: %s" \
  $design $low $high [llength $shares] [lindex $worst 1] [lindex $worst 2] $limit $result]
if { $result eq "MISS" } {
  utl::error FLW 1157 "the top's SerDes input share misses its $limit ps"
}
