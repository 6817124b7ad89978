// Eight two-flop scan chains, chain 5 cut between its flops

module kunene_rti (core_clk, core_rst_n, s_axi_aclk, s_axi_aresetn, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input s_axi_aclk;
  input s_axi_aresetn;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire low;

  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  wire link_0_0, link_0_1;
  SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(link_0_0));
  SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link_0_0), .QN(link_0_1));
  BUFx2_ASAP7_75t_L out_0 (.A(link_0_1), .Y(scan_out[0]));
  wire link_1_0, link_1_1;
  SDFHx1_ASAP7_75t_L flop_1_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(link_1_0));
  SDFHx1_ASAP7_75t_L flop_1_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link_1_0), .QN(link_1_1));
  BUFx2_ASAP7_75t_L out_1 (.A(link_1_1), .Y(scan_out[1]));
  wire link_2_0, link_2_1;
  SDFHx1_ASAP7_75t_L flop_2_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(link_2_0));
  SDFHx1_ASAP7_75t_L flop_2_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link_2_0), .QN(link_2_1));
  BUFx2_ASAP7_75t_L out_2 (.A(link_2_1), .Y(scan_out[2]));
  wire link_3_0, link_3_1;
  SDFHx1_ASAP7_75t_L flop_3_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(link_3_0));
  SDFHx1_ASAP7_75t_L flop_3_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link_3_0), .QN(link_3_1));
  BUFx2_ASAP7_75t_L out_3 (.A(link_3_1), .Y(scan_out[3]));
  wire link_4_0, link_4_1;
  SDFHx1_ASAP7_75t_L flop_4_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(link_4_0));
  SDFHx1_ASAP7_75t_L flop_4_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link_4_0), .QN(link_4_1));
  BUFx2_ASAP7_75t_L out_4 (.A(link_4_1), .Y(scan_out[4]));
  wire link_5_0, link_5_1;
  SDFHx1_ASAP7_75t_L flop_5_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(link_5_0));
  SDFHx1_ASAP7_75t_L flop_5_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(low), .QN(link_5_1));
  BUFx2_ASAP7_75t_L out_5 (.A(link_5_1), .Y(scan_out[5]));
  wire link_6_0, link_6_1;
  SDFHx1_ASAP7_75t_L flop_6_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(link_6_0));
  SDFHx1_ASAP7_75t_L flop_6_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link_6_0), .QN(link_6_1));
  BUFx2_ASAP7_75t_L out_6 (.A(link_6_1), .Y(scan_out[6]));
  wire link_7_0, link_7_1;
  SDFHx1_ASAP7_75t_L flop_7_0 (.CLK(s_axi_aclk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(link_7_0));
  SDFHx1_ASAP7_75t_L flop_7_1 (.CLK(s_axi_aclk), .D(low), .SE(scan_en), .SI(link_7_0), .QN(link_7_1));
  BUFx2_ASAP7_75t_L out_7 (.A(link_7_1), .Y(scan_out[7]));

endmodule
