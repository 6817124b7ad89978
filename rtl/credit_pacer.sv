// Credit pulse pacer

module credit_pacer (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [6:0] initial_count,
  input  logic [4:0] return_count,
  output logic       credit
);

  logic [6:0] pending;
  logic       credit_q;
  logic       send;

  // Pulse every second cycle at most
  assign send = start & (pending != 7'd0) & ~credit_q;

  // Track credits still owed
  // The initial grant is loaded in reset and held back until start rises.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending  <= initial_count;
      credit_q <= 1'b0;
    end else begin
      pending  <= pending + 7'(return_count) - 7'(send);
      credit_q <= send;
    end
  end

  assign credit = credit_q & ~rst;

endmodule
