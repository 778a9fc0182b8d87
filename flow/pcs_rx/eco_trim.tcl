# ECO on the routed top: the trim round
# Repairs the setup and hold misses that the structural rounds (eco.tcl)
# leave, on the source variant's extraction and the level's SDC, in passes.
# A pass repairs setup, then hold while keeping the setup margin, gives a
# register input that hold repair leaves short a delay cell of its own,
# legalizes the cells that it changed, and estimates their nets again from
# the legal placement. A further pass runs while that estimate misses setup
# or hold. Only the nets that the passes reached are routed again; a round
# that changes nothing routes nothing. Writes 6_1_fill.odb of this variant.
#
# Why: on top-eco-6 sign-off read setup -3.1 ps (fec_data[366]) and hold
# -2.8 ps (fec_data[600]) where round two's session had read +8.2 and
# -1.3 ps. Sessions on sign-off's own database and extraction read every
# fec_ endpoint within 0.6 ps of sign-off; the gap was round two's hold
# repair, which had no setup margin, and its legalization after the last
# reading (up to 26.9 um). Both are mended here. The same passes in round
# one (top-eco-7, top-eco-8), where they changed over 1,000 cells, stopped
# in the route on a pin without access; here they follow round two, where
# sign-off reads one setup endpoint under 10 ps at SS and 17 hold endpoints
# under 5 ps at FF.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] route_violations.tcl]
source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
source_env_var_if_exists PLATFORM_TCL
eco_open $::env(ECO_SOURCE_DIR)
eco_report "routed, extracted"

# The worst endpoints as this session reads them, to set beside sign-off's
proc worst_endpoints { label } {
  foreach {kind count} {max 5 min 5} {
    foreach end [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      # The property is in the SDC's unit (ps).
      puts "ECO $label: [expr { $kind eq {max} ? {setup} : {hold} }]\
        [get_full_name [get_property $end endpoint]] [get_property $end slack] ps"
    }
  }
}
worst_endpoints "routed, extracted"

set before_cells [cell_snapshot]
set before_nets [net_snapshot]

# New nets get global-route estimates; the extraction, read again after the
# estimate, stays in force for every net the passes do not touch.
remove_fillers
set_propagated_clock [all_clocks]
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
read_extraction $::env(ECO_SOURCE_DIR)/6_final.spef
eco_report "extraction read again"

# The flow's dont-use list also bars the HB delay cells, which are slow as
# wire buffers; they are freed only for hold repair.
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

shift_hold_outputs

# Hold that repair_timing leaves short (RSZ-0064): on top-eco-6 it made no
# change on the 17 fec_ inputs under the hold margin, though each has over
# 116 ps of setup at SS. Each register input still under the hold margin
# gets a delay cell of its own just ahead of it, the first of
# ECO_MEND_CELLS (fast to slow) that meets the margin, or else the slowest
# that keeps the setup margin; where none keeps it, the input is left and
# counted. At most ECO_MEND_MAX inputs a pass; slacks are the session's, in
# ps. (Mending only inputs below zero left fec_data[729] at +0.7 ps by
# sign-off, top-eco-9.)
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
  # Legalization moves cells outside the repair's own tracking, so the nets
  # of the cells that moved are estimated here, from their placement.
  set moved_nets [moved_cell_nets $pass_cells]
  foreach net [dict values $moved_nets] {
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net in {NULL {}} } {
      error "ECO found no timing net for [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
  }
  # The estimate leaves the delays already computed in place (on the
  # partition's database a driver moved by 40 um read the same slack until
  # they were invalidated, then 66 ps less), so they are computed again.
  sta::delays_invalid
  puts "ECO pass $pass: [dict size $moved_nets] nets estimated again after legalization"
  eco_report "pass $pass, legalized"
  worst_endpoints "pass $pass, legalized"
  if { [dict size $moved_nets] == 0
       || ([sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0) } {
    break
  }
}

set touched [touched_nets $before_cells $before_nets]
puts "ECO nets to route again: [dict size $touched]"
# A round that changes nothing keeps the routing as it stands.
if { [dict size $touched] == 0 } {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  puts "ECO route: nothing changed, nothing routed"
} else {
  eco_route $touched
}
eco_finish
