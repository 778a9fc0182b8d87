# ECO on the routed top: clocks at sign-off's corners
# Takes delay cells off the lane clocks' partition pins where the insertion
# through the hierarchy is over its target, gives the driver of each
# scheduled SRAM clock group outside its window the threshold flavour that
# brings it nearest its target, and mends the clock pins over sign-off's
# slew limit at its corners by a stronger leaf driver or a copy of it, no
# later than their branch's latest pin. Setup and hold are then repaired in
# the trim round's passes, and the chain outputs mended as in round four.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] route_violations.tcl]
source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
source [file join [file dirname [file normalize [info script]]] .. common clock_arrival.tcl]
source_env_var_if_exists PLATFORM_TCL
eco_open $::env(ECO_SOURCE_DIR)
eco_report "routed, extracted"
worst_endpoints "routed, extracted"

set before_cells [cell_snapshot]
set before_nets [net_snapshot]
eco_open_route $::env(ECO_SOURCE_DIR)
shift_hold_outputs
eco_report "extraction read again, shift-mode outputs"

# repair_design also sets the legalizer's grid up before the first
# insert_buffer (eco_port_hold.tcl).
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_report "after repair_design"
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Figures of a clock report (key=value lines)
proc read_figures { path } {
  if { ![file readable $path] } {
    error "ECO: no clock figures in $path"
  }
  set stream [open $path]
  set figures [dict create]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^([^=]+)=(.*)$} $line -> key value] } {
      dict set figures $key $value
    }
  }
  close $stream
  return $figures
}
proc figure { figures key path } {
  if { ![dict exists $figures $key] } {
    error "ECO: $path gives no $key"
  }
  return [dict get $figures $key]
}

# Estimates of a net whose pins changed, and the delays again
proc estimate_net { net } {
  set sta_net [sta::find_net [$net getName]]
  if { $sta_net in {NULL {}} } {
    error "ECO found no timing net for [$net getName]"
  }
  est::estimate_parasitic_net $sta_net
  sta::delays_invalid
}

# Lane clock insertion
# The flow delayed each partition's lane_clk pin toward LANE_CLOCK_INSERTION
# on placement estimates. On record-5's routed top the lane clocks' insertion
# through the hierarchy read 384.9 to 386.5 ps against 350 ps within 5%, and
# the three delay cells ahead of each pin brought the clock to the
# partition's first SerDes registers after data that the partition's own
# hold repair had timed against an earlier clock (flat timing at SS, -7.5 ps).
# The insertion is counted as the clock report counts it: the pin's arrival
# at SS plus the partition's own mean (ECO_PARTITION_CLOCKS). The delay cell
# nearest the pin is taken out while the insertion is more than 15 ps over
# the target and the arrival at that cell's input is nearer the target; a
# delay cell is worth about 25 ps.
set lane_figures [read_figures $::env(ECO_PARTITION_CLOCKS)]
set partition_lane [figure $lane_figures clock.lane_clk.mean_ps $::env(ECO_PARTITION_CLOCKS)]
set lane_target $::env(LANE_CLOCK_INSERTION)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pcs_lane" } {
    continue
  }
  set name [$inst getName]
  regexp {(\d+)$} $name -> index
  set clock lane_clk_$index
  set clock_pin [$inst findITerm lane_clk]
  set timing_pin [get_pins $name/lane_clk]
  while { 1 } {
    set insertion [expr { [slow_clock_arrival_ps $timing_pin $clock] + $partition_lane }]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if { $insertion - $lane_target <= 15 || $driver eq "NULL"
         || ![string match *_clock_delay_* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2 } {
      break
    }
    set delay [$driver getInst]
    set delay_name [$delay getName]
    set upstream [[$delay findITerm A] getNet]
    set after [expr { [slow_clock_arrival_ps [get_pins $delay_name/A] $clock] + $partition_lane }]
    if { abs($after - $lane_target) >= abs($insertion - $lane_target) } {
      break
    }
    $clock_pin disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $clock_pin connect $upstream
    estimate_net $upstream
    incr removed
    puts [format "ECO lane clock %s/lane_clk: %s taken out, insertion %.1f ps, now %.1f ps" $name \
      $delay_name $insertion [expr { [slow_clock_arrival_ps $timing_pin $clock] + $partition_lane }]]
  }
  puts [format "ECO lane clock %s/lane_clk: insertion %.1f ps (target %.1f ps)" $name \
    [expr { [slow_clock_arrival_ps $timing_pin $clock] + $partition_lane }] $lane_target]
}
puts "ECO lane clock delay cells taken out: $removed"
eco_report "lane clocks trimmed"

