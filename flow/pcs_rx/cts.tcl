# SRAM clock offsets on the built tree, then repair
set top_flow_dir [file dirname [file normalize [info script]]]
source $top_flow_dir/skew_schedule.tcl
source $top_flow_dir/../common/cts_repair.tcl
