// AXI4-Lite register file

module axi_regs #(
  parameter int LANES = 2
) (
  input  logic             s_axi_aclk,
  input  logic             fabric_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // The byte offset and every write bit outside the CTRL fields have no register to reach
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [11:0]      s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  input  logic             core_clk,
  input  logic             core_rst,
  output logic             dispatch_enable,
  output logic [1:0]       cull_mode,
  input  logic [LANES-1:0] ev_test,
  input  logic [LANES-1:0] ev_hit,
  input  logic             ev_node,
  input  logic             ev_launch,
  input  logic             tests_in_flight
);

  localparam logic [31:0] ID_VALUE = 32'h4B52_0102;
  localparam logic [9:0]  ID_WORD = 10'h000;
  localparam logic [9:0]  CTRL_WORD = 10'h001;
  localparam logic [9:0]  STATUS_WORD = 10'h002;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  logic             fabric_active;
  logic             awready_q;
  logic             wready_q;
  logic             bvalid_q;
  logic [1:0]       bresp_q;
  logic             arready_q;
  logic             rvalid_q;
  logic [1:0]       rresp_q;
  logic [31:0]      rdata_q;
  logic             aw_fire;
  logic             w_fire;
  logic             b_fire;
  logic             ar_fire;
  logic             r_fire;
  logic             write_go;
  logic [9:0]       write_word;
  logic [3:0]       write_fields;
  logic             write_strobe;
  logic             read_pending;
  logic [9:0]       read_word;
  logic             read_counter;
  logic [31:0]      register_value;
  logic             count_enable;
  logic             dispatch_enable_q;
  logic             count_enable_q;
  logic [1:0]       cull_mode_q;
  logic [1:0]       cull_mode_sync;
  logic [1:0]       cull_mode_last;
  logic             core_reset_state;
  logic             core_in_reset;
  logic             idle_state;
  logic             idle_seen;
  logic             snapshot_req;
  logic             snapshot_ack;
  logic             snapshot_ready;
  logic [3:0][31:0] snapshot;

  // Gate handshakes in reset
  assign fabric_active = ~fabric_rst;
  assign s_axi_awready = awready_q & fabric_active;
  assign s_axi_wready = wready_q & fabric_active;
  assign s_axi_bvalid = bvalid_q & fabric_active;
  assign s_axi_arready = arready_q & fabric_active;
  assign s_axi_rvalid = rvalid_q & fabric_active;
  assign s_axi_bresp = bresp_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign b_fire = s_axi_bvalid & s_axi_bready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign r_fire = s_axi_rvalid & s_axi_rready;

  // Decode address map
  function automatic logic is_mapped(input logic [9:0] word);
    return word == ID_WORD || word == CTRL_WORD || word == STATUS_WORD || word[9:2] == 8'h01;
  endfunction

  // Capture write address and data
  always_ff @(posedge s_axi_aclk) begin
    if (aw_fire) begin
      write_word <= s_axi_awaddr[11:2];
    end
    if (w_fire) begin
      write_fields <= {s_axi_wdata[5:4], s_axi_wdata[1:0]};
      write_strobe <= s_axi_wstrb[0];
    end
  end

  // Track write channels
  // A low ready means that channel has been taken for the write in progress. Both stay low until the
  // response is accepted, so only one write is outstanding.
  assign write_go = ~awready_q & ~wready_q & ~bvalid_q;

  always_ff @(posedge s_axi_aclk) begin
    if (fabric_rst) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      if (aw_fire) begin
        awready_q <= 1'b0;
      end
      if (w_fire) begin
        wready_q <= 1'b0;
      end
      if (write_go) begin
        bvalid_q <= 1'b1;
        bresp_q <= is_mapped(write_word) ? RESP_OKAY : RESP_SLVERR;
      end
      if (b_fire) begin
        awready_q <= 1'b1;
        wready_q <= 1'b1;
        bvalid_q <= 1'b0;
      end
    end
  end

  // Write CTRL
  // A read accepted in the cycle that completes a write samples CTRL at the same edge as this update,
  // so it returns the old value.
  always_ff @(posedge s_axi_aclk) begin
    if (fabric_rst) begin
      dispatch_enable_q <= 1'b1;
      count_enable_q <= 1'b1;
      cull_mode_q <= 2'd0;
    end else if (write_go && write_word == CTRL_WORD && write_strobe) begin
      dispatch_enable_q <= write_fields[0];
      count_enable_q <= write_fields[1];
      cull_mode_q <= write_fields[3:2];
    end
  end

  // Cross control bits to core
  sync_2ff u_dispatch_enable_sync (
    .clk (core_clk),
    .d   (dispatch_enable_q),
    .q   (dispatch_enable)
  );

  sync_2ff u_count_enable_sync (
    .clk (core_clk),
    .d   (count_enable_q),
    .q   (count_enable)
  );

  sync_2ff u_cull_mode0_sync (
    .clk (core_clk),
    .d   (cull_mode_q[0]),
    .q   (cull_mode_sync[0])
  );

  sync_2ff u_cull_mode1_sync (
    .clk (core_clk),
    .d   (cull_mode_q[1]),
    .q   (cull_mode_sync[1])
  );

  // Take the culling mode once it has held for two core edges
  // Both bits change at one fabric edge, but each synchronizer can take the
  // change a core edge before the other, for example when a fabric reset turns
  // mode 3 into mode 0. A value seen at one edge alone can be neither mode.
  always_ff @(posedge core_clk) begin
    cull_mode_last <= cull_mode_sync;
    if (cull_mode_sync == cull_mode_last) begin
      cull_mode <= cull_mode_sync;
    end
  end

  // Cross core reset state to fabric
  always_ff @(posedge core_clk) begin
    core_reset_state <= core_rst;
  end

  sync_2ff u_core_reset_sync (
    .clk (s_axi_aclk),
    .d   (core_reset_state),
    .q   (core_in_reset)
  );

  // Cross idle state to fabric
  // The core side needs no reset, because tests_in_flight is low in a core reset and dispatch_enable
  // comes from its own synchronizer.
  always_ff @(posedge core_clk) begin
    idle_state <= ~dispatch_enable & ~tests_in_flight;
  end

  sync_2ff u_idle_sync (
    .clk (s_axi_aclk),
    .d   (idle_state),
    .q   (idle_seen)
  );

  // Count events in core domain
  event_counters #(
    .LANES (LANES)
  ) u_event_counters (
    .clk          (core_clk),
    .rst          (core_rst),
    .count_enable (count_enable),
    .ev_test      (ev_test),
    .ev_hit       (ev_hit),
    .ev_node      (ev_node),
    .ev_launch    (ev_launch),
    .snapshot_req (snapshot_req),
    .snapshot_ack (snapshot_ack),
    .snapshot     (snapshot)
  );

  sync_2ff u_snapshot_ack_sync (
    .clk (s_axi_aclk),
    .d   (snapshot_ack),
    .q   (snapshot_ready)
  );

  // Capture read address
  always_ff @(posedge s_axi_aclk) begin
    if (ar_fire) begin
      read_word <= s_axi_araddr[11:2];
    end
  end

  assign read_counter = read_word[9:2] == 8'h01;

  // Select register
  always_comb begin
    case (read_word)
      ID_WORD: register_value = ID_VALUE;
      CTRL_WORD: register_value = {26'd0, cull_mode_q, 2'd0, count_enable_q, dispatch_enable_q};
      STATUS_WORD: register_value = {30'd0, idle_seen, core_in_reset};
      default: register_value = 32'd0;
    endcase
  end

  // Answer reads
  // A counter read raises the request once the previous acknowledge has fallen, and takes its word when
  // the acknowledge is seen high. While the core is in reset it answers zero at once and drops a pending
  // request, so the handshake never waits on a core that cannot answer.
  always_ff @(posedge s_axi_aclk) begin
    if (fabric_rst) begin
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      read_pending <= 1'b0;
      snapshot_req <= 1'b0;
    end else begin
      if (ar_fire) begin
        arready_q <= 1'b0;
        read_pending <= 1'b1;
      end
      if (read_pending) begin
        if (!read_counter) begin
          rvalid_q <= 1'b1;
          rresp_q <= is_mapped(read_word) ? RESP_OKAY : RESP_SLVERR;
          read_pending <= 1'b0;
        end else if (core_in_reset) begin
          rvalid_q <= 1'b1;
          rresp_q <= RESP_OKAY;
          read_pending <= 1'b0;
          snapshot_req <= 1'b0;
        end else if (snapshot_req && snapshot_ready) begin
          rvalid_q <= 1'b1;
          rresp_q <= RESP_OKAY;
          read_pending <= 1'b0;
          snapshot_req <= 1'b0;
        end else if (!snapshot_ready) begin
          snapshot_req <= 1'b1;
        end
      end
      if (r_fire) begin
        arready_q <= 1'b1;
        rvalid_q <= 1'b0;
      end
    end
  end

  // Load read data
  always_ff @(posedge s_axi_aclk) begin
    if (read_pending) begin
      if (!read_counter) begin
        rdata_q <= register_value;
      end else if (core_in_reset) begin
        rdata_q <= 32'd0;
      end else if (snapshot_req && snapshot_ready) begin
        rdata_q <= snapshot[read_word[1:0]];
      end
    end
  end

endmodule
