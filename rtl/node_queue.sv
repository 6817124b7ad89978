// Node result queue

module node_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        capture_enable,

  input  logic        node_cap_valid,
  // Core and reserved fields are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] node_cap_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        nq_valid,
  output logic [63:0] nq_data,
  output logic [5:0]  nq_ones,
  input  logic        nq_pop,

  output logic        credit_node
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 53;

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [DEPTH:0]   fill_q;
  logic             full;
  logic             pop;
  logic             push;
  logic [DEPTH-1:0] push_at;
  logic [WIDTH-1:0] incoming;

  // Count the active lanes on the way in
  // The compactor multiplies the count by the triangle count as the node
  // result reaches the head, and a count taken there left no time for it.
  logic [5:0] incoming_ones;

  always_comb begin
    incoming_ones = '0;
    for (int i = 9; i < 41; i++)
      incoming_ones = incoming_ones + 6'(node_cap_data[i]);
  end

  // Drop the core and reserved fields
  // Entries hold bits [52:6] and the lane count. The core field always
  // equals this copy's number and the reserved bits are unused, so both read
  // back as zero.
  assign incoming = {incoming_ones, node_cap_data[52:6]};

  // Track occupancy one-hot
  // Bit n of fill_q is set while n entries are taken. The one-hot form keeps
  // the late pop and push off any adder on the way to the entry selects.
  assign full = fill_q[DEPTH];
  assign pop  = nq_pop & ~fill_q[0];
  assign push = node_cap_valid & ~full;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= (DEPTH + 1)'(1);
    end else if (push && !pop) begin
      fill_q <= fill_q << 1;
    end else if (pop && !push) begin
      fill_q <= fill_q >> 1;
    end
  end

  // Fill from the tail, shift toward the head
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      push_at[index] = push & (pop ? fill_q[index + 1] : fill_q[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH - 1; index++) begin
      if (push_at[index]) begin
        entry_q[index] <= incoming;
      end else if (pop) begin
        entry_q[index] <= entry_q[index + 1];
      end
    end

    if (push_at[DEPTH-1]) begin
      entry_q[DEPTH-1] <= incoming;
    end
  end

  assign nq_valid = ~fill_q[0];
  assign nq_data  = {11'd0, entry_q[0][46:0], 6'd0};
  assign nq_ones  = entry_q[0][52:47];

  // Flag overflow
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(node_cap_valid && full))
    else $error("node queue overflow: capture while all %0d entries are taken", DEPTH);

  // Pace node credits
  credit_pacer u_credit_pacer (
    .clk           (clk),
    .rst           (rst),
    .start         (capture_enable),
    .initial_count (7'(DEPTH)),
    .return_count  ({4'd0, pop}),
    .credit        (credit_node)
  );

endmodule
