// Top with a flop behind each port group and no scan ports
module pcs_rx (core_clk, ring_clk, lane_clk_0, lane_clk_1, lane_clk_2, lane_clk_3, lane_clk_4, lane_clk_5, lane_clk_6, lane_clk_7,
  serdes_data_0, serdes_data_1, serdes_data_2, serdes_data_3, serdes_data_4, serdes_data_5, serdes_data_6, serdes_data_7,
  fec_data, cw_data, mac_data, ring_in, ring_out);
  input core_clk;
  input ring_clk;
  input lane_clk_0;
  input lane_clk_1;
  input lane_clk_2;
  input lane_clk_3;
  input lane_clk_4;
  input lane_clk_5;
  input lane_clk_6;
  input lane_clk_7;
  input [0:0] serdes_data_0;
  input [0:0] serdes_data_1;
  input [0:0] serdes_data_2;
  input [0:0] serdes_data_3;
  input [0:0] serdes_data_4;
  input [0:0] serdes_data_5;
  input [0:0] serdes_data_6;
  input [0:0] serdes_data_7;
  input [0:0] fec_data;
  output [0:0] cw_data;
  output [0:0] mac_data;
  input [0:0] ring_in;
  output [0:0] ring_out;

  DFFHQNx1_ASAP7_75t_R serdes_0 (.CLK(lane_clk_0), .D(serdes_data_0[0]), .QN());
  DFFHQNx1_ASAP7_75t_R serdes_1 (.CLK(lane_clk_1), .D(serdes_data_1[0]), .QN());
  DFFHQNx1_ASAP7_75t_R serdes_2 (.CLK(lane_clk_2), .D(serdes_data_2[0]), .QN());
  DFFHQNx1_ASAP7_75t_R serdes_3 (.CLK(lane_clk_3), .D(serdes_data_3[0]), .QN());
  DFFHQNx1_ASAP7_75t_R serdes_4 (.CLK(lane_clk_4), .D(serdes_data_4[0]), .QN());
  DFFHQNx1_ASAP7_75t_R serdes_5 (.CLK(lane_clk_5), .D(serdes_data_5[0]), .QN());
  DFFHQNx1_ASAP7_75t_R serdes_6 (.CLK(lane_clk_6), .D(serdes_data_6[0]), .QN());
  DFFHQNx1_ASAP7_75t_R serdes_7 (.CLK(lane_clk_7), .D(serdes_data_7[0]), .QN());
  DFFHQNx1_ASAP7_75t_R fec (.CLK(core_clk), .D(fec_data[0]), .QN(cw_data[0]));
  DFFHQNx1_ASAP7_75t_R mac (.CLK(core_clk), .D(fec_data[0]), .QN(mac_data[0]));
  DFFHQNx1_ASAP7_75t_R ring (.CLK(ring_clk), .D(ring_in[0]), .QN(ring_out[0]));
endmodule
