// Kunene-RTI top level

module kunene_rti #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,

  input  logic         tri_in_valid,
  input  logic [351:0] tri_in_data,
  input  logic         node_in_valid,
  input  logic [63:0]  node_in_data,

  output logic         tri_out_valid,
  output logic [351:0] tri_out_data,
  output logic         node_out_valid,
  output logic [63:0]  node_out_data,

  input  logic         launch_valid,
  input  logic [255:0] launch_data,
  output logic         launch_ready,
  output logic         result_valid,
  output logic [255:0] result_data,
  output logic [2:0]   result_warp,
  output logic         result_last,
  input  logic         result_ready,
  output logic         credit_tri,
  output logic         credit_node,
  input  logic [5:0]   core_id,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The layout connects scan_in to the chains that it stitches
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Size the retire table for the lanes
  // With one test per node result, three lanes keep more node results in
  // flight than 16 entries hold.
  localparam int TAG_BITS = (LANES > 2) ? 5 : 4;

  // Resets
  logic core_rst_n_sync;
  logic rst;
  logic s_axi_aresetn_sync;
  logic fabric_rst;

  // Stream capture
  logic         tri_cap_valid;
  logic [319:0] tri_cap_data;
  logic [5:0]   tri_cap_slot;
  logic         node_cap_valid;
  logic [63:0]  node_cap_data;
  logic         capture_enable;

  // Triangle staging
  logic         tri_rd_req;
  logic [5:0]   tri_rd_slot;
  logic         tri_rd_grant;
  logic         tri_rd_valid;
  logic [319:0] tri_rd_data;
  logic [63:0]  slot_full;
  logic [63:0]  slot_full_next;
  logic         free_valid;
  logic [5:0]   free_first;
  logic [4:0]   free_count;

  // Ray store
  logic         ray_rd_req;
  logic [7:0]   ray_rd_id;
  logic         ray_rd_valid;
  logic [229:0] ray_rd_data;
  logic [7:0]   warp_active;
  logic         eow_retire_valid;
  logic [2:0]   eow_retire_warp;
  logic         drain_done_valid;
  logic [2:0]   drain_done_warp;
  logic         launch_clear_valid;
  logic [7:0]   launch_clear_id;

  // Node queue
  logic         nq_valid;
  logic [63:0]  nq_data;
  logic [5:0]   nq_ones;
  logic         nq_pop;

  // Retire allocation
  logic         alloc_valid;
  logic         alloc_ready;
  logic [TAG_BITS-1:0] alloc_tag;
  logic [2:0]   alloc_warp;
  logic [5:0]   alloc_first;
  logic [4:0]   alloc_count;
  logic         alloc_eow;
  logic [9:0]   alloc_tests;

  // Batches
  logic           batch_valid;
  logic           batch_ready;
  logic [7:0]     batch_slot_valid;
  logic [7:0][2:0] batch_warp;
  logic [7:0][4:0] batch_lane;
  logic [7:0][TAG_BITS-1:0] batch_tag;
  logic [7:0][5:0] batch_first;
  logic [7:0][4:0] batch_count;

  // Lane operands and exits
  logic [1:0]              op_cull_mode;
  logic [LANES-1:0]        op_valid;
  logic [LANES-1:0]        op_ready;
  logic [LANES-1:0][229:0] op_ray;
  logic [LANES-1:0][319:0] op_tri;
  logic [LANES-1:0][7:0]   op_id;
  logic [LANES-1:0][TAG_BITS-1:0] op_tag;
  logic [LANES-1:0]        exit_valid;
  logic [LANES-1:0]        exit_hit;
  logic [LANES-1:0][31:0]  exit_t;
  logic [LANES-1:0][31:0]  exit_det;
  logic [LANES-1:0][31:0]  exit_index;
  logic [LANES-1:0][7:0]   exit_id;
  logic [LANES-1:0][TAG_BITS-1:0] exit_tag;
  logic [LANES-1:0]        hit_valid;

  // Hit updates
  logic         upd_valid;
  logic [31:0]  upd_distance;
  logic [31:0]  upd_index;
  logic [7:0]   upd_id;
  logic [TAG_BITS-1:0] upd_tag;
  logic         hit_done_valid;
  logic [TAG_BITS-1:0] hit_done_tag;

  // Drain reads
  logic         drain_rd_req;
  logic [3:0]   drain_rd_row;
  logic [2:0]   drain_rd_warp;
  logic         drain_rd_grant;
  logic         drain_rd_valid;
  logic [127:0] drain_rd_data;

  // Control and events
  logic         dispatch_enable;
  logic [1:0]   cull_mode;
  logic         ev_launch;
  logic         ev_node_retired;

  // Tests in flight
  logic [LANES-1:0] operand_busy;
  logic [LANES-1:0] lane_gate_enable;
  logic             recip_active;
  logic             update_active;
  logic             tests_in_flight;

  // Synchronize resets
  sync_2ff u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  sync_2ff u_fabric_rst_sync (
    .clk (s_axi_aclk),
    .d   (s_axi_aresetn),
    .q   (s_axi_aresetn_sync)
  );

  assign rst = ~core_rst_n_sync;
  assign fabric_rst = ~s_axi_aresetn_sync;

  // Tie scan outputs
  assign scan_out = '0;

  // Stream feed-through and capture
  stream_pipe u_stream_pipe (
    .clk            (core_clk),
    .rst            (rst),
    .core_id        (core_id),
    .tri_in_valid   (tri_in_valid),
    .tri_in_data    (tri_in_data),
    .node_in_valid  (node_in_valid),
    .node_in_data   (node_in_data),
    .tri_out_valid  (tri_out_valid),
    .tri_out_data   (tri_out_data),
    .node_out_valid (node_out_valid),
    .node_out_data  (node_out_data),
    .tri_cap_valid  (tri_cap_valid),
    .tri_cap_data   (tri_cap_data),
    .tri_cap_slot   (tri_cap_slot),
    .node_cap_valid (node_cap_valid),
    .node_cap_data  (node_cap_data),
    .capture_enable (capture_enable)
  );

  // Triangle staging
  tri_staging u_tri_staging (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .capture_enable (capture_enable),
    .tri_cap_valid  (tri_cap_valid),
    .tri_cap_data   (tri_cap_data),
    .tri_cap_slot   (tri_cap_slot),
    .tri_rd_req     (tri_rd_req),
    .tri_rd_slot    (tri_rd_slot),
    .tri_rd_grant   (tri_rd_grant),
    .tri_rd_valid   (tri_rd_valid),
    .tri_rd_data    (tri_rd_data),
    .slot_full      (slot_full),
    .slot_full_next (slot_full_next),
    .free_valid     (free_valid),
    .free_first     (free_first),
    .free_count     (free_count),
    .credit_tri     (credit_tri)
  );

  // Node queue
  node_queue u_node_queue (
    .clk            (core_clk),
    .rst            (rst),
    .node_cap_valid (node_cap_valid),
    .node_cap_data  (node_cap_data),
    .capture_enable (capture_enable),
    .nq_valid       (nq_valid),
    .nq_data        (nq_data),
    .nq_ones        (nq_ones),
    .nq_pop         (nq_pop),
    .credit_node    (credit_node)
  );

  // Ray store
  ray_store u_ray_store (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .launch_valid       (launch_valid),
    .launch_ready       (launch_ready),
    .launch_data        (launch_data),
    .ray_rd_req         (ray_rd_req),
    .ray_rd_id          (ray_rd_id),
    .ray_rd_valid       (ray_rd_valid),
    .ray_rd_data        (ray_rd_data),
    .warp_active        (warp_active),
    .eow_retire_valid   (eow_retire_valid),
    .eow_retire_warp    (eow_retire_warp),
    .drain_done_valid   (drain_done_valid),
    .drain_done_warp    (drain_done_warp),
    .launch_clear_valid (launch_clear_valid),
    .launch_clear_id    (launch_clear_id),
    .ev_launch          (ev_launch)
  );

  // Compactor
  compactor #(
    .TAG_BITS (TAG_BITS)
  ) u_compactor (
    .clk              (core_clk),
    .rst              (rst),
    .nq_valid         (nq_valid),
    .nq_data          (nq_data),
    .nq_ones          (nq_ones),
    .nq_pop           (nq_pop),
    .warp_active      (warp_active),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_tag        (alloc_tag),
    .alloc_warp       (alloc_warp),
    .alloc_first      (alloc_first),
    .alloc_count      (alloc_count),
    .alloc_eow        (alloc_eow),
    .alloc_tests      (alloc_tests),
    .batch_valid      (batch_valid),
    .batch_ready      (batch_ready),
    .batch_slot_valid (batch_slot_valid),
    .batch_warp       (batch_warp),
    .batch_lane       (batch_lane),
    .batch_tag        (batch_tag),
    .batch_first      (batch_first),
    .batch_count      (batch_count)
  );

  // Dispatcher
  dispatcher #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS)
  ) u_dispatcher (
    .clk              (core_clk),
    .rst              (rst),
    .batch_valid      (batch_valid),
    .batch_ready      (batch_ready),
    .batch_slot_valid (batch_slot_valid),
    .batch_warp       (batch_warp),
    .batch_lane       (batch_lane),
    .batch_tag        (batch_tag),
    .batch_first      (batch_first),
    .batch_count      (batch_count),
    .dispatch_enable  (dispatch_enable),
    .cull_mode        (cull_mode),
    .op_cull_mode     (op_cull_mode),
    .ray_rd_req       (ray_rd_req),
    .ray_rd_id        (ray_rd_id),
    .ray_rd_valid     (ray_rd_valid),
    .ray_rd_data      (ray_rd_data),
    .tri_rd_req       (tri_rd_req),
    .tri_rd_slot      (tri_rd_slot),
    .tri_rd_grant     (tri_rd_grant),
    .tri_rd_valid     (tri_rd_valid),
    .tri_rd_data      (tri_rd_data),
    .slot_full_next   (slot_full_next),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_ray           (op_ray),
    .op_tri           (op_tri),
    .op_id            (op_id),
    .op_tag           (op_tag),
    .busy             (operand_busy)
  );

  // Test lanes
  // Lane 0 always exists. The others sit in named generate blocks, so their flat names are lane1.u_lane1
  // and lane2.u_lane2.
  test_lane #(
    .TAG_BITS (TAG_BITS)
  ) u_lane0 (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cull_mode   (op_cull_mode),
    .op_valid    (op_valid[0]),
    .op_ready    (op_ready[0]),
    .op_ray      (op_ray[0]),
    .op_tri      (op_tri[0]),
    .op_id       (op_id[0]),
    .op_tag      (op_tag[0]),
    .exit_valid  (exit_valid[0]),
    .exit_hit    (exit_hit[0]),
    .exit_t      (exit_t[0]),
    .exit_det    (exit_det[0]),
    .exit_index  (exit_index[0]),
    .exit_id     (exit_id[0]),
    .exit_tag    (exit_tag[0]),
    .gate_enable (lane_gate_enable[0])
  );

  if (LANES > 1) begin : lane1
    test_lane #(
      .TAG_BITS (TAG_BITS)
    ) u_lane1 (
      .clk         (core_clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .cull_mode   (op_cull_mode),
      .op_valid    (op_valid[1]),
      .op_ready    (op_ready[1]),
      .op_ray      (op_ray[1]),
      .op_tri      (op_tri[1]),
      .op_id       (op_id[1]),
      .op_tag      (op_tag[1]),
      .exit_valid  (exit_valid[1]),
      .exit_hit    (exit_hit[1]),
      .exit_t      (exit_t[1]),
      .exit_det    (exit_det[1]),
      .exit_index  (exit_index[1]),
      .exit_id     (exit_id[1]),
      .exit_tag    (exit_tag[1]),
      .gate_enable (lane_gate_enable[1])
    );
  end

  if (LANES > 2) begin : lane2
    test_lane #(
      .TAG_BITS (TAG_BITS)
    ) u_lane2 (
      .clk         (core_clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .cull_mode   (op_cull_mode),
      .op_valid    (op_valid[2]),
      .op_ready    (op_ready[2]),
      .op_ray      (op_ray[2]),
      .op_tri      (op_tri[2]),
      .op_id       (op_id[2]),
      .op_tag      (op_tag[2]),
      .exit_valid  (exit_valid[2]),
      .exit_hit    (exit_hit[2]),
      .exit_t      (exit_t[2]),
      .exit_det    (exit_det[2]),
      .exit_index  (exit_index[2]),
      .exit_id     (exit_id[2]),
      .exit_tag    (exit_tag[2]),
      .gate_enable (lane_gate_enable[2])
    );
  end

  assign hit_valid = exit_valid & exit_hit;

  // Reciprocal and distance
  recip_unit #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS)
  ) u_recip_unit (
    .clk          (core_clk),
    .rst          (rst),
    .hit_valid    (hit_valid),
    .hit_t        (exit_t),
    .hit_det      (exit_det),
    .hit_index    (exit_index),
    .hit_id       (exit_id),
    .hit_tag      (exit_tag),
    .upd_valid    (upd_valid),
    .upd_distance (upd_distance),
    .upd_index    (upd_index),
    .upd_id       (upd_id),
    .upd_tag      (upd_tag),
    .active       (recip_active)
  );

  // Hit records
  hit_update #(
    .TAG_BITS (TAG_BITS)
  ) u_hit_update (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .upd_valid          (upd_valid),
    .upd_distance       (upd_distance),
    .upd_index          (upd_index),
    .upd_id             (upd_id),
    .upd_tag            (upd_tag),
    .launch_clear_valid (launch_clear_valid),
    .launch_clear_id    (launch_clear_id),
    .hit_done_valid     (hit_done_valid),
    .hit_done_tag       (hit_done_tag),
    .drain_rd_req       (drain_rd_req),
    .drain_rd_row       (drain_rd_row),
    .drain_rd_warp      (drain_rd_warp),
    .drain_rd_grant     (drain_rd_grant),
    .drain_rd_valid     (drain_rd_valid),
    .drain_rd_data      (drain_rd_data),
    .active             (update_active)
  );

  // Count a test from its issue to its lane exit or record write
  assign tests_in_flight = |operand_busy | |lane_gate_enable | recip_active | update_active;

  // Retire
  retire #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS)
  ) u_retire (
    .clk              (core_clk),
    .rst              (rst),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_tag        (alloc_tag),
    .alloc_warp       (alloc_warp),
    .alloc_first      (alloc_first),
    .alloc_count      (alloc_count),
    .alloc_eow        (alloc_eow),
    .alloc_tests      (alloc_tests),
    .exit_valid       (exit_valid),
    .exit_hit         (exit_hit),
    .exit_tag         (exit_tag),
    .hit_done_valid   (hit_done_valid),
    .hit_done_tag     (hit_done_tag),
    .slot_full        (slot_full),
    .free_valid       (free_valid),
    .free_first       (free_first),
    .free_count       (free_count),
    .eow_retire_valid (eow_retire_valid),
    .eow_retire_warp  (eow_retire_warp),
    .ev_node_retired  (ev_node_retired)
  );

  // Drain
  drain u_drain (
    .clk              (core_clk),
    .rst              (rst),
    .eow_retire_valid (eow_retire_valid),
    .eow_retire_warp  (eow_retire_warp),
    .drain_rd_req     (drain_rd_req),
    .drain_rd_row     (drain_rd_row),
    .drain_rd_warp    (drain_rd_warp),
    .drain_rd_grant   (drain_rd_grant),
    .drain_rd_valid   (drain_rd_valid),
    .drain_rd_data    (drain_rd_data),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .result_warp      (result_warp),
    .result_last      (result_last),
    .drain_done_valid (drain_done_valid),
    .drain_done_warp  (drain_done_warp)
  );

  // Register file
  axi_regs #(
    .LANES (LANES)
  ) u_axi_regs (
    .s_axi_aclk      (s_axi_aclk),
    .fabric_rst      (fabric_rst),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .core_clk        (core_clk),
    .core_rst        (rst),
    .dispatch_enable (dispatch_enable),
    .cull_mode       (cull_mode),
    .ev_test         (exit_valid),
    .ev_hit          (hit_valid),
    .ev_node         (ev_node_retired),
    .ev_launch       (ev_launch),
    .tests_in_flight (tests_in_flight)
  );

endmodule
