# Clocks of port_slack_bad.v without ring_clk, so that the ring flop has none

create_clock -name core_clk -period 941.18 [get_ports core_clk]
for {set i 0} {$i < 8} {incr i} {
    create_clock -name lane_clk_$i -period 1505.88 [get_ports lane_clk_$i]
}
set_propagated_clock [all_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
