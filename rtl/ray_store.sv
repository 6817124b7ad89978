// Resident ray store

module ray_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         launch_valid,
  output logic         launch_ready,
  // Reserved launch bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] launch_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         ray_rd_req,
  input  logic [7:0]   ray_rd_id,
  output logic         ray_rd_valid,
  output logic [229:0] ray_rd_data,

  output logic [7:0]   warp_active,
  input  logic         eow_retire_valid,
  input  logic [2:0]   eow_retire_warp,
  input  logic         drain_done_valid,
  input  logic [2:0]   drain_done_warp,

  output logic         launch_clear_valid,
  output logic [7:0]   launch_clear_id,
  output logic         ev_launch
);

  typedef enum logic [1:0] {
    WARP_EMPTY    = 2'd0,
    WARP_LOADING  = 2'd1,
    WARP_ACTIVE   = 2'd2,
    WARP_DRAINING = 2'd3
  } warp_state_t;

  // Launch beat bits [237:0]: ray [229:0], warp [232:230], lane [237:233]
  logic [237:0] entry_q [2];
  logic [1:0]   entry_valid_q;
  logic [1:0]   entry_valid_next;
  logic [1:0]   entry_clear;
  logic         head_pointer_q;
  logic         tail_pointer_q;
  logic         ready_q;
  logic         accept;
  logic [237:0] head_data;
  logic         head_valid;
  logic [2:0]   head_warp;
  logic [4:0]   head_lane;
  logic [1:0]   head_bank;
  logic [5:0]   head_row;
  logic [7:0]   warp_open;
  logic [7:0]   warp_holds_next;
  logic [2:0]   entry_warp_next [2];
  logic [1:0]   entry_held_next;
  logic         write;
  logic [3:0]   write_select;
  logic [3:0]   bank_ce;
  logic [5:0]   bank_addr [4];
  logic [255:0] bank_wdata;

  logic [3:0]   read_select_q;
  logic [5:0]   read_row_q;
  logic [3:0]   data_select_q;
  logic         read_valid_q;
  logic [229:0] read_data_q;
  logic [229:0] read_data;
  logic [255:0] bank_rdata [4];

  warp_state_t  warp_state_q [8];
  logic [4:0]   launch_count_q [8];

  logic         clear_valid_q;
  logic [7:0]   clear_id_q;
  logic         ev_launch_q;

  // Launch port
  assign launch_ready = ready_q & ~rst;
  assign accept       = launch_valid & launch_ready;

  // Check both entries for a free warp and bank
  // Each entry is checked on its own so that the head pointer only picks
  // the result, which keeps the write decision shallow.
  always_comb begin
    for (int warp = 0; warp < 8; warp++) begin
      warp_open[warp] = (warp_state_q[warp] == WARP_EMPTY) | (warp_state_q[warp] == WARP_LOADING);
    end

    for (int entry = 0; entry < 2; entry++) begin
      entry_clear[entry] = warp_open[entry_q[entry][232:230]] & ~read_select_q[entry_q[entry][234:233]];
    end
  end

  assign head_data  = entry_q[head_pointer_q];
  assign head_valid = entry_valid_q[head_pointer_q];
  assign head_warp  = head_data[232:230];
  assign head_lane  = head_data[237:233];
  assign head_bank  = head_lane[1:0];
  assign head_row   = {head_warp, head_lane[4:2]};

  // Write the head unless a ray read holds its bank
  assign write = head_valid & entry_clear[head_pointer_q];

  // Buffer launches
  // Two entries, so the launch accepted in the cycle that the registered
  // ready falls still has a place. An empty entry loads the port every
  // cycle, and only the tail entry is marked valid on an accept.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_valid_next[entry] = (entry_valid_q[entry] & ~(write & (head_pointer_q == 1'(entry))))
                              | (accept & (tail_pointer_q == 1'(entry)));
    end
  end

  // Find the entries held at the next edge
  // A launch into an active or draining warp is held, and no launch is taken
  // behind it. A later launch could complete a load whose node results then
  // block the queue ahead of the held warp's last node result. The write of a
  // load's 32nd launch makes its warp active at the same edge, and the end of
  // a drain frees the warp at that edge.
  always_comb begin
    for (int warp = 0; warp < 8; warp++) begin
      warp_holds_next[warp] = (warp_state_q[warp] == WARP_ACTIVE)
                            | ((warp_state_q[warp] == WARP_DRAINING)
                               & ~(drain_done_valid & (drain_done_warp == 3'(warp))))
                            | ((warp_state_q[warp] == WARP_LOADING) & write & (head_warp == 3'(warp))
                               & (launch_count_q[warp] == 5'd31));
    end

    for (int entry = 0; entry < 2; entry++) begin
      entry_warp_next[entry] = entry_valid_q[entry] ? entry_q[entry][232:230] : launch_data[232:230];
      entry_held_next[entry] = entry_valid_next[entry] & warp_holds_next[entry_warp_next[entry]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q  <= '0;
      head_pointer_q <= 1'b0;
      tail_pointer_q <= 1'b0;
      ready_q        <= 1'b0;
    end else begin
      entry_valid_q  <= entry_valid_next;
      head_pointer_q <= head_pointer_q ^ write;
      tail_pointer_q <= tail_pointer_q ^ accept;
      ready_q        <= ~&entry_valid_next & ~|entry_held_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!entry_valid_q[entry]) begin
        entry_q[entry] <= launch_data[237:0];
      end
    end
  end

  // Bank ports
  // The head drives the write data of every bank, and a bank is enabled only
  // for its own read or write.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_select[bank] = write & (head_bank == 2'(bank));
      bank_ce[bank]      = read_select_q[bank] | write_select[bank];
      bank_addr[bank]    = read_select_q[bank] ? read_row_q : head_row;
    end
  end

  assign bank_wdata = {26'd0, head_data[229:0]};

  // Ray banks
  sram_64x256 u_ray_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_ce[0]),
    .we          (write_select[0]),
    .addr        (bank_addr[0]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[0])
  );

  sram_64x256 u_ray_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_ce[1]),
    .we          (write_select[1]),
    .addr        (bank_addr[1]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[1])
  );

  sram_64x256 u_ray_bank2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_ce[2]),
    .we          (write_select[2]),
    .addr        (bank_addr[2]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[2])
  );

  sram_64x256 u_ray_bank3 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_ce[3]),
    .we          (write_select[3]),
    .addr        (bank_addr[3]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[3])
  );

  // Register read request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select_q <= '0;
      data_select_q <= '0;
      read_valid_q  <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read_select_q[bank] <= ray_rd_req & (ray_rd_id[1:0] == 2'(bank));
      end
      data_select_q <= read_select_q;
      read_valid_q  <= |data_select_q;
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= {ray_rd_id[7:5], ray_rd_id[4:2]};
  end

  // Select and register read data
  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_data = read_data | (bank_rdata[bank][229:0] & {230{data_select_q[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  assign ray_rd_valid = read_valid_q;
  assign ray_rd_data  = read_data_q;

  // Step warp states
  // The 5-bit launch count wraps to zero on the 32nd write, which leaves it
  // ready for the next load.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int warp = 0; warp < 8; warp++) begin
        warp_state_q[warp]   <= WARP_EMPTY;
        launch_count_q[warp] <= '0;
      end
    end else begin
      for (int warp = 0; warp < 8; warp++) begin
        if (write && head_warp == 3'(warp)) begin
          launch_count_q[warp] <= launch_count_q[warp] + 5'd1;
        end

        case (warp_state_q[warp])
          WARP_EMPTY: begin
            if (write && head_warp == 3'(warp)) begin
              warp_state_q[warp] <= WARP_LOADING;
            end
          end
          WARP_LOADING: begin
            if (write && head_warp == 3'(warp) && launch_count_q[warp] == 5'd31) begin
              warp_state_q[warp] <= WARP_ACTIVE;
            end
          end
          WARP_ACTIVE: begin
            if (eow_retire_valid && eow_retire_warp == 3'(warp)) begin
              warp_state_q[warp] <= WARP_DRAINING;
            end
          end
          WARP_DRAINING: begin
            if (drain_done_valid && drain_done_warp == 3'(warp)) begin
              warp_state_q[warp] <= WARP_EMPTY;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int warp = 0; warp < 8; warp++) begin
      warp_active[warp] = warp_state_q[warp] == WARP_ACTIVE;
    end
  end

  // Report launch events
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid_q <= 1'b0;
      ev_launch_q   <= 1'b0;
    end else begin
      clear_valid_q <= write;
      ev_launch_q   <= accept;
    end
  end

  always_ff @(posedge clk) begin
    clear_id_q <= {head_warp, head_lane};
  end

  assign launch_clear_valid = clear_valid_q;
  assign launch_clear_id    = clear_id_q;
  assign ev_launch          = ev_launch_q;

endmodule
