// launch_ready from a toggling flop that no reset reaches

module kunene_rti (core_clk, core_rst_n, s_axi_aclk, s_axi_aresetn, launch_ready, result_valid,
    credit_tri, credit_node, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
    tri_out_valid, node_out_valid);
  input core_clk;
  input core_rst_n;
  input s_axi_aclk;
  input s_axi_aresetn;
  output launch_ready;
  output result_valid;
  output credit_tri;
  output credit_node;
  output s_axi_awready;
  output s_axi_wready;
  output s_axi_bvalid;
  output s_axi_arready;
  output s_axi_rvalid;
  output tri_out_valid;
  output node_out_valid;
  wire low;
  wire toggle;

  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  SDFHx1_ASAP7_75t_L toggle_flop (.CLK(core_clk), .D(toggle), .SE(low), .SI(low), .QN(toggle));
  BUFx2_ASAP7_75t_L launch_ready_driver (.A(toggle), .Y(launch_ready));
  BUFx2_ASAP7_75t_L result_valid_driver (.A(low), .Y(result_valid));
  BUFx2_ASAP7_75t_L credit_tri_driver (.A(low), .Y(credit_tri));
  BUFx2_ASAP7_75t_L credit_node_driver (.A(low), .Y(credit_node));
  BUFx2_ASAP7_75t_L awready_driver (.A(low), .Y(s_axi_awready));
  BUFx2_ASAP7_75t_L wready_driver (.A(low), .Y(s_axi_wready));
  BUFx2_ASAP7_75t_L bvalid_driver (.A(low), .Y(s_axi_bvalid));
  BUFx2_ASAP7_75t_L arready_driver (.A(low), .Y(s_axi_arready));
  BUFx2_ASAP7_75t_L rvalid_driver (.A(low), .Y(s_axi_rvalid));
  BUFx2_ASAP7_75t_L tri_valid_driver (.A(low), .Y(tri_out_valid));
  BUFx2_ASAP7_75t_L node_valid_driver (.A(low), .Y(node_out_valid));

endmodule