# SRAM clock schedule
# The source round's clock report (ECO_SCHEDULE_FIGURES) gives each group's
# pins and its difference from the target. A group more than
# ECO_SCHEDULE_WINDOW off, whose pins one cell drives (the SRAM's clock gate,
# or the delay stage of the read-address registers), gets the threshold
# flavour of that cell that brings the group's mean arrival at SS nearest its
# target. A flavour keeps the cell's footprint, so its wires stay.
proc flavours { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem] } {
    return {}
  }
  set names {}
  foreach vt {SL L R} {
    if { [get_lib_cells -quiet $stem$vt] ne "" } {
      lappend names $stem$vt
    }
  }
  return $names
}
proc group_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [slow_clock_arrival_ps $pin core_clk] }]
  }
  return [expr { $total / [llength $pins] }]
}
set schedule [read_figures $::env(ECO_SCHEDULE_FIGURES)]
set swapped 0
for { set row 1 } { [dict exists $schedule schedule.$row.group] } { incr row } {
  set group [dict get $schedule schedule.$row.group]
  set difference [figure $schedule schedule.$row.difference_ps $::env(ECO_SCHEDULE_FIGURES)]
  if { abs($difference) <= $::env(ECO_SCHEDULE_WINDOW) } {
    continue
  }
  # Exact names, since the brackets in them would match as patterns
  set pins {}
  foreach pin_name [split [figure $schedule schedule.$row.pins $::env(ECO_SCHEDULE_FIGURES)] ,] {
    set pin [sta::find_pin $pin_name]
    if { $pin in {NULL {}} } {
      error "ECO schedule $group: no pin $pin_name"
    }
    lappend pins $pin
  }
  set drivers {}
  foreach pin $pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if { $driver ne "NULL" && [[$driver getInst] getName] ni $drivers } {
      lappend drivers [[$driver getInst] getName]
    }
  }
  if { [llength $drivers] != 1 } {
    puts "ECO schedule $group left: [llength $drivers] drivers"
    continue
  }
  set cell [lindex $drivers 0]
  set original [[[$block findInst $cell] getMaster] getName]
  set start [group_arrival $pins]
  set best $original
  set best_error $difference
  foreach flavour [flavours $original] {
    replace_cell $cell $flavour
    set error [expr { $difference + [group_arrival $pins] - $start }]
    if { abs($error) < abs($best_error) } {
      set best $flavour
      set best_error $error
    }
  }
  replace_cell $cell $best
  if { $best ne $original } {
    incr swapped
  }
  puts [format "ECO schedule %s: %s %s to %s, %.1f ps off, now %.1f ps" $group $cell $original $best \
    $difference [expr { $difference + [group_arrival $pins] - $start }]]
}
puts "ECO schedule cells swapped: $swapped"
eco_report "schedule"

# Clock-pin slew, at sign-off's corners (eco_lib.tcl)
mend_slow_clock_pins

legalize_changed "clocks" $before_cells
estimate_moved "clocks" $before_cells
eco_report "clocks legalized"
worst_endpoints "clocks legalized"

trim_passes $hold_cells

set chain_cells [cell_snapshot]
mend_chain_outputs $hold_cells
legalize_changed "chain outputs" $chain_cells
eco_report "chain outputs mended"
eco_close $before_cells $before_nets
