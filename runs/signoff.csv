name,figure,value
pcs_lane,bench_cycles,17129
pcs_lane,bench_row_rate_pct,62.5
pcs_lane,cell_area_um2,2776.86
pcs_lane,core_area_um2,4501.37
pcs_lane,die_area_um2,4799.04
pcs_lane,excepted_endpoints,813
pcs_lane,exceptions,20
pcs_lane,hold_slack_ns,0.013464
pcs_lane,max_delays_ns,1.78
pcs_lane,period_ns,0.94118
pcs_lane,power_mw,6.93934
pcs_lane,setup_slack_ns,0.059019
pcs_lane,synth_cells,18099
pcs_lane,timed_endpoints,13664
pcs_lane,wire_length_um,77534.4
pcs_rx,bench_cycles,17129
pcs_rx,bench_row_rate_pct,62.5
pcs_rx,cell_area_um2,12796.4
pcs_rx,core_area_um2,90871
pcs_rx,die_area_um2,92364.2
pcs_rx,excepted_endpoints,879
pcs_rx,exceptions,13
pcs_rx,hold_slack_ns,0.002218
pcs_rx,max_delays_ns,0.94
pcs_rx,period_ns,0.94118
pcs_rx,power_mw,213.882
pcs_rx,setup_slack_ns,0.009572
pcs_rx,synth_cells,64206
pcs_rx,timed_endpoints,71728
pcs_rx,wire_length_um,1.16564e+06
