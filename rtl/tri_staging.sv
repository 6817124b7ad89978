// Triangle staging buffer

module tri_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         capture_enable,

  input  logic         tri_cap_valid,
  input  logic [319:0] tri_cap_data,
  input  logic [5:0]   tri_cap_slot,

  input  logic         tri_rd_req,
  input  logic [5:0]   tri_rd_slot,
  output logic         tri_rd_grant,
  output logic         tri_rd_valid,
  output logic [319:0] tri_rd_data,

  output logic [63:0]  slot_full,
  output logic [63:0]  slot_full_next,

  input  logic         free_valid,
  input  logic [5:0]   free_first,
  input  logic [4:0]   free_count,

  output logic         credit_tri
);

  logic         bank_ce_q;
  logic         bank_we_q;
  logic [5:0]   bank_addr_q;
  logic [319:0] bank_wdata_q;
  logic [255:0] bank0_rdata;
  // Bank 1 columns above 63 are never written with data
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] bank1_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         read_issued_q;
  logic         read_sampled_q;
  logic         read_valid_q;
  logic [319:0] read_data_q;
  logic         free_valid_q;
  logic [5:0]   free_first_q;
  logic [4:0]   free_count_q;
  logic [6:0]   free_end_q;
  logic [63:0]  at_or_after_first;
  logic [63:0]  before_end;
  logic [63:0]  free_mask;
  logic [63:0]  full_q;
  logic [63:0]  full_next;

  // Stream writes take the banks
  assign tri_rd_grant = ~tri_cap_valid;

  // Register bank controls
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce_q <= 1'b0;
      bank_we_q <= 1'b0;
    end else begin
      bank_ce_q <= tri_cap_valid | tri_rd_req;
      bank_we_q <= tri_cap_valid;
    end
  end

  // Register bank address and data
  always_ff @(posedge clk) begin
    bank_addr_q  <= tri_cap_valid ? tri_cap_slot : tri_rd_slot;
    bank_wdata_q <= tri_cap_data;
  end

  // Staging banks
  sram_64x256 u_tri_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_ce_q),
    .we          (bank_we_q),
    .addr        (bank_addr_q),
    .wdata       (bank_wdata_q[255:0]),
    .rdata       (bank0_rdata)
  );

  sram_64x256 u_tri_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_ce_q),
    .we          (bank_we_q),
    .addr        (bank_addr_q),
    .wdata       ({192'd0, bank_wdata_q[319:256]}),
    .rdata       (bank1_rdata)
  );

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued_q  <= 1'b0;
      read_sampled_q <= 1'b0;
      read_valid_q   <= 1'b0;
    end else begin
      read_issued_q  <= tri_rd_req & ~tri_cap_valid;
      read_sampled_q <= read_issued_q;
      read_valid_q   <= read_sampled_q;
    end
  end

  // Register read data at the banks
  // Bank 1 carries the top 64 bits of a triangle and its other columns
  // are written as zero.
  always_ff @(posedge clk) begin
    read_data_q <= {bank1_rdata[63:0], bank0_rdata};
  end

  assign tri_rd_valid = read_valid_q;
  assign tri_rd_data  = read_data_q;

  // Register the free range
  // The end of the range is added up before the register, so the mask
  // below starts from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_first_q <= free_first;
    free_count_q <= free_count;
    free_end_q   <= {1'b0, free_first} + {2'b0, free_count};
  end

  // Build the freed slot mask
  // The range first..first+count-1 may wrap past slot 63.
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      at_or_after_first[slot] = 6'(slot) >= free_first_q;
      before_end[slot]        = 6'(slot) < free_end_q[5:0];
    end
  end

  assign free_mask = free_end_q[6] ? (at_or_after_first | before_end) : (at_or_after_first & before_end);

  // Update full bits
  // A write sets its bit once the bank has taken it. It wins over a free of
  // the same slot, since a slot is refilled only after it was freed.
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      if (rst)
        full_next[slot] = 1'b0;
      else if (bank_we_q && bank_addr_q == 6'(slot))
        full_next[slot] = 1'b1;
      else if (free_valid_q && free_mask[slot])
        full_next[slot] = 1'b0;
      else
        full_next[slot] = full_q[slot];
    end
  end

  always_ff @(posedge clk) begin
    full_q <= full_next;
  end

  // Show the full bits also as they will be after this edge
  assign slot_full      = full_q;
  assign slot_full_next = full_next;

  // Pace triangle credits
  credit_pacer u_credit_pacer (
    .clk           (clk),
    .rst           (rst),
    .start         (capture_enable),
    .initial_count (7'd64),
    .return_count  (free_valid_q ? free_count_q : 5'd0),
    .credit        (credit_tri)
  );

endmodule
