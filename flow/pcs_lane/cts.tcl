# Lane clock insertion to its target, then repair
set lane_flow_dir [file dirname [file normalize [info script]]]
source $lane_flow_dir/../common/clock_insertion.tcl
source $lane_flow_dir/../common/cts_repair.tcl
