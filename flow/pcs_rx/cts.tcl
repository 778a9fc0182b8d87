# Clock targets on the built tree, then repair
# Root delay to the core clock's insertion, partition pins early by their own
# latency, the SRAM offsets, and only then the SDC again and timing repair.
set top_flow_dir [file dirname [file normalize [info script]]]
source $top_flow_dir/../common/clock_insertion.tcl
source $top_flow_dir/partition_clocks.tcl
source $top_flow_dir/skew_schedule.tcl

# Delay cells for hold repair
# The platform's *xp* pattern in DONT_USE_CELLS also bars the HB delay cells.
# With buffers alone, hold repair on the tree of top-place-13 stopped at the
# resizer's buffer limit (RSZ-0060, 19,009 buffers in top-cts-9). On that
# tree's snapshot the repair took HB4xp67 for 10,881 of its 10,899 buffers
# and cut the hold TNS from -164.4 to -30.5 ns.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
source $top_flow_dir/../common/cts_repair.tcl
