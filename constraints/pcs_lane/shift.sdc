# pcs_lane, scan shift mode (ps, fF)

# Clock
# The tester drives one clock into every clock port.
create_clock -name scan_clk -period 10000 [get_ports {lane_clk core_clk ring_clk}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift enable, held at 1 by the tester
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# Scan chains
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# Other ports
# The tester drives and strobes them with scan_clk as well.
set_input_delay {*}$scan -max 3000 [get_ports {serdes_data[*] core_rst ring_in[*] ring_rst ring_node[*]}]
set_input_delay {*}$scan -min 0 [get_ports {serdes_data[*] core_rst ring_in[*] ring_rst ring_node[*]}]
set_output_delay {*}$scan -max 3000 [get_ports {lane_data[*] lane_valid[*] lane_up[*] ring_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {lane_data[*] lane_valid[*] lane_up[*] ring_out[*]}]

# Lane reset pin
# Asynchronous, into a two-flop synchroniser in the lane and the core domain.
# The input delay only gives the pin a clock for check_setup, since the bound
# replaces the setup check.
set_input_delay {*}$scan 0 [get_ports lane_rst_n]
set_max_delay 840 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# Crossings
# Every root carries scan_clk here, so a path between functional domains is
# timed between two trees of different insertion delay. Its receiving flop
# takes SI and not D while scan_en is 1, so hold at D does not apply. These
# are the synchroniser first stages, the core-domain FIFO output registers
# and the lane-domain copy of the committed settings.
# The scan shift simulation (make scan-shift-lane, scan-shift-top) shifts
# through every chain while these D inputs keep changing, and fails unless
# each flop takes its SI.
set_false_path -hold -to [get_pins {*.stage_first*/D}]
set_false_path -hold -to [get_pins {*.u_fifo.read_data*/D}]
set_false_path -hold -to [get_pins {u_config.am_rows*/D u_config.search_enable*/D}]
