// Two-flop synchronizer with a late first stage

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic        meta = 1'b0;
  logic        late = 1'b0;
  logic [63:0] state;

  // Seed each copy from the run's seed and its own instance name
  initial begin
    longint seed;
    string  name;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name  = $sformatf("%m");
    state = 64'(seed) ^ 64'h9e37_79b9_7f4a_7c15;
    for (int index = 0; index < name.len(); index++) state = (state ^ 64'(name[index])) * 64'h0000_0100_0000_01b3;
    if (state == '0) state = 64'h1;
  end

  function automatic bit coin();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[40];
  endfunction

  // Keep the old value for one more edge on a coin toss at each change
  // A first stage that resolves late does this, and a simulation without
  // delays never shows it, so the two bits of a field can arrive one edge
  // apart.
  always @(posedge clk) begin
    if (d !== meta && !late && coin()) begin
      late <= 1'b1;
    end else begin
      meta <= d;
      late <= 1'b0;
    end
    q <= meta;
  end

endmodule
