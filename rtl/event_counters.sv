// Event counters and snapshot

module event_counters #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 count_enable,
  input  logic [LANES-1:0]     ev_test,
  input  logic [LANES-1:0]     ev_hit,
  input  logic                 ev_node,
  input  logic                 ev_launch,
  input  logic                 snapshot_req,
  output logic                 snapshot_ack,
  output logic [3:0][31:0]     snapshot
);

  logic [LANES-1:0] test_event;
  logic [LANES-1:0] hit_event;
  logic             node_event;
  logic             launch_event;
  logic [1:0]       test_total;
  logic [1:0]       hit_total;
  logic [31:0]      test_count;
  logic [31:0]      hit_count;
  logic [31:0]      node_count;
  logic [31:0]      ray_count;
  logic             request;

  // Register events
  always_ff @(posedge clk) begin
    if (rst) begin
      test_event <= '0;
      hit_event <= '0;
      node_event <= 1'b0;
      launch_event <= 1'b0;
    end else begin
      test_event <= ev_test;
      hit_event <= ev_hit;
      node_event <= ev_node;
      launch_event <= ev_launch;
    end
  end

  // Add lane events
  always_comb begin
    test_total = 2'd0;
    hit_total = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      test_total = test_total + 2'(test_event[lane]);
      hit_total = hit_total + 2'(hit_event[lane]);
    end
  end

  // Count
  always_ff @(posedge clk) begin
    if (rst) begin
      test_count <= '0;
      hit_count <= '0;
      node_count <= '0;
      ray_count <= '0;
    end else if (count_enable) begin
      test_count <= test_count + 32'(test_total);
      hit_count <= hit_count + 32'(hit_total);
      node_count <= node_count + 32'(node_event);
      ray_count <= ray_count + 32'(launch_event);
    end
  end

  // Synchronize request
  sync_2ff u_snapshot_req_sync (
    .clk (clk),
    .d   (snapshot_req),
    .q   (request)
  );

  // Acknowledge request
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= request;
    end
  end

  // Take snapshot
  // The snapshot loads only while ack is low and never during reset, so the fabric side can sample it
  // whenever it sees ack high, even an ack that a core reset is about to clear.
  always_ff @(posedge clk) begin
    if (request && !snapshot_ack && !rst) begin
      snapshot[0] <= test_count;
      snapshot[1] <= hit_count;
      snapshot[2] <= node_count;
      snapshot[3] <= ray_count;
    end
  end

endmodule
