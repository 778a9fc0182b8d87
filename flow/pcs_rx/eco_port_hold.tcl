# ECO on the routed top: hold at the chain outputs
# Sign-off read shift-mode hold at FF of -1.1 ps on scan_out[63] (from
# u_lane_4/scan_out[5]) after round three, whose session had read the same
# output at -1.0 ps before its hold repair and above its 5 ps margin after
# legalization; the route of its changed nets moved it. Here each chain
# output under ECO_PORT_HOLD_MARGIN, as this session reads it against the
# shift mode's reference register, gets a delay cell just ahead of its port
# buffer: the first of ECO_MEND_CELLS (fast to slow) that meets the margin
# while keeping ECO_TRIM_SETUP_MARGIN. Nothing else is changed.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] route_violations.tcl]
source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
source_env_var_if_exists PLATFORM_TCL
eco_open $::env(ECO_SOURCE_DIR)
eco_report "routed, extracted"

set before_cells [cell_snapshot]
set before_nets [net_snapshot]
remove_fillers
set_propagated_clock [all_clocks]
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
read_extraction $::env(ECO_SOURCE_DIR)/6_final.spef
shift_hold_outputs
eco_report "extraction read again, shift-mode outputs"

# Worst slack at a port, in ps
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

# Chain outputs under the margin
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

# One delay cell ahead of each port buffer
# insert_buffer crashed in the legalizer's grid (pointOffMacro) on its
# first call after remove_fillers; repair_design sets the grid up again, as
# in eco.tcl, and has no slew or capacitance miss to repair here.
# The flow's dont-use list bars the HB delay cells; they are freed here only.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 0 -cap_margin 0
eco_report "after repair_design"
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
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

legalize_changed "chain outputs" $before_cells
eco_report "chain outputs mended"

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
