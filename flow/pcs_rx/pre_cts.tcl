# Before the tree: clock wire estimate, scan nets repaired, SRAM clock gates
# The functional SDC holds scan_en and scan_in at 0, and the resizer leaves a
# constant net alone, so placement left scan_en driving 15,154 scan enables
# from one port buffer (82 ns of slew at the tree in top-cts-1) and the chain
# inputs over the slew limit. Released here, they are buffered like any other
# net before the tree is built around them.
source [file dirname [file normalize [info script]]]/../common/cts_setup.tcl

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
