# constraints/pcs_lane/func.sdc with 2 ns of uncertainty on core_clk either
# way, so that both setup and hold fail, a bad input of flat-timing-bad
source constraints/pcs_lane/func.sdc
set_clock_uncertainty -setup 2000 [get_clocks core_clk]
set_clock_uncertainty -hold 2000 [get_clocks core_clk]
