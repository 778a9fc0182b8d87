# pcs_rx, scan shift mode (ps, fF)

# Clock
# The tester drives one clock into every clock port.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_clk_* ring_clk}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift enable, held at 1 by the tester
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# Deskew SRAMs
# Their model has only a typical view, so they carry twice the logic's derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# Scan chains
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# Other ports
# The tester drives and strobes them with scan_clk as well.
set_input_delay {*}$scan -max 3000 [get_ports {serdes_data_* fec_* ring_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {serdes_data_* fec_* ring_in[*]}]
set_output_delay {*}$scan -max 3000 [get_ports {cw_* mac_* ring_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {cw_* mac_* ring_out[*]}]

# Reset pins
# Asynchronous, each into two-flop synchronisers in the domains it resets.
# The input delay only gives the pins a clock for check_setup, since the
# bound replaces the setup check.
set_input_delay {*}$scan 0 [get_ports {core_rst_n ring_rst_n lane_rst_n_*}]
set_max_delay 940 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n lane_rst_n_*}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n lane_rst_n_*}]

# Crossings
# Every root carries scan_clk here, so a path between functional domains is
# timed between two trees of different insertion delay. Its receiving flop
# takes SI and not D while scan_en is 1, so hold at D does not apply. These
# are the synchroniser first stages and the core-domain copy of the committed
# ring settings.
# The scan shift simulation (make scan-shift-lane, scan-shift-top) shifts
# through every chain while these D inputs keep changing, and fails unless
# each flop takes its SI.
set_false_path -hold -to [get_pins {*.stage_first*/D}]
set_false_path -hold -to [get_pins {u_config.am_rows*/D u_config.*_setting*/D}]
