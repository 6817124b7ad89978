// 64x256 SRAM wrapper
// The macro's clock passes a clock gate that opens only in cycles with an
// access, since the macro's view charges every clock edge whether it is
// enabled or not. The gate's enable is the macro's own ce, so the gate
// covers every read and write, and the test enable keeps it open in shift.

module sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gated_clock;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (gated_clock)
  );

  fakeram7_64x256 u_macro (
    .clk     (gated_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
