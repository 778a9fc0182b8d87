name,figure,value
pcs_lane,bench_cycles,17129
pcs_lane,bench_row_rate_pct,62.5
pcs_lane,cell_area_um2,2726.29
pcs_lane,core_area_um2,4501.37
pcs_lane,die_area_um2,4799.04
pcs_lane,excepted_endpoints,807
pcs_lane,exceptions,20
pcs_lane,hold_slack_ns,0.005793
pcs_lane,max_delays_ns,1.78
pcs_lane,period_ns,0.94118
pcs_lane,power_mw,7.01564
pcs_lane,setup_slack_ns,0.085944
pcs_lane,synth_cells,18129
pcs_lane,timed_endpoints,13644
pcs_lane,wire_length_um,74715.9
