Idle flag in STATUS[1] and function revision 1.1 in ID for release 1.2

diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index f62f3db..2618433 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -32,10 +32,11 @@ module axi_regs #(
   input  logic [LANES-1:0] ev_test,
   input  logic [LANES-1:0] ev_hit,
   input  logic             ev_node,
-  input  logic             ev_launch
+  input  logic             ev_launch,
+  input  logic             tests_in_flight
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4B52_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B52_0101;
   localparam logic [9:0]  ID_WORD = 10'h000;
   localparam logic [9:0]  CTRL_WORD = 10'h001;
   localparam logic [9:0]  STATUS_WORD = 10'h002;
@@ -70,6 +71,8 @@ module axi_regs #(
   logic [1:0]       cull_mode_q;
   logic             core_reset_state;
   logic             core_in_reset;
+  logic             idle_state;
+  logic             idle_seen;
   logic             snapshot_req;
   logic             snapshot_ack;
   logic             snapshot_ready;
@@ -191,6 +194,19 @@ module axi_regs #(
     .q   (core_in_reset)
   );
 
+  // Cross idle state to fabric
+  // The core side needs no reset, because tests_in_flight is low in a core reset and dispatch_enable
+  // comes from its own synchronizer.
+  always_ff @(posedge core_clk) begin
+    idle_state <= ~dispatch_enable & ~tests_in_flight;
+  end
+
+  sync_2ff u_idle_sync (
+    .clk (s_axi_aclk),
+    .d   (idle_state),
+    .q   (idle_seen)
+  );
+
   // Count events in core domain
   event_counters #(
     .LANES (LANES)
@@ -227,7 +243,7 @@ module axi_regs #(
     case (read_word)
       ID_WORD: register_value = ID_VALUE;
       CTRL_WORD: register_value = {26'd0, cull_mode_q, 2'd0, count_enable_q, dispatch_enable_q};
