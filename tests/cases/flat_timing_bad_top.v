// Top whose eighth partition is an abstract cell that no library defines
module pcs_rx (core_clk);
  input core_clk;

  pcs_lane u_lane_0 (.core_clk(core_clk));
  pcs_lane u_lane_1 (.core_clk(core_clk));
  pcs_lane u_lane_2 (.core_clk(core_clk));
  pcs_lane u_lane_3 (.core_clk(core_clk));
  pcs_lane u_lane_4 (.core_clk(core_clk));
  pcs_lane u_lane_5 (.core_clk(core_clk));
  pcs_lane u_lane_6 (.core_clk(core_clk));
  pcs_lane_abstract u_lane_7 (.core_clk(core_clk));
endmodule
