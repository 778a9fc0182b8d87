# Port delays on every group of port_slack_bad.v except the MAC output (ps)

create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
for {set i 0} {$i < 8} {incr i} {
    create_clock -name lane_clk_$i -period 1505.88 [get_ports lane_clk_$i]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

for {set i 0} {$i < 8} {incr i} {
    set lane [at_mean_arrival lane_clk_$i]
    set_input_delay {*}$lane -max 600 [get_ports serdes_data_$i*]
    set_input_delay {*}$lane -min 50 [get_ports serdes_data_$i*]
}
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 520 [get_ports fec_*]
set_input_delay {*}$core -min 0 [get_ports fec_*]
set_output_delay {*}$core -max 470 [get_ports cw_*]
set_output_delay {*}$core -min 0 [get_ports cw_*]
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]