-      STATUS_WORD: register_value = {31'd0, core_in_reset};
+      STATUS_WORD: register_value = {30'd0, idle_seen, core_in_reset};
       default: register_value = 32'd0;
     endcase
   end
diff --git a/rtl/dispatcher.sv b/rtl/dispatcher.sv
index 58f11d2..0ce3e36 100644
--- a/rtl/dispatcher.sv
+++ b/rtl/dispatcher.sv
@@ -41,7 +41,10 @@ module dispatcher #(
   output logic [LANES-1:0][229:0] op_ray,
   output logic [LANES-1:0][319:0] op_tri,
   output logic [LANES-1:0][7:0]   op_id,
-  output logic [LANES-1:0][3:0]   op_tag
+  output logic [LANES-1:0][3:0]   op_tag,
+
+  // operand buffers holding an issued test
+  output logic [LANES-1:0]        busy
 );
 
   // batch slot pointer
@@ -68,7 +71,6 @@ module dispatcher #(
   logic [2:0][1:0] tri_lane_pipe;
 
   // operand buffers
-  logic [LANES-1:0] busy;
   logic [LANES-1:0] ray_loaded;
   logic [LANES-1:0] tri_loaded;
 
diff --git a/rtl/hit_update.sv b/rtl/hit_update.sv
index 849bf5a..a056ff3 100644
--- a/rtl/hit_update.sv
+++ b/rtl/hit_update.sv
@@ -17,7 +17,8 @@ module hit_update (
   input  logic [2:0]   drain_rd_warp,
   output logic         drain_rd_grant,
   output logic         drain_rd_valid,
-  output logic [127:0] drain_rd_data
+  output logic [127:0] drain_rd_data,
+  output logic         active
 );
 
   localparam logic [63:0] NO_HIT = 64'hffffffff_7f800000;
@@ -157,6 +158,9 @@ module hit_update (
     hit_done_tag <= cmp_tag;
   end
 
+  // Show a hit before its record write
+  assign active = req_valid | cmp_valid;
+
   // Drain read, registered next to the macros
   logic       drain_pending;
   logic [1:0] drain_stored;
diff --git a/rtl/kunene_rti.sv b/rtl/kunene_rti.sv
index ecd4a11..58a6323 100644
--- a/rtl/kunene_rti.sv
+++ b/rtl/kunene_rti.sv
@@ -159,6 +159,13 @@ module kunene_rti #(
   logic         ev_launch;
   logic         ev_node_retired;
 
+  // Tests in flight
+  logic [LANES-1:0] operand_busy;
+  logic [LANES-1:0] lane_gate_enable;
+  logic             recip_active;
+  logic             update_active;
+  logic             tests_in_flight;
+
   // Synchronize resets
   sync_2ff u_core_rst_sync (
     .clk (core_clk),
@@ -311,73 +318,77 @@ module kunene_rti #(
     .op_ray           (op_ray),
     .op_tri           (op_tri),
     .op_id            (op_id),
-    .op_tag           (op_tag)
+    .op_tag           (op_tag),
+    .busy             (operand_busy)
   );
 
   // Test lanes
   // Lane 0 always exists. The others sit in named generate blocks, so their flat names are lane1.u_lane1
   // and lane2.u_lane2.
   test_lane u_lane0 (
-    .clk        (core_clk),
-    .rst        (rst),
-    .scan_en    (scan_en),
-    .cull_mode  (op_cull_mode),
-    .op_valid   (op_valid[0]),
-    .op_ready   (op_ready[0]),
-    .op_ray     (op_ray[0]),
-    .op_tri     (op_tri[0]),
-    .op_id      (op_id[0]),
-    .op_tag     (op_tag[0]),
-    .exit_valid (exit_valid[0]),
-    .exit_hit   (exit_hit[0]),
-    .exit_t     (exit_t[0]),
-    .exit_det   (exit_det[0]),
-    .exit_index (exit_index[0]),
-    .exit_id    (exit_id[0]),
-    .exit_tag   (exit_tag[0])
+    .clk         (core_clk),
+    .rst         (rst),
+    .scan_en     (scan_en),
+    .cull_mode   (op_cull_mode),
+    .op_valid    (op_valid[0]),
+    .op_ready    (op_ready[0]),
+    .op_ray      (op_ray[0]),
+    .op_tri      (op_tri[0]),
+    .op_id       (op_id[0]),
+    .op_tag      (op_tag[0]),
+    .exit_valid  (exit_valid[0]),
+    .exit_hit    (exit_hit[0]),
+    .exit_t      (exit_t[0]),
+    .exit_det    (exit_det[0]),
+    .exit_index  (exit_index[0]),
+    .exit_id     (exit_id[0]),
+    .exit_tag    (exit_tag[0]),
+    .gate_enable (lane_gate_enable[0])
   );
 
   if (LANES > 1) begin : lane1
     test_lane u_lane1 (
-      .clk        (core_clk),
-      .rst        (rst),
-      .scan_en    (scan_en),
-      .cull_mode  (op_cull_mode),
-      .op_valid   (op_valid[1]),
-      .op_ready   (op_ready[1]),
-      .op_ray     (op_ray[1]),
-      .op_tri     (op_tri[1]),
-      .op_id      (op_id[1]),
-      .op_tag     (op_tag[1]),
-      .exit_valid (exit_valid[1]),
-      .exit_hit   (exit_hit[1]),
-      .exit_t     (exit_t[1]),
-      .exit_det   (exit_det[1]),
-      .exit_index (exit_index[1]),
-      .exit_id    (exit_id[1]),
-      .exit_tag   (exit_tag[1])
+      .clk         (core_clk),
+      .rst         (rst),
+      .scan_en     (scan_en),
+      .cull_mode   (op_cull_mode),
+      .op_valid    (op_valid[1]),
+      .op_ready    (op_ready[1]),
+      .op_ray      (op_ray[1]),
+      .op_tri      (op_tri[1]),
+      .op_id       (op_id[1]),
+      .op_tag      (op_tag[1]),
+      .exit_valid  (exit_valid[1]),
+      .exit_hit    (exit_hit[1]),
+      .exit_t      (exit_t[1]),
+      .exit_det    (exit_det[1]),
+      .exit_index  (exit_index[1]),
+      .exit_id     (exit_id[1]),
+      .exit_tag    (exit_tag[1]),
+      .gate_enable (lane_gate_enable[1])
     );
   end
 
   if (LANES > 2) begin : lane2
     test_lane u_lane2 (
-      .clk        (core_clk),
-      .rst        (rst),
-      .scan_en    (scan_en),
-      .cull_mode  (op_cull_mode),
-      .op_valid   (op_valid[2]),
-      .op_ready   (op_ready[2]),
-      .op_ray     (op_ray[2]),
-      .op_tri     (op_tri[2]),
-      .op_id      (op_id[2]),
-      .op_tag     (op_tag[2]),
-      .exit_valid (exit_valid[2]),
-      .exit_hit   (exit_hit[2]),
-      .exit_t     (exit_t[2]),
-      .exit_det   (exit_det[2]),
-      .exit_index (exit_index[2]),
-      .exit_id    (exit_id[2]),
-      .exit_tag   (exit_tag[2])
+      .clk         (core_clk),
+      .rst         (rst),
+      .scan_en     (scan_en),
+      .cull_mode   (op_cull_mode),
+      .op_valid    (op_valid[2]),
+      .op_ready    (op_ready[2]),
+      .op_ray      (op_ray[2]),
+      .op_tri      (op_tri[2]),
+      .op_id       (op_id[2]),
+      .op_tag      (op_tag[2]),
+      .exit_valid  (exit_valid[2]),
+      .exit_hit    (exit_hit[2]),
+      .exit_t      (exit_t[2]),
+      .exit_det    (exit_det[2]),
+      .exit_index  (exit_index[2]),
+      .exit_id     (exit_id[2]),
+      .exit_tag    (exit_tag[2]),
+      .gate_enable (lane_gate_enable[2])
     );
   end
 
@@ -399,7 +410,8 @@ module kunene_rti #(
     .upd_distance (upd_distance),
     .upd_index    (upd_index),
     .upd_id       (upd_id),
-    .upd_tag      (upd_tag)
+    .upd_tag      (upd_tag),
+    .active       (recip_active)
   );
 
   // Hit records
@@ -420,9 +432,13 @@ module kunene_rti #(
     .drain_rd_warp      (drain_rd_warp),
     .drain_rd_grant     (drain_rd_grant),
     .drain_rd_valid     (drain_rd_valid),
-    .drain_rd_data      (drain_rd_data)
+    .drain_rd_data      (drain_rd_data),
+    .active             (update_active)
   );
 
