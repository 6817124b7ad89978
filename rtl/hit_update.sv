// Closest hit update

module hit_update #(
  parameter int TAG_BITS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         upd_valid,
  input  logic [31:0]  upd_distance,
  input  logic [31:0]  upd_index,
  input  logic [7:0]   upd_id,
  input  logic [TAG_BITS-1:0] upd_tag,
  input  logic         launch_clear_valid,
  input  logic [7:0]   launch_clear_id,
  output logic         hit_done_valid,
  output logic [TAG_BITS-1:0] hit_done_tag,
  input  logic         drain_rd_req,
  input  logic [3:0]   drain_rd_row,
  input  logic [2:0]   drain_rd_warp,
  output logic         drain_rd_grant,
  output logic         drain_rd_valid,
  output logic [127:0] drain_rd_data,
  output logic         active
);

  localparam logic [63:0] NO_HIT = 64'hffffffff_7f800000;

  // Request register, cycle 0
  logic        req_valid;
  logic [63:0] req_record;
  logic [7:0]  req_id;
  logic [TAG_BITS-1:0] req_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_record <= {upd_index, upd_distance};
    req_id <= upd_id;
    req_tag <= upd_tag;
  end

  // Share the read port with the drain
  logic [1:0] bank_ren;
  logic [6:0] bank_raddr;

  assign drain_rd_grant = drain_rd_req && !req_valid;
  assign bank_ren[0] = (req_valid && !req_id[0]) || drain_rd_grant;
  assign bank_ren[1] = (req_valid && req_id[0]) || drain_rd_grant;
  assign bank_raddr = req_valid ? req_id[7:1] : {drain_rd_warp, drain_rd_row};

  // Valid bits, one per ray
  logic [255:0] ray_valid;

  // Compare register, cycle 1
  logic        cmp_valid;
  logic [63:0] cmp_record;
  logic [7:0]  cmp_id;
  logic [TAG_BITS-1:0] cmp_tag;
  logic        use_last;
  logic        use_bank0;
  logic        use_bank1;
  logic        use_none;
  logic [63:0] last_record;

  // Decide the source of the old record a cycle early. The previous request
  // writes its ray at the edge where this one reads, so the macro returns the
  // old row and the written record has to be taken from last_record instead.
  logic forward;
  logic stored;

  assign forward = cmp_valid && cmp_id == req_id;
  assign stored = ray_valid[req_id];

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmp_record <= req_record;
    cmp_id <= req_id;
    cmp_tag <= req_tag;
    use_last <= forward;
    use_bank0 <= !forward && stored && !req_id[0];
    use_bank1 <= !forward && stored && req_id[0];
    use_none <= !forward && !stored;
  end

  // Compare on the read data, lower distance then lower index wins
  logic [63:0] bank_rdata [2];
  logic [63:0] old_record;
  logic        closer;
  logic [63:0] write_record;

  assign old_record = (last_record & {64{use_last}})
                    | (bank_rdata[0] & {64{use_bank0}})
                    | (bank_rdata[1] & {64{use_bank1}})
                    | (NO_HIT & {64{use_none}});
  assign closer = {cmp_record[30:0], cmp_record[63:32]} < {old_record[30:0], old_record[63:32]};
  assign write_record = closer ? cmp_record : old_record;

  always_ff @(posedge clk) begin
    last_record <= write_record;
  end

  // Hit banks, bank = lane[0], row = {warp, lane[4:1]}
  regfile_128x64 u_hit_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ren         (bank_ren[0]),
    .raddr       (bank_raddr),
    .rdata       (bank_rdata[0]),
    .wen         (cmp_valid && !cmp_id[0]),
    .waddr       (cmp_id[7:1]),
    .wdata       (write_record)
  );

  regfile_128x64 u_hit_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ren         (bank_ren[1]),
    .raddr       (bank_raddr),
    .rdata       (bank_rdata[1]),
    .wen         (cmp_valid && cmp_id[0]),
    .waddr       (cmp_id[7:1]),
    .wdata       (write_record)
  );

  // Set on a record write, clear at launch
  always_ff @(posedge clk) begin
    if (rst) begin
      ray_valid <= '0;
    end else begin
      if (cmp_valid) begin
        ray_valid[cmp_id] <= 1'b1;
      end
      if (launch_clear_valid) begin
        ray_valid[launch_clear_id] <= 1'b0;
      end
    end
  end

  // Report the test done
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_done_valid <= 1'b0;
    end else begin
      hit_done_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_done_tag <= cmp_tag;
  end

  // Show a hit before its record write
  assign active = req_valid | cmp_valid;

  // Drain read, registered next to the macros
  logic       drain_pending;
  logic [1:0] drain_stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pending <= 1'b0;
      drain_rd_valid <= 1'b0;
    end else begin
      drain_pending <= drain_rd_grant;
      drain_rd_valid <= drain_pending;
    end
  end

  always_ff @(posedge clk) begin
    drain_stored[0] <= ray_valid[{drain_rd_warp, drain_rd_row, 1'b0}];
    drain_stored[1] <= ray_valid[{drain_rd_warp, drain_rd_row, 1'b1}];
    drain_rd_data[63:0] <= drain_stored[0] ? bank_rdata[0] : NO_HIT;
    drain_rd_data[127:64] <= drain_stored[1] ? bank_rdata[1] : NO_HIT;
  end

endmodule
