# The repairs of pre_cts.tcl, on a tree built without them
# Scan nets buffered and SRAM clock gates sized and set beside their pins,
# on 4_1_cts.odb; writes 4_cts.odb, the global route's input. This served the
# tree of top-cts-1, built before pre_cts.tcl held these repairs
# (top-tree-eco-1, which ran them in the order of 414dc32: repair first).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
source [file dirname [file normalize [info script]]]/pre_cts.tcl

# The clock pins of the SRAMs, after
estimate_parasitics -placement
foreach pin [get_pins -hierarchical *u_ram/?clk] {
  utl::info FLW 965 [format "%s slew %.1f ps" [get_full_name $pin] [sta::time_sta_ui [get_property $pin slew_max_rise]]]
}
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
