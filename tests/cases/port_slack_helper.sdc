# Clocks and port delays of port_slack_bad.v from the clock edges, without the sign-off helper

create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
for {set i 0} {$i < 8} {incr i} {
    create_clock -name lane_clk_$i -period 1505.88 [get_ports lane_clk_$i]
    set_input_delay -clock lane_clk_$i -max 600 [get_ports serdes_data_$i*]
}
set_propagated_clock [all_clocks]

set_input_delay -clock core_clk -max 520 [get_ports fec_*]
set_output_delay -clock core_clk -max 470 [get_ports {cw_* mac_*}]
set_input_delay -clock ring_clk -max 4000 [get_ports {ring_in[*]}]
set_output_delay -clock ring_clk -max 4000 [get_ports {ring_out[*]}]
