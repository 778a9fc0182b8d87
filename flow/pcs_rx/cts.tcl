# Clock targets on the built tree, then repair
# Root delay to the core clock's insertion, partition pins early by their own
# latency, the SRAM offsets, and only then the SDC again and timing repair.
set top_flow_dir [file dirname [file normalize [info script]]]
source $top_flow_dir/../common/clock_insertion.tcl
source $top_flow_dir/partition_clocks.tcl
source $top_flow_dir/skew_schedule.tcl
source $top_flow_dir/../common/cts_repair.tcl
