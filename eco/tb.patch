--- a/tb/kunene_rti_tb.sv
+++ b/tb/kunene_rti_tb.sv
@@ -24,6 +24,19 @@
   localparam longint WATCHDOG_FABRIC_CYCLES = 75_000;
   localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
+  // Idle flag
+  localparam int FLAG_POLLS = 100;
+  localparam int RACE_OFFSETS = 30;
+  localparam int RACE_BEYOND = 3;
+  localparam int HIT_EXTRA_CYCLES = 10;
+  localparam int HIT_ROUNDS = 8;
+  localparam int RISE_RANGE = 256;
+  localparam int SPLIT_FRAMES = 8;
+  localparam int CLEAR_CORE_CYCLES = 22;
+  localparam int IDLE_WAIT = 200;
+  localparam int SWEEP_FIRST = 4;
+  localparam int SWEEP_LAST = 43;
+
   // Register map
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -32,8 +45,9 @@
   localparam logic [11:0] ADDR_HIT_COUNT = 12'h014;
   localparam logic [11:0] ADDR_NODE_COUNT = 12'h018;
   localparam logic [11:0] ADDR_RAY_COUNT = 12'h01C;
-  localparam logic [31:0] ID_VALUE = 32'h4B52_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B52_0101;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
+  localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [63:0] NO_HIT_RECORD = 64'hFFFF_FFFF_7F80_0000;
@@ -410,6 +424,7 @@
   int row_delay = 0;
   int slot_offset = 0;
   int ring_position = 0;
+  longint node_start_cycle = 0;
 
   // Core-side producer state
   longint core_cycle = 0;
@@ -447,6 +462,7 @@
   bit core_pin = 1'b0;
   longint save_start = 0;
   longint pin_low_cycle = -1000;
+  longint release_cycle = 0;
   int tri_credits_saved = 0;
   int node_credits_saved = 0;
   int filler_slots = 0;
@@ -512,6 +528,7 @@
       reset_countdown--;
       if (reset_countdown <= 0) begin
         core_pin = 1'b1;
+        release_cycle = core_cycle;
         releasing = 1'b1;
         core_released_once = 1'b1;
         reset_state = RESET_IDLE;
@@ -613,7 +630,8 @@
         end
       end
     end
-    if (!node_own && node_enable && core_pin && !hold_nodes && node_next < node_count && node_credits > 0) begin
+    if (!node_own && node_enable && core_pin && !hold_nodes && node_next < node_count && node_credits > 0
+        && core_cycle >= node_start_cycle) begin
       node_beat = node_mem[node_next];
       warp = node_beat[8:6];
       if (launch_accepted[warp] >= 32 * (eow_sent[warp] + 1) && !driver_chance(node_gap_percent)) begin
@@ -678,9 +696,18 @@
   int stall_percent = 0;
   int stall_left = 0;
 
+  // Records that may come from either of two culling modes
+  bit either_mode = 1'b0;
+  logic [259:0] result_alt_mem [0:7];
+  int first_mode_records = 0;
+  int first_mode_hits = 0;
+  int hit_records = 0;
+
   always @(posedge core_clk) begin : result_consumer
     logic [259:0] expected;
+    logic [259:0] alternative;
     logic [259:0] observed;
+    logic [63:0] record;
     bit ready;
 
     // Check a completed beat
@@ -691,7 +718,23 @@
         fail($sformatf("unexpected result beat: warp %0d last %0b", result_warp, result_last));
       end else begin
         expected = result_mem[result_received];
-        if (observed !== expected) begin
+        alternative = result_alt_mem[result_received % 8];
+        if (either_mode) begin
+          if (observed[259:256] !== expected[259:256])
+            fail($sformatf("%s result beat %0d: expected warp %0d last %0b, got warp %0d last %0b",
+                           case_name, result_received, expected[258:256], expected[259], result_warp, result_last));
+          for (int k = 0; k < 4; k++) begin
+            record = observed[64*k +: 64];
+            if (record !== NO_HIT_RECORD) hit_records++;
+            if (record === expected[64*k +: 64]) begin
+              first_mode_records++;
+              if (record !== NO_HIT_RECORD) first_mode_hits++;
+            end else if (record !== alternative[64*k +: 64]) begin
+              fail($sformatf("%s lane %0d: index %h distance %h is the record of neither culling mode",
+                             case_name, 4 * (result_received % 8) + k, record[63:32], record[31:0]));
+            end
+          end
+        end else if (observed !== expected) begin
           fail($sformatf("%s result beat %0d differs: expected warp %0d last %0b, got warp %0d last %0b",
                          case_name, result_received, expected[258:256], expected[259], result_warp, result_last));
           for (int k = 0; k < 4; k++) begin
