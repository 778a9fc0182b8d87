# The repairs of pre_cts.tcl, on a tree built without them
# Scan nets buffered and SRAM clock gates sized and set beside their pins,
# on 4_1_cts.odb; writes 4_cts.odb, the global route's input. This served the
# tree of top-cts-1, built before pre_cts.tcl held these repairs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
# The gates move first, so that repair also buffers their enables, which
# the move stretched (0.81 ns of slew at an enable in top-route-2, where
# repair came first).
source [file dirname [file normalize [info script]]]/sram_clock_gates.tcl
estimate_parasitics -placement
repair_design -verbose
detailed_placement
check_placement -verbose

# The clock pins of the SRAMs, after
estimate_parasitics -placement
foreach pin [get_pins -hierarchical *u_ram/?clk] {
  utl::info FLW 965 [format "%s slew %.1f ps" [get_full_name $pin] [sta::time_sta_ui [get_property $pin slew_max_rise]]]
}
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
