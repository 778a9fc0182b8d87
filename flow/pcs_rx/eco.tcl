# ECO on the routed top
# Brings the port registers' clock arrival within its limit, repairs slew,
# clock-pin slew, setup and hold (the shift mode's chain outputs too) on the
# flow's extracted parasitics, legalizes only the new and resized cells, and
# routes again only the nets whose pins changed. Reads the source variant's
# final database and extraction (ECO_SOURCE_DIR) and the level's SDC; writes
# 6_1_fill.odb of this variant, which the flow's final report and GDS steps
# then take with the base flow's SDC.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] route_violations.tcl]
source [file join [file dirname [file normalize [info script]]] slew_violators.tcl]
source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
source [file join [file dirname [file normalize [info script]]] .. common clock_arrival.tcl]
set source_dir $::env(ECO_SOURCE_DIR)
source_env_var_if_exists PLATFORM_TCL
eco_open $source_dir
set block [ord::get_db_block]
eco_report "routed, extracted"

# Placement and connectivity before the ECO, to find what it changed
set before_cells [cell_snapshot]
set before_nets [net_snapshot]

# Port registers' clock arrival
# Registers on port paths must lie within a share of the period of their
# clock's mean arrival at every corner. A branch buffer of the tree whose
# leaves carry port registers later than that, less a margin, is upsized
# (clkbuf_7_58_0 of core_clk over cw_data[57]: 51.9 ps late against 47.1 ps
# at SS on top-route-4), and in a later pass the buffer above it. The leaves
# stay, since a larger leaf loads its branch more than it gains. Inputs held by case analysis in this mode and
# the asynchronous resets, which carry bounds rather than port budgets, are
# left out (ECO_PORT_SKEW_SKIP). A port register is the one at the far end of
# the port's worst path. This runs on the extraction alone, before the
# parasitic estimates below (after them, a cell swapped here left the
# estimator inconsistent, EST-0104).
proc port_registers { } {
  # The register at the far end of each port's worst path in this mode
  set skip [get_ports $::env(ECO_PORT_SKEW_SKIP)]
  set inputs {}
  foreach port [all_inputs] {
    if { $port ni $skip } {
      lappend inputs $port
    }
  }
  set names [dict create]
  # A search frees the paths of the one before, so each is read at once.
  foreach {side option ports} [list endpoint -from $inputs startpoint -to [all_outputs]] {
    foreach end [find_timing_paths $option $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -quiet -of_objects [get_property $end $side]]
      if { $cell ne "" } {
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
          dict set names [get_full_name $clock_pin] 1
        }
      }
    }
  }
  return $names
}
proc driver_cell { pin } {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
}
# Buffers to upsize for the port registers later than the limit less the
# margin: the first one above each such register's leaf that is not yet of
# the branch cell.
proc late_branches { label ports } {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set branches [dict create]
  set over 0
  dict for {clock pins} $latencies {
    set limit [expr { $::env(ECO_PORT_SKEW_SHARE) * [[sta::find_clock $clock] period] }]
    set margin [sta::time_ui_sta $::env(ECO_PORT_SKEW_MARGIN)]
    set sums [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend sums $corner $time
      }
    }
    set means [dict map {corner times} $sums { expr { [tcl::mathop::+ {*}$times] / [llength $times] } }]
    set worst 0.0
    dict for {pin corners} $pins {
      if { ![dict exists $ports [get_full_name $pin]] } {
        continue
      }
      set late -1.0
      dict for {corner time} $corners {
        set late [expr { max($late, $time - [dict get $means $corner]) }]
        set worst [expr { max($worst, abs($time - [dict get $means $corner])) }]
      }
      if { $late > $limit - $margin } {
        incr over
        set buffer [driver_cell [get_pins -of_objects [driver_cell $pin] -filter "direction==input"]]
        for {set level 0} {$level < 8 && [get_property $buffer ref_name] eq $::env(ECO_BRANCH_BUFFER)} {incr level} {
          set buffer [driver_cell [get_pins -of_objects $buffer -filter "direction==input"]]
        }
        dict incr branches [get_full_name $buffer]
      }
    }
    puts [format "ECO %s: %s port registers within %.1f ps of the mean at worst (limit %.1f ps)" \
      $label $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $limit]]
  }
  puts "ECO $label: $over port registers late by more than the limit less $::env(ECO_PORT_SKEW_MARGIN) ps"
  return $branches
}
set ports [port_registers]
puts "ECO port registers: [dict size $ports]"
for {set pass 1} {$pass <= $::env(ECO_PORT_SKEW_PASSES)} {incr pass} {
  set branches [late_branches "port registers, pass $pass" $ports]
  if { [dict size $branches] == 0 } {
    break
  }
  if { [dict size $branches] > $::env(ECO_CLOCK_BUFFERS_MAX) } {
    error "ECO would upsize [dict size $branches] clock buffers, more than $::env(ECO_CLOCK_BUFFERS_MAX)"
  }
  dict for {branch count} $branches {
    puts "ECO upsizing $branch ([get_property [get_cells $branch] ref_name], $count late port registers below it)\
      to $::env(ECO_BRANCH_BUFFER)"
    replace_cell $branch $::env(ECO_BRANCH_BUFFER)
  }
}
late_branches "port registers after" $ports

# Repair on the routed parasitics
# Nets that the repair makes or changes get global-route estimates: the
# incremental global route tracks them, and the extraction, read again after
# the estimate, stays in force for every net the repair does not touch.
remove_fillers
set_propagated_clock [all_clocks]
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
eco_report "global-route estimate"
read_extraction $source_dir/6_final.spef
eco_report "extraction read again"

# The flow's dont-use list also bars the HB delay cells, which are slow as
# wire buffers; they are freed only for hold repair.
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
eco_report "after repair_design"

# Slew that repair_design leaves
# On top-eco-4 it left scan_in_buffer_55, a BUFx3 port buffer whose 58.6 fF
# of wire to u_lane_3 gave 331.8 ps against 320, in both rounds. Each driver
# still over its limit gets a buffer of ECO_SLEW_BUFFER beside it that takes
# over all its loads. (A cell swapped here, after the parasitic estimates,
# would leave the estimator inconsistent, EST-0104.)
proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set report [sta::redirect_string_end]
  return [slew_report_pins $report [sta::max_slew_violation_count]]
}
set violators [slew_violators]
if { [llength $violators] > $::env(ECO_CLOCK_BUFFERS_MAX) } {
  error "ECO would buffer [llength $violators] slew violators, more than $::env(ECO_CLOCK_BUFFERS_MAX)"
}
set index 0
foreach pin_name $violators {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" || [get_property $pin direction] ne "output" } {
    puts "ECO slew at $pin_name left: not a cell's output"
    continue
  }
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_full_name $net] -load_pins $loads \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  puts "ECO slew at $pin_name: eco_slew_$index ($::env(ECO_SLEW_BUFFER)) takes its [llength $loads] loads"
  incr index
}
puts "ECO slew buffers: $index"
eco_report "after slew buffers"

# Clock-pin slew, at sign-off's corners (eco_lib.tcl)
# The leaf drivers that it changes count in the repairs that follow.
mend_slow_clock_pins

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
eco_report "after setup repair"

# Shift-mode hold at the chain outputs (eco_lib.tcl)
shift_hold_outputs

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use $hold_cells
eco_report "after hold repair"

legalize_changed "after hold repair" $before_cells

# Nets to route again: those whose pins changed, or that reach a cell that
# was added, moved, resized or turned
set touched [touched_nets $before_cells $before_nets]
puts "ECO nets to route again: [dict size $touched]"
eco_route $touched
eco_finish