@@ -2374,6 +2417,7 @@
     core_wait(1500);
     expect_read(ADDR_TEST_COUNT, 32'h0, RESP_OKAY, "TEST_COUNT with dispatch_enable low");
     expect_read(ADDR_HIT_COUNT, 32'h0, RESP_OKAY, "HIT_COUNT with dispatch_enable low");
+    expect_read(ADDR_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS with node results queued and dispatch_enable low");
     base_rays = -launches_before;
     last_progress = core_cycle;
     write_ctrl(1'b1, 1'b1, case_cull);
@@ -2381,6 +2425,582 @@
     wait_case_done();
   endtask
 
+  // Idle flag
+
+  // Fabric edges that bound the data of a STATUS read after a CTRL write completed at fabric edge W
+  // idle_state follows the write at core edge 3 or 4 after W and reaches the read path at fabric edge 2 or 3 after
+  // that, so data loaded up to edge 2 after the earliest change shows the old flag and from edge 4 after the
+  // latest change the new one.
+  function automatic longint flag_old_edge(input longint write_edge);
+    return fabric_after_core(core_after_fabric(write_edge, 3), 2);
+  endfunction
+
+  function automatic longint flag_new_edge(input longint write_edge);
+    return fabric_after_core(core_after_fabric(write_edge, 4), 4);
+  endfunction
+
+  // Read STATUS until bit 1 takes a value, with a time-out
+  task automatic wait_flag(input bit expected, input string label, output int reads);
+    logic [31:0] status;
+    logic [1:0] response;
+    status = {30'b0, !expected, 1'b0};
+    for (reads = 0; reads < FLAG_POLLS && status[1] !== expected; reads++) begin
+      axi_read(ADDR_STATUS, status, response);
+      if (response !== RESP_OKAY || status[31:2] !== 30'b0 || status[0] !== 1'b0)
+        fail($sformatf("%s: STATUS read %h with response %b", label, status, response));
+    end
+    if (status[1] !== expected) fail($sformatf("%s: STATUS[1] not %0d after %0d reads", label, expected, reads));
+  endtask
+
+  // Write CTRL and offer a STATUS read some fabric cycles after the write
+  // s_axi_bready stays high, so the write completes at the edge that raises s_axi_bvalid (W), and the read loads
+  // its data at the edge after the one that takes its address.
+  longint race_write_edge = 0;
+  longint race_data_edge = 0;
+
+  task automatic race_status(input logic [31:0] value, input int offset, output logic [31:0] status);
+    int steps;
+    axi_acquire();
+    clear_steps();
+    s_axi_awaddr = ADDR_CTRL;
+    s_axi_wdata = value;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    s_axi_araddr = ADDR_STATUS;
+    s_axi_rready = 1'b1;
+    for (steps = 0; steps < AXI_TIMEOUT && (step_write_answers == 0 || step_read_answers == 0); steps++) begin
+      if (steps == offset) s_axi_arvalid = 1'b1;
+      axi_step();
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    axi_release();
+    status = step_read_data[0];
+    race_write_edge = step_write_edge;
+    race_data_edge = axi_ar_edge + 1;
+    if (step_write_answers == 0 || step_read_answers == 0 || step_write_response !== RESP_OKAY
+        || step_read_response[0] !== RESP_OKAY)
+      fail($sformatf("CTRL write raced by a STATUS read %0d cycles later: not both answered with OKAY", offset));
+  endtask
+
+  // Race STATUS reads against a set or a clear of dispatch_enable with no test queued
+  // The reads move one fabric cycle later each time, from the write's own cycle until they load their data
+  // RACE_BEYOND edges past the window.
+  task automatic race_flag(input bit set, input string figure);
+    logic [31:0] status;
+    longint old_edge;
+    longint new_edge;
+    longint distance;
+    int reads;
+    int first_new;
+    bit early_seen;
+    bit late_seen;
+    string outcomes;
+    string change;
+
+    change = "clear";
+    if (set) change = "set";
+    first_new = -1;
+    early_seen = 1'b0;
+    late_seen = 1'b0;
+    outcomes = "";
+    for (int offset = 0; offset < RACE_OFFSETS && !late_seen; offset++) begin
+      // Bring the flag to its old value
+      // A poll may see the flag from before the last race's set until that set has reached the read path.
+      if (set) begin
+        if (offset > 0) wait_data_edge(flag_new_edge(race_write_edge));
+        expect_write(ADDR_CTRL, 32'h0000_0002, 4'hF, RESP_OKAY, "CTRL clear before a race");
+        wait_flag(1'b1, "flag before a race against a set", reads);
+      end else begin
+        expect_write(ADDR_CTRL, CTRL_RESET, 4'hF, RESP_OKAY, "CTRL set before a race");
+        wait_data_edge(flag_new_edge(reply_write_edge));
+        expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS before a race against a clear");
+      end
+
+      // Hold the read to the window of its write
+      race_status(set ? CTRL_RESET : 32'h0000_0002, offset, status);
+      old_edge = flag_old_edge(race_write_edge);
+      new_edge = flag_new_edge(race_write_edge);
+      distance = race_data_edge - race_write_edge;
+      outcomes = {outcomes, $sformatf(" %0d:%0d", distance, status[1])};
+      if (status[1] === !set) begin
+        if (first_new < 0 || distance < first_new) first_new = int'(distance);
+        if (race_data_edge <= old_edge)
+          fail($sformatf("STATUS loaded at fabric edge %0d after the %s at edge %0d showed the new flag, which may show from edge %0d",
+                         race_data_edge, change, race_write_edge, old_edge + 1));
+      end else if (race_data_edge >= new_edge) begin
+        fail($sformatf("STATUS loaded at fabric edge %0d after the %s at edge %0d returned the old flag, which may show until edge %0d",
+                       race_data_edge, change, race_write_edge, new_edge - 1));
+      end
+      if (race_data_edge <= old_edge) early_seen = 1'b1;
+      if (race_data_edge >= new_edge + RACE_BEYOND) late_seen = 1'b1;
+    end
+    note($sformatf("reads raced against the %s (fabric edges from W:STATUS[1]):%s", change, outcomes));
+    if (!early_seen || !late_seen)
+      fail($sformatf("reads raced against the %s did not reach both sides of the window", change));
+    if (first_new < 0) fail($sformatf("no read raced against the %s returned the new flag", change));
+    else $display("FIGURE %s %0d", figure, first_new);
+  endtask
+
+  // One warp of single tests with a stop of dispatch
+  // With gap below zero the clear is offered at the first falling edge SWEEP_LAST + 2 core cycles ahead, and the
+  // node results are released so that the first one comes offset core cycles before the clear. Otherwise the
+  // node results queue with dispatch stopped, and a set is followed gap fabric cycles after its response by a
+  // clear with a STATUS read offered beside it.
+  int stale_reads = 0;
+
+  task automatic idle_point(input int offset, input int gap, output int finished);
+    logic [31:0] tests_idle;
+    logic [31:0] hits_idle;
+    logic [31:0] tests_later;
+    logic [31:0] hits_later;
+    logic [31:0] tests;
+    logic [31:0] hits;
+    logic [31:0] nodes;
+    logic [31:0] rays;
+    logic [31:0] status;
+    longint offer_ps;
+    longint set_edge;
+    int reads;
+    int waited;
+
+    // Load the warp and its triangles in the first culling mode
+    @(negedge core_clk);
+    expect_write(ADDR_CTRL, gap < 0 ? 32'h0000_0013 : 32'h0000_0012, 4'hF, RESP_OKAY, "CTRL for the first culling mode");
+    read_baseline();
+    @(negedge core_clk);
+    arm_producers(1'b0);
+    first_mode_records = 0;
+    first_mode_hits = 0;
+    hit_records = 0;
+    either_mode = 1'b1;
+    node_start_cycle = gap < 0 ? NEVER : 0;
+    launch_enable = 1'b1;
+    tri_enable = 1'b1;
+    node_enable = 1'b1;
+    while (launch_next < launch_count || tri_next < tri_count) begin
+      @(negedge core_clk);
+      if (core_cycle - last_progress > 2000) begin
+        fail("idle sweep: launches or triangles not taken");
+        finish_run();
+      end
+    end
+    core_wait(16);
+
+    if (gap < 0) begin
+      // Release the node results and clear dispatch_enable at a fixed distance
+      axi_acquire();
+      offer_ps = core_edge_time(core_edge + SWEEP_LAST + 2);
+      offer_ps = fabric_edge_time(fabric_edge_from(offer_ps - fabric_half_ps, 1)) + fabric_half_ps;
+      node_start_cycle = core_edge_from(offer_ps, 0) - longint'(offset);
+      while (fabric_fall_ps < offer_ps) @(negedge s_axi_aclk);
+      clear_steps();
+      s_axi_awaddr = ADDR_CTRL;
+      s_axi_wdata = 32'h0000_0012;
+      s_axi_wstrb = 4'hF;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+      s_axi_bready = 1'b1;
+      for (waited = 0; waited < AXI_TIMEOUT && step_write_answers == 0; waited++) axi_step();
+      s_axi_awvalid = 1'b0;
+      s_axi_wvalid = 1'b0;
+      s_axi_bready = 1'b0;
+      axi_release();
+      if (step_write_answers == 0 || step_write_response !== RESP_OKAY) fail("idle sweep: clear of dispatch_enable not answered");
+    end else begin
+      // Queued node results do not count, then a short set
+      core_wait(100);
+      expect_read(ADDR_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS with node results queued");
+      expect_write(ADDR_CTRL, 32'h0000_0013, 4'hF, RESP_OKAY, "CTRL set before a clear");
+      set_edge = reply_write_edge;
+      fabric_wait(gap);
+      race_status(32'h0000_0012, 0, status);
+      if (status[1] === 1'b1) stale_reads++;
+
+      // The first poll must load its data once the set has reached the read path, which the register block's
+      // spacing of the write responses ensures unless the core clock is slow against the fabric clock.
+      wait_data_edge(flag_new_edge(set_edge));
+    end
+
+    // Poll from the clear's response, then change the culling mode while idle
+    wait_flag(1'b1, "idle sweep", reads);
+    expect_write(ADDR_CTRL, 32'h0000_0022, 4'hF, RESP_OKAY, "CTRL for the second culling mode");
+    read_counter(ADDR_TEST_COUNT, tests_idle);
+    read_counter(ADDR_HIT_COUNT, hits_idle);
+    core_wait(IDLE_WAIT);
+    read_counter(ADDR_TEST_COUNT, tests_later);
+    read_counter(ADDR_HIT_COUNT, hits_later);
+    expect_read(ADDR_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS while dispatch stays stopped");
+    if (tests_later != tests_idle || hits_later != hits_idle)
+      fail($sformatf("idle sweep at %0d: TEST_COUNT moved from %0d to %0d and HIT_COUNT from %0d to %0d after STATUS[1] read 1",
+                     offset, tests_idle - base_tests, tests_later - base_tests, hits_idle - base_hits, hits_later - base_hits));
+    finished = int'(tests_idle - base_tests);
+
+    // Finish the warp in the second mode
+    expect_write(ADDR_CTRL, 32'h0000_0023, 4'hF, RESP_OKAY, "CTRL dispatch in the second culling mode");
+    wait_data_edge(flag_new_edge(reply_write_edge));
+    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS with dispatch enabled again");
+    while (result_received < result_count || node_next < node_count) begin
+      @(negedge core_clk);
+      if (core_cycle - last_progress > longint'(STALL_CYCLES)) begin
+        fail($sformatf("idle sweep: %0d/%0d node results, %0d/%0d result beats", node_next, node_count,
+                       result_received, result_count));
+        finish_run();
+      end
+    end
+    stop_producers();
+    ring_position = (ring_position + case_triangles) & 63;
+    core_wait(200);
+    consumer_enable = 1'b0;
+    either_mode = 1'b0;
+    if (tri_credits != TRI_CREDITS || node_credits != NODE_CREDITS)
+      fail($sformatf("idle sweep: %0d triangle and %0d node credits after the warp", tri_credits, node_credits));
+
+    // Each record shows the mode its test ran in, and the counters agree
+    read_counter(ADDR_TEST_COUNT, tests);
+    read_counter(ADDR_HIT_COUNT, hits);
+    read_counter(ADDR_NODE_COUNT, nodes);
+    read_counter(ADDR_RAY_COUNT, rays);
+    if (tests - base_tests != 32'(case_tests) || nodes - base_nodes != 32'(case_nodes)
+        || rays - base_rays != 32'(case_launches))
+      fail($sformatf("idle sweep: %0d tests, %0d node results and %0d launches counted", tests - base_tests,
+                     nodes - base_nodes, rays - base_rays));
+    if (first_mode_records != finished || first_mode_hits != int'(hits_idle - base_hits))
+      fail($sformatf("idle sweep at %0d: %0d records (%0d hits) from the first mode, the counters gave %0d tests (%0d hits) before the stop",
+                     offset, first_mode_records, first_mode_hits, finished, hits_idle - base_hits));
+    if (hits - base_hits != 32'(hit_records))
+      fail($sformatf("idle sweep: HIT_COUNT rose by %0d, the records hold %0d hits", hits - base_hits, hit_records));
+  endtask
+
+  // Delays from the release of a single test's node result to the rise of idle_state that the reads allow
+  // One bit per core cycle of delay, for the miss (kind 0) and the hit (kind 1). rise_window lets the synchronizer
+  // follow at fabric edge 2 or 3 after the rise, as the interface gives it for any pair of clocks. rise_exact takes
+  // edge 2 unless edge 1 coincides with the rise, as a simulation without delays does, so that the reads of
+  // enough phases leave it one delay.
+  bit [RISE_RANGE-1:0] rise_window [2];
+  bit [RISE_RANGE-1:0] rise_exact [2];
+
+  function automatic void rise_read(input int kind, input longint start, input longint data_edge, input logic flag);
+    longint change;
+    longint first;
+    bit coincide;
+    for (int delay = 0; delay < RISE_RANGE; delay++) begin
+      change = core_edge_time(start + delay);
+      first = fabric_edge_from(change, 1);
+      coincide = fabric_edge_time(first) == change;
+      if (flag === 1'b1 && first + 1 >= data_edge) begin
+        rise_window[kind][delay] = 1'b0;
+        rise_exact[kind][delay] = 1'b0;
+      end
+      if (flag !== 1'b1 && first + 2 < data_edge) rise_window[kind][delay] = 1'b0;
+      if (flag !== 1'b1 && (coincide ? first + 2 : first + 1) < data_edge) rise_exact[kind][delay] = 1'b0;
+    end
+  endfunction
+
+  function automatic int lowest_delay(input bit [RISE_RANGE-1:0] delays);
+    for (int delay = 0; delay < RISE_RANGE; delay++) if (delays[delay]) return delay;
+    return -1;
+  endfunction
+
+  function automatic int highest_delay(input bit [RISE_RANGE-1:0] delays);
+    for (int delay = RISE_RANGE - 1; delay >= 0; delay--) if (delays[delay]) return delay;
+    return -1;
+  endfunction
+
+  // Data edge of a read that splits the delays still open after a start, or -1 where this start allows none
+  // A read loaded at fabric edge 2 after a rise shows 1 for that delay and every shorter one, and 0 for a longer
+  // delay whose rise meets a later fabric edge.
+  function automatic longint split_edge(input int kind, input longint start);
+    longint top;
+    longint first;
+    int highest;
+    highest = highest_delay(rise_exact[kind]);
+    if ($countones(rise_exact[kind]) < 2) return -1;
+    top = fabric_edge_from(core_edge_time(start + highest), 1);
+    for (int delay = 0; delay < highest; delay++) begin
+      first = fabric_edge_from(core_edge_time(start + delay), 1);
+      if (rise_exact[kind][delay] && first < top) return first + 2;
+    end
+    return -1;
+  endfunction
+
+  // Poll STATUS[1] after a single test whose dispatch is stopped while it runs
+  // The node result is released at a fixed core cycle of the lane frame, and the clear is offered at the first
+  // falling edge CLEAR_CORE_CYCLES core cycles later, while the test is in flight. Back-to-back reads load their
+  // data every third fabric edge, so the polls start when one of them lands on an edge that splits the delays
+  // still open, or else poll_delay fabric cycles after the clear's response.
+  task automatic flag_rise(input string name, input int kind, input int poll_delay);
+    logic [31:0] status;
+    logic [1:0] response;
+    logic [31:0] tests;
+    logic [31:0] hits;
+    longint start;
+    longint target;
+    int ones;
+    int waited;
+
+    @(negedge core_clk);
+    load_case(name);
+    expect_write(ADDR_CTRL, {26'b0, 2'(case_cull), 4'b0011}, 4'hF, RESP_OKAY, "CTRL before one test");
+    read_baseline();
+    @(negedge core_clk);
+    arm_producers(1'b0);
+    node_start_cycle = NEVER;
+    launch_enable = 1'b1;
+    tri_enable = 1'b1;
+    node_enable = 1'b1;
+    while (launch_next < launch_count || tri_next < tri_count) begin
+      @(negedge core_clk);
+      if (core_cycle - last_progress > 2000) begin
+        fail("one test: launches or triangles not taken");
+        finish_run();
+      end
+    end
+    core_wait(16);
+
+    // Send the node result and stop dispatch while its test runs
+    // Waiting whole lane frames moves the start against the fabric clock, unless the periods are in step.
+    while ((core_cycle - release_cycle) % 10 != 0) @(negedge core_clk);
+    for (int frames = 0; frames < SPLIT_FRAMES && split_edge(kind, core_cycle + 2) < 0; frames++) core_wait(10);
+    start = core_cycle + 2;
+    node_start_cycle = start;
+    axi_acquire();
+    while (fabric_fall_ps < core_edge_time(start + CLEAR_CORE_CYCLES)) @(negedge s_axi_aclk);
+    clear_steps();
+    s_axi_awaddr = ADDR_CTRL;
+    s_axi_wdata = {26'b0, 2'(case_cull), 4'b0010};
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    for (waited = 0; waited < AXI_TIMEOUT && step_write_answers == 0; waited++) axi_step();
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    target = split_edge(kind, start);
+    if (target < 0) repeat (poll_delay) axi_step();
+    else while ((target - fabric_edge - 2) % 3 != 0) axi_step();
+    axi_release();
+
+    // Poll until three reads show 1, which must not fall back
+    ones = 0;
+    for (int i = 0; i < FLAG_POLLS && ones < 3; i++) begin
+      axi_read(ADDR_STATUS, status, response);
+      rise_read(kind, start, reply_address_edge + 1, status[1]);
+      if (status[1] === 1'b1) ones++;
+      else if (ones > 0) fail($sformatf("%s: STATUS[1] fell back to 0 with dispatch stopped", name));
+    end
+    if (ones == 0) fail($sformatf("%s: STATUS[1] never read 1 after its test", name));
+
+    // Finish the warp and check the record and the counters
+    expect_write(ADDR_CTRL, {26'b0, 2'(case_cull), 4'b0011}, 4'hF, RESP_OKAY, "CTRL after one test");
+    while (result_received < result_count) begin
+      @(negedge core_clk);
+      if (core_cycle - last_progress > longint'(STALL_CYCLES)) begin
+        fail($sformatf("%s: %0d/%0d result beats", name, result_received, result_count));
+        finish_run();
+      end
+    end
+    stop_producers();
+    ring_position = (ring_position + case_triangles) & 63;
+    core_wait(100);
+    consumer_enable = 1'b0;
+    read_counter(ADDR_TEST_COUNT, tests);
+    read_counter(ADDR_HIT_COUNT, hits);
+    if (tests - base_tests != 32'(case_tests) || hits - base_hits != 32'(case_hits))
+      fail($sformatf("%s: %0d tests and %0d hits counted", name, tests - base_tests, hits - base_hits));
+  endtask
+
+  // Whether a rising edge of one clock can coincide with one of the other at these periods and phase
+  function automatic bit edges_can_meet();
+    longint divisor;
+    longint other;
+    longint rest;
+    divisor = 2 * core_half_ps;
+    other = 2 * fabric_half_ps;
+    while (other != 0) begin
+      rest = divisor % other;
+      divisor = other;
+      other = rest;
+    end
+    return (fabric_phase_ps + core_half_ps - fabric_half_ps) % divisor == 0;
+  endfunction
+
+  // A hit stays in flight through the reciprocal and the hit update, after it has left its lane
+  // Each round starts with a core reset one cycle longer than the round before, released at a fixed point of the
+  // fabric clock, so the lane frame meets the fabric clock at a new phase. Rounds go on until the reads leave one
+  // delay for the miss and one for the hit. Where edges of the two clocks coincide, a rise on such an edge may
+  // show at either of two fabric edges, and the reads may leave more than one delay.
+  task automatic hit_extra_time();
+    string names [2];
+    int reset_count;
+    int rounds;
+    int extra_low;
+    int extra_high;
+    int window_low;
+    int window_high;
+
+    names = '{"idle_one_cull2", "idle_one_cull1"};
+    rise_window = '{default: '1};
+    rise_exact = '{default: '1};
+    reset_count = resets_done;
+    rounds = 0;
+    while (rounds < HIT_ROUNDS && ($countones(rise_exact[0]) != 1 || $countones(rise_exact[1]) != 1)) begin
+      @(negedge s_axi_aclk);
+      @(negedge core_clk);
+      request_core_reset(1'b0, 0, core_reset_cycles + rounds);
+      reset_count++;
+      wait_core_reset_done(reset_count);
+      check_credit_grant();
+      ring_position = 0;
+      foreach (names[kind]) for (int poll_delay = 0; poll_delay < 3; poll_delay++) flag_rise(names[kind], kind, poll_delay);
+      rounds++;
+      note($sformatf("round %0d: a miss leaves delays %0d to %0d, a hit %0d to %0d", rounds,
+                     lowest_delay(rise_exact[0]), highest_delay(rise_exact[0]),
+                     lowest_delay(rise_exact[1]), highest_delay(rise_exact[1])));
+    end
+
+    // Hold the difference to the windows, then to what the reads leave
+    if (rise_window[0] == '0 || rise_window[1] == '0 || rise_exact[0] == '0 || rise_exact[1] == '0) begin
+      fail("the STATUS[1] reads after a single test fit no rise of idle_state");
+      return;
+    end
+    window_low = lowest_delay(rise_window[1]) - highest_delay(rise_window[0]);
+    window_high = highest_delay(rise_window[1]) - lowest_delay(rise_window[0]);
+    extra_low = lowest_delay(rise_exact[1]) - highest_delay(rise_exact[0]);
+    extra_high = highest_delay(rise_exact[1]) - lowest_delay(rise_exact[0]);
+    note($sformatf("idle_state rose %0d to %0d core cycles after a miss's node result and %0d to %0d after a hit's",
+                   lowest_delay(rise_exact[0]), highest_delay(rise_exact[0]), lowest_delay(rise_exact[1]),
+                   highest_delay(rise_exact[1])));
+    if (HIT_EXTRA_CYCLES < window_low || HIT_EXTRA_CYCLES > window_high)
+      fail($sformatf("the windows put the rise after a hit %0d to %0d core cycles after the rise after a miss, expected %0d",
+                     window_low, window_high, HIT_EXTRA_CYCLES));
+    else if (extra_low == extra_high)
+      $display("FIGURE flag_hit_extra_cycles %0d", extra_low);
+    else if (!edges_can_meet())
+      fail($sformatf("after %0d rounds the reads leave %0d to %0d core cycles between the rises, and no edges coincide",
+                     rounds, extra_low, extra_high));
+    else
+      note($sformatf("edges of the two clocks coincide, and the reads leave %0d to %0d core cycles between the rises",
+                     extra_low, extra_high));
+    if ((HIT_EXTRA_CYCLES < extra_low || HIT_EXTRA_CYCLES > extra_high) && extra_low == extra_high)
+      fail($sformatf("STATUS[1] rose %0d core cycles later after a hit than after a miss, expected %0d", extra_low,
+                     HIT_EXTRA_CYCLES));
+    else if (HIT_EXTRA_CYCLES < extra_low || HIT_EXTRA_CYCLES > extra_high)
+      fail($sformatf("STATUS[1] rose %0d to %0d core cycles later after a hit than after a miss, expected %0d",
+                     extra_low, extra_high, HIT_EXTRA_CYCLES));
+  endtask
+
+  // Flag across a core reset, a fabric reset and both, each from a stopped and idle block
+  task automatic idle_resets();
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0] response;
+    longint long_reset;
+    int reads;
+    int reset_count;
+
+    // Core reset alone keeps CTRL
+    reset_count = resets_done;
+    expect_write(ADDR_CTRL, 32'h0000_0002, 4'hF, RESP_OKAY, "CTRL stop before the core reset");
+    wait_flag(1'b1, "flag before the core reset", reads);
+    request_core_reset(1'b0, 0, core_reset_cycles);
+    while (core_pin) @(negedge core_clk);
+    status = '0;
+    for (int i = 0; i < 8 && status[0] !== 1'b1; i++) axi_read(ADDR_STATUS, status, response);
+    if (status !== 32'h0000_0003) fail($sformatf("STATUS during a core reset with dispatch stopped read %h", status));
+    reset_count++;
+    wait_core_reset_done(reset_count);
+    check_credit_grant();
+    expect_read(ADDR_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS after a core reset with dispatch stopped");
+    expect_read(ADDR_CTRL, 32'h0000_0002, RESP_OKAY, "CTRL after a core reset");
+
+    // Fabric reset alone restores dispatch_enable
+    fabric_reset_then_read(ADDR_STATUS, data);
+    if (data !== 32'h0) fail($sformatf("first STATUS after a fabric reset with dispatch stopped read %h", data));
+    expect_read(ADDR_CTRL, CTRL_RESET, RESP_OKAY, "CTRL after a fabric reset");
+
+    // Both together, the fabric released first
+    // The core reset lasts at least as long as the fabric reset and the read after it.
+    long_reset = core_edge_from(fabric_edge_time(fabric_edge + fabric_reset_cycles + 8), 0) - core_edge;
+    if (long_reset < core_reset_cycles) long_reset = core_reset_cycles;
+    expect_write(ADDR_CTRL, 32'h0000_0002, 4'hF, RESP_OKAY, "CTRL stop before both resets");
+    wait_flag(1'b1, "flag before both resets", reads);
+    request_core_reset(1'b0, 0, int'(long_reset));
+    @(negedge core_rst_n);
+    @(negedge s_axi_aclk);
+    drive_fabric_reset(1'b0);
+    fabric_wait(fabric_reset_cycles);
+    drive_fabric_reset(1'b1);
+    axi_read(ADDR_STATUS, status, response);
+    if (status !== 32'h0000_0001)
+      fail($sformatf("first STATUS after the fabric reset, the core still in reset, read %h", status));
+    reset_count++;
+    wait_core_reset_done(reset_count);
+    check_credit_grant();
+    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after both resets");
+    expect_read(ADDR_CTRL, CTRL_RESET, RESP_OKAY, "CTRL after both resets");
+    ring_position = 0;
+  endtask
+
+  task automatic run_idle();
+    string outcomes;
+    int finished;
+    int previous_finished;
+    int steps_seen;
+
+    power_up();
+    other_tri_percent = 20;
+    other_node_percent = 20;
+    wait_core_state();
+    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after power-up");
+
+    // Keep the second mode's records beside the first mode's case
+    load_case("idle_cull2");
+    for (int i = 0; i < 8; i++) result_alt_mem[i] = result_mem[i];
+    load_case("idle_cull1");
+
+    // Reads raced against the set and the clear (DR-33)
+    note("STATUS reads raced against writes of dispatch_enable");
+    race_flag(1'b1, "status_set_edge");
+    race_flag(1'b0, "status_clear_edge");
+    outcomes = "";
+    for (int gap = 0; gap < 3; gap++) begin
+      idle_point(0, gap, finished);
+      outcomes = {outcomes, $sformatf(" %0d", finished)};
+    end
+    note($sformatf("a set followed by a clear 0 to 2 cycles after its response let%s tests finish", outcomes));
+    note($sformatf("a STATUS read offered with such a clear returned a stale 1 in %0d of 3 tries", stale_reads));
+
+    // Clear swept across the first issues of a warp (DR-32)
+    note("clear of dispatch_enable swept across test issues");
+    outcomes = "";
+    previous_finished = -1;
+    steps_seen = 0;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      idle_point(offset, -1, finished);
+      if (previous_finished >= 0 && finished != previous_finished) steps_seen++;
+      previous_finished = finished;
+      outcomes = {outcomes, $sformatf(" %0d", finished)};
+    end
+    note($sformatf("tests finished before the stop, clear %0d to %0d core cycles after the first node result:%s",
+                   SWEEP_FIRST, SWEEP_LAST, outcomes));
+    if (steps_seen < 3) fail("the sweep did not straddle enough issues");
+
+    // Resets, the flag's wait for a hit record, and one more warp
+    note("STATUS[1] across the resets");
+    idle_resets();
+    note("STATUS[1] after a single hit and a single miss");
+    hit_extra_time();
+    load_case("idle_cull1");
+    idle_point(SWEEP_LAST, -1, finished);
+  endtask
+
   // Run selection
   longint limit_ns = 0;
 
@@ -2416,6 +3036,7 @@
       "both_resets": run_both_resets();
       "reset_phase": run_reset_phase();
       "axi": run_axi();
+      "idle": run_idle();
       "fp": run_fp();
       "review": run_review();
       "random": run_random();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -54,13 +54,18 @@
    * - ``axi``
      - Every register, unmapped addresses, partial strobes, reads and writes
        together, response back-pressure, ``count_enable`` changed and
-       ``RAY_COUNT`` read while launches stream
+       ``RAY_COUNT`` read while launches stream, ``STATUS[1]`` with node
+       results queued and ``dispatch_enable`` low
    * - ``fp``
      - FP32 edge cases in culling modes 0, 1 and 2
    * - ``review``
      - The review cases DR-2, DR-7, DR-9, DR-10 and DR-13
    * - ``random``
      - A random mix with random gaps and back-pressure
+   * - ``idle``
+     - ``STATUS[1]``: reads raced against a set and a clear, a clear swept
+       across test issues, a hit timed against a miss, and each reset (DR-32,
+       DR-33)
 
 The two figures are core cycles per test between two reads of
 ``TEST_COUNT``. At other clocks the reads land on other core cycles, so
@@ -166,12 +171,133 @@
        that fall at other points of the polls until reads have landed on
        each bound
      - Core reset state (``STATUS[0]``) to the fabric
+   * - ``STATUS[1]`` shows the old flag up to fabric edge 2 after core edge
+       3 from W, and the new flag from fabric edge 4 after core edge 4
+     - ``race_flag`` in ``idle``, with reads raced against a set and a clear
+     - Idle flag (``STATUS[1]``)
+   * - ``idle_state`` rises 10 core edges later after a single hit than
+       after a single miss
+     - ``hit_extra_time`` in ``idle``
+     - Idle flag (``STATUS[1]``), and the text below the table
 
 A window bounds the design at both ends only where something happens at its
 bounds, so the launch checks fail unless a launch is taken at core edges 0, 1
 and 2 after W, and ``reset_phase`` fails unless some read loads its data on
 each of the four bounds of the ``STATUS[0]`` windows.
 
+Idle flag
+---------
+
+``STATUS[1]`` reads 1 once the core has dispatch stopped and no test is in
+flight. The ``idle`` run checks it from the ports in the four parts below. Its
+case folders are written by ``tests/cases/gen_idle_cases.py``, not by
+``model/gen_cases.py``. In ``idle_cull1`` and ``idle_cull2`` every ray of one
+warp has a node result of its own with one triangle, which hits in culling
+mode 1 or in mode 2 but never in both, so each record shows the mode in which
+its test ran. ``idle_one_cull1`` and ``idle_one_cull2`` hold one test that
+hits in mode 1 and is culled in mode 2. Both folders of a pair carry the same
+streams.
+
+Races
+~~~~~
+
+With nothing queued, a ``STATUS`` read is offered in the same fabric cycle as
+a write that sets or clears ``dispatch_enable``, and then one cycle later each
+time, until the reads load their data three edges past the window. W is the
+fabric edge that raises ``s_axi_bvalid`` for the write. A read loaded at
+fabric edge 2 after core edge 3 from W, or earlier, must return the flag from
+before the write, and a read loaded at fabric edge 4 after core edge 4 from W,
+or later, must return the new flag. The run prints the first data edge that
+showed the new flag, in fabric edges counted from W, as ``FIGURE
+status_set_edge`` and ``FIGURE status_clear_edge``. Both are 4 at the default
+clocks, and 3 or 4 with the core period from 0.85 to 1.05 ns and the fabric
+period from 1.9 to 2.1 ns, because the core edges after W move against the
+fabric edges. The ``idle`` run of ``design.json``, at 0.909 ns against 2.1 ns,
+prints 4 for both.
+
+Three warps of ``idle_cull1`` then queue their node results with dispatch
+stopped, where ``STATUS`` must read 0x2, and receive a set followed by a clear
+0, 1 and 2 fabric cycles after the set's response. A read offered together
+with the clear may return the stale 1 from before the set, and the run counts
+how often it did. The poll after the clear's response starts once the set
+has surely reached the read path, which the register block's spacing of write
+responses ensures unless the core clock is slow against the fabric clock
+(*Kunene-RTI interface*, section Polling after a write to ``CTRL``). The poll
+is held to the checks of the sweep below.
+
+Sweep
+~~~~~
+
+Each of 40 sweep points runs the warp of ``idle_cull1`` in mode 1 and clears
+``dispatch_enable`` 4 to 43 core cycles after its first node result, one
+cycle later at each point, so that the clear falls before, in and after the
+cycles of the first six issues. The clear is offered at the first falling
+edge at least 45 core cycles ahead, and the node results are timed back from
+it. The bench polls ``STATUS`` from the clear's response until bit 1 reads 1,
+writes mode 2, reads ``TEST_COUNT`` and ``HIT_COUNT``, waits 200 core
+cycles, longer than any test takes, and reads them again. Neither count may
+move, and ``STATUS`` must still read 0x2. Once ``dispatch_enable`` is set
+again, ``STATUS`` must read 0, and the rest of the warp runs in mode 2.
+
+Every record must equal the model's record of one of the two modes bit for
+bit. The records from mode 1 must number exactly the tests counted before the
+stop, their hits must equal the hits counted then, and ``HIT_COUNT`` must
+rise by the number of records that hold a hit. A test that sat in an operand
+buffer or a lane when the flag read 1 therefore either moves a counter after
+the flag or runs in mode 2 although it was counted before the stop. The run
+prints the number of tests finished before the stop at each point and fails
+unless that number changes at least three times across the sweep.
+
+The sweep cannot see a hit that has already left its lane when the flag
+reads 1. Such a test has decided its hit and has been counted, and the drain
+of its warp waits for its record, so no port shows when the record is
+written. The hit timing below covers it.
+
+Resets
+~~~~~~
+
+With dispatch stopped and ``STATUS`` at 0x2, a core reset alone must read 0x3
+while it lasts and 0x2 after it, with ``CTRL`` unchanged. A fabric reset alone
+returns ``CTRL`` to 0x00000003, so the first read after it must return 0. With
+both resets together and the fabric released first, ``STATUS`` must read 0x1
+while the core is still in reset and 0 once both have ended. The core reset
+then lasts at least 16 fabric cycles, so that it outlasts the fabric reset
+and the read after it at any ratio of the periods.
+
+Hit timing
+~~~~~~~~~~
+
+After a core reset the bench sends the node result of ``idle_one_cull2``, a
+miss, three times, and then that of ``idle_one_cull1``, a hit, three times,
+each at a fixed cycle of the lane frame, and clears ``dispatch_enable`` while
+the test runs. It polls ``STATUS`` until bit 1 has read 1 three times, and
+the bit must not fall back. Each read bounds the delay from the node result
+to the rise of ``idle_state``. A read loaded at fabric edge D that returns 0
+rules out every delay whose synchronizer would have followed before D, and
+one that returns 1 rules out every delay whose synchronizer could not have
+followed by then.
+
+The bench keeps two sets of possible delays for the miss and for the hit. In
+the first the synchronizer follows at fabric edge 2 or 3, as the interface
+gives it for any clocks. In the second it follows at edge 2 unless edge 1
+coincides with the rise, which is what a simulation without delays does.
+Back-to-back reads load their data every third fabric edge, so the polls
+start when one of them lands on an edge that splits the second set. Each
+round of six tests begins with a core reset one cycle longer than the last,
+which moves the lane frame against the fabric clock, and rounds go on until
+the second set holds one delay for the miss and one for the hit, at most
+eight rounds. Two rounds are enough at the default clocks.
+
+The hit must take 10 core cycles longer, the cycles that it spends in the
+reciprocal and the hit update after its lane. 10 must lie between the least
+and the greatest difference that the first sets allow. The second sets then
+leave one difference, which must be 10 and which the run prints as ``FIGURE
+flag_hit_extra_cycles``. Where edges of the two clocks can coincide, a rise on
+such an edge may show at either of two fabric edges, and the reads may leave
+more than one difference. The run then checks that 10 lies among them and
+prints no figure. Where no edges can coincide, more than one difference after
+the last round fails the run. A last sweep point then runs a warp.
+
 Clock gating bench
 ------------------
 
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+core_ns=0.95 +fabric_ns=2.1 +fabric_phase_ns=0.25 +test=axi",
       "+core_ns=1.05 +fabric_ns=1.9 +fabric_phase_ns=0.6 +test=fp",
       "+core_ns=0.909 +fabric_phase_ns=0.0 +test=review",
-      "+core_ns=0.85 +fabric_ns=1.9 +fabric_phase_ns=1.4 +test=random +seed=3"
+      "+core_ns=0.85 +fabric_ns=1.9 +fabric_phase_ns=1.4 +test=random +seed=3",
+      "+core_ns=0.909 +fabric_ns=2.1 +fabric_phase_ns=0.4 +test=idle"
     ]
   },
   "spec": "doc/spec.rst",