+  // Count a test from its issue to its lane exit or record write
+  assign tests_in_flight = |operand_busy | |lane_gate_enable | recip_active | update_active;
+
   // Retire
   retire #(
     .LANES (LANES)
@@ -502,7 +518,8 @@ module kunene_rti #(
     .ev_test         (exit_valid),
     .ev_hit          (hit_valid),
     .ev_node         (ev_node_retired),
-    .ev_launch       (ev_launch)
+    .ev_launch       (ev_launch),
+    .tests_in_flight (tests_in_flight)
   );
 
 endmodule
diff --git a/rtl/recip_unit.sv b/rtl/recip_unit.sv
index b97b2e2..0313e4a 100644
--- a/rtl/recip_unit.sv
+++ b/rtl/recip_unit.sv
@@ -18,7 +18,8 @@ module recip_unit #(
   output logic [31:0]            upd_distance,
   output logic [31:0]            upd_index,
   output logic [7:0]             upd_id,
-  output logic [3:0]             upd_tag
+  output logic [3:0]             upd_tag,
+  output logic                   active
 );
 
   // A hit stays in its hold register until its result leaves. With three
@@ -339,4 +340,7 @@ module recip_unit #(
     {upd_index, upd_id, upd_tag} <= meta_late;
   end
 
+  // Show hits held or in the pipeline
+  assign active = |hold_valid | |valid_pipe | upd_valid;
+
 endmodule
diff --git a/rtl/test_lane.sv b/rtl/test_lane.sv
index 795fa55..5226725 100644
--- a/rtl/test_lane.sv
+++ b/rtl/test_lane.sv
@@ -17,7 +17,8 @@ module test_lane (
   output logic [31:0]  exit_det,
   output logic [31:0]  exit_index,
   output logic [7:0]   exit_id,
-  output logic [3:0]   exit_tag
+  output logic [3:0]   exit_tag,
+  output logic         gate_enable
 );
 
   localparam int LANE_LATENCY = 39;
@@ -93,9 +94,11 @@ module test_lane (
 
   logic gated_clock;
 
+  assign gate_enable = start || busy != 4'd0;
+
   clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (start || busy != 4'd0),
+    .enable      (gate_enable),
     .test_enable (scan_en),
     .gclk        (gated_clock)
   );
