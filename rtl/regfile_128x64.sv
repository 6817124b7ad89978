// Hit record register file
// Each port's clock passes a clock gate of its own that opens only in
// cycles with an access on that port: the read enable for rclk and the
// write enable for wclk. The two gates are equal cells on one clock net,
// so that the read data at rclk and the write data at wclk of the one-cycle
// hit compare see no skew between the pins. The test enable keeps both open
// in shift.

module regfile_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clock;
  logic write_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (test_enable),
    .gclk        (read_clock)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (test_enable),
    .gclk        (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
