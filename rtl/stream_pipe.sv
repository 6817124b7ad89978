// Stream feed-through and capture

module stream_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic [5:0]   core_id,

  input  logic         tri_in_valid,
  input  logic [351:0] tri_in_data,
  input  logic         node_in_valid,
  input  logic [63:0]  node_in_data,

  output logic         tri_out_valid,
  output logic [351:0] tri_out_data,
  output logic         node_out_valid,
  output logic [63:0]  node_out_data,

  output logic         tri_cap_valid,
  output logic [319:0] tri_cap_data,
  output logic [5:0]   tri_cap_slot,
  output logic         node_cap_valid,
  output logic [63:0]  node_cap_data,
  output logic         capture_enable
);

  logic         tri_in_valid_q;
  logic [351:0] tri_in_q;
  logic         tri_out_valid_q;
  logic [351:0] tri_out_q;
  logic         node_in_valid_q;
  logic [63:0]  node_in_q;
  logic         node_out_valid_q;
  logic [63:0]  node_out_q;
  logic [4:0]   settle_count;

  // Pass both streams through
  // No reset here, valid bits included, so a copy in reset keeps passing
  // beats on to the copies east of it.
  always_ff @(posedge clk) begin
    tri_in_valid_q   <= tri_in_valid;
    tri_in_q         <= tri_in_data;
    tri_out_valid_q  <= tri_in_valid_q;
    tri_out_q        <= tri_in_q;
    node_in_valid_q  <= node_in_valid;
    node_in_q        <= node_in_data;
    node_out_valid_q <= node_in_valid_q;
    node_out_q       <= node_in_q;
  end

  assign tri_out_valid  = tri_out_valid_q;
  assign tri_out_data   = tri_out_q;
  assign node_out_valid = node_out_valid_q;
  assign node_out_data  = node_out_q;

  // Count out the settle window
  // Beats already in the row when the reset fell are ignored for 16 cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (!settle_count[4]) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign capture_enable = settle_count[4] & ~rst;

  // Local capture
  assign tri_cap_valid  = tri_in_valid_q & (tri_in_q[331:326] == core_id) & capture_enable;
  assign tri_cap_data   = tri_in_q[319:0];
  assign tri_cap_slot   = tri_in_q[325:320];
  assign node_cap_valid = node_in_valid_q & (node_in_q[5:0] == core_id) & capture_enable;
  assign node_cap_data  = node_in_q;

endmodule
