// Axis view of a test lane

module axis_view (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   cull_mode,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [229:0] op_ray,
  input  logic [319:0] op_tri,
  input  logic [7:0]   op_id,
  input  logic [3:0]   op_tag,
  output logic         exit_valid,
  output logic [1:0]   axis_read
);

  // Leave the datapath results open, so that only the frame control and the axis reads are compared
  test_lane u_lane (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .cull_mode  (cull_mode),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_ray     (op_ray),
    .op_tri     (op_tri),
    .op_id      (op_id),
    .op_tag     (op_tag),
    .exit_valid (exit_valid),
    .exit_hit   (),
    .exit_t     (),
    .exit_det   (),
    .exit_index (),
    .exit_id    (),
    .exit_tag   (),
    .gate_enable(),
    .axis_read  (axis_read)
  );

endmodule
