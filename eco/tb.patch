--- a/tb/kunene_rti_tb.sv
+++ b/tb/kunene_rti_tb.sv
@@ -22,6 +22,19 @@
   localparam real FABRIC_PERIOD_NS = 2.0;
   localparam real FABRIC_PHASE_NS = 0.3183;
 
+  // Idle flag timing
+  // Fabric edges count from edge 0, which raises s_axi_bvalid for a CTRL write. STATUS data loaded at edge
+  // FLAG_OLD_EDGE or earlier still shows the flag from before the write, and from FLAG_NEW_EDGE on the new one.
+  localparam int FLAG_OLD_EDGE = 2;
+  localparam int FLAG_NEW_EDGE = 4;
+  localparam int FLAG_POLLS = 100;
+  localparam int RACE_BEYOND = 3;
+  localparam int HIT_EXTRA_CYCLES = 10;
+  localparam int IDLE_WAIT = 200;
+  localparam int CLEAR_STEP = 20;
+  localparam int SWEEP_FIRST = 4;
+  localparam int SWEEP_LAST = 43;
+
   // Register map
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -30,8 +43,9 @@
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
@@ -283,6 +297,7 @@
   int row_delay = 0;
   int slot_offset = 0;
   int ring_position = 0;
+  longint node_start_cycle = 0;
 
   // Core-side producer state
   longint core_cycle = 0;
@@ -320,6 +335,7 @@
   bit core_pin = 1'b0;
   longint save_start = 0;
   longint pin_low_cycle = -1000;
+  longint release_cycle = 0;
   int tri_credits_saved = 0;
   int node_credits_saved = 0;
   int filler_slots = 0;
@@ -374,6 +390,7 @@
       reset_countdown--;
       if (reset_countdown <= 0) begin
         core_pin = 1'b1;
+        release_cycle = core_cycle;
         releasing = 1'b1;
         core_released_once = 1'b1;
         reset_state = RESET_IDLE;
@@ -473,7 +490,8 @@
         end
       end
     end
-    if (!node_own && node_enable && core_pin && !hold_nodes && node_next < node_count && node_credits > 0) begin
+    if (!node_own && node_enable && core_pin && !hold_nodes && node_next < node_count && node_credits > 0
+        && core_cycle >= node_start_cycle) begin
       node_beat = node_mem[node_next];
       warp = node_beat[8:6];
       if (launch_accepted[warp] >= 32 * (eow_sent[warp] + 1) && !driver_chance(node_gap_percent)) begin
@@ -538,9 +556,18 @@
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
@@ -551,7 +578,23 @@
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
@@ -593,6 +636,7 @@
   // them earlier.
   int core_edges = 0;
   int fabric_edges = 0;
+  longint fabric_cycle = 0;
 
   always @(posedge core_clk) begin
     core_sync1 <= core_rst_n;
@@ -604,6 +648,7 @@
     fabric_sync1 <= s_axi_aresetn;
     fabric_sync2 <= fabric_sync1;
     if (fabric_edges < 3) fabric_edges <= fabric_edges + 1;
+    fabric_cycle <= fabric_cycle + 1;
   end
 
   // Core port checks
@@ -806,6 +851,7 @@
   // read the design's outputs after that edge in Verilator, and its drives would race the design.
   bit axi_lock = 1'b0;
   longint axi_ar_cycle = 0;
+  longint axi_ar_edge = 0;
   int step_address_writes = 0;
   int step_data_writes = 0;
   int step_read_requests = 0;
@@ -856,7 +902,10 @@
     read_taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
     write_answered = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
     read_answered = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
-    if (read_taken) axi_ar_cycle = core_cycle;
+    if (read_taken) begin
+      axi_ar_cycle = core_cycle;
+      axi_ar_edge = fabric_cycle + 1;
+    end
     if (write_answered) step_write_response = s_axi_bresp;
     if (read_answered) begin
       step_read_data[step_read_answers % 4] = s_axi_rdata;
@@ -1836,6 +1885,7 @@
     core_wait(1500);
     expect_read(ADDR_TEST_COUNT, 32'h0, RESP_OKAY, "TEST_COUNT with dispatch_enable low");
     expect_read(ADDR_HIT_COUNT, 32'h0, RESP_OKAY, "HIT_COUNT with dispatch_enable low");
+    expect_read(ADDR_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS with node results queued and dispatch_enable low");
     base_rays = -launches_before;
     last_progress = core_cycle;
     write_ctrl(1'b1, 1'b1, case_cull);
@@ -1843,6 +1893,451 @@
     wait_case_done();
   endtask
 
+  // Idle flag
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
+  // The edge that raises s_axi_bvalid is the one before the response is taken, because s_axi_bready stays
+  // high, and a read loads its data at the edge after its address is taken.
+  int race_data_edge = 0;
+
+  task automatic race_status(input logic [31:0] value, input int offset, output logic [31:0] status);
+    int steps;
+    int response_step;
+    int read_step;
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
+    response_step = -1;
+    read_step = -1;
+    for (steps = 0; steps < AXI_TIMEOUT && (step_write_answers == 0 || step_read_answers == 0); steps++) begin
+      if (steps == offset) s_axi_arvalid = 1'b1;
+      axi_step();
+      if (response_step < 0 && step_write_answers > 0) response_step = steps;
+      if (read_step < 0 && step_read_requests > 0) read_step = steps;
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    axi_release();
+    status = step_read_data[0];
+    race_data_edge = read_step - response_step + 2;
+    if (step_write_answers == 0 || step_read_answers == 0 || step_write_response !== RESP_OKAY
+        || step_read_response[0] !== RESP_OKAY)
+      fail($sformatf("CTRL write raced by a STATUS read %0d cycles later: not both answered with OKAY", offset));
+  endtask
+
+  // Race STATUS reads against a set or a clear of dispatch_enable with no test queued
+  task automatic race_flag(input bit set, input string figure);
+    logic [31:0] status;
+    int reads;
+    int first_new;
+    string outcomes;
+
+    first_new = -1;
+    outcomes = "";
+    for (int offset = 0; offset <= FLAG_NEW_EDGE + RACE_BEYOND; offset++) begin
+      // Bring the flag to its old value
+      if (set) begin
+        expect_write(ADDR_CTRL, 32'h0000_0002, 4'hF, RESP_OKAY, "CTRL clear before a race");
+        wait_flag(1'b1, "flag before a race against a set", reads);
+      end else begin
+        expect_write(ADDR_CTRL, CTRL_RESET, 4'hF, RESP_OKAY, "CTRL set before a race");
+        fabric_wait(FLAG_NEW_EDGE);
+        expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS before a race against a clear");
+      end
+
+      // Sort the read by the edge that loaded its data
+      race_status(set ? CTRL_RESET : 32'h0000_0002, offset, status);
+      outcomes = {outcomes, $sformatf(" %0d:%0d", race_data_edge, status[1])};
+      if (status[1] === !set) begin
+        if (first_new < 0 || race_data_edge < first_new) first_new = race_data_edge;
+        if (race_data_edge <= FLAG_OLD_EDGE)
+          fail($sformatf("STATUS loaded at edge %0d after the %s already showed the new flag", race_data_edge,
+                         set ? "set" : "clear"));
+      end else if (race_data_edge >= FLAG_NEW_EDGE) begin
+        fail($sformatf("STATUS loaded at edge %0d after the %s returned the old flag %0d", race_data_edge,
+                       set ? "set" : "clear", status[1]));
+      end
+    end
+    note($sformatf("reads raced against the %s (data edge:STATUS[1]):%s", set ? "set" : "clear", outcomes));
+    if (first_new < 0) fail($sformatf("no read raced against the %s returned the new flag", set ? "set" : "clear"));
+    else $display("FIGURE %s %0d", figure, first_new);
+  endtask
+
+  // One warp of single tests with a stop of dispatch
+  // With gap below zero the node results are released shift core cycles after a fabric edge and the clear
+  // comes CLEAR_STEP fabric cycles after it. Otherwise the node results queue with dispatch stopped, and a set
+  // is followed gap fabric cycles after its response by a clear with a STATUS read offered beside it.
+  int stale_reads = 0;
+
+  task automatic idle_point(input int shift, input int gap, output int finished);
+    logic [31:0] tests_idle;
+    logic [31:0] hits_idle;
+    logic [31:0] tests_later;
+    logic [31:0] hits_later;
+    logic [31:0] tests;
+    logic [31:0] hits;
+    logic [31:0] nodes;
+    logic [31:0] rays;
+    logic [31:0] status;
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
+    node_start_cycle = gap < 0 ? 64'h7FFF_FFFF_FFFF_FFFF : 0;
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
+      node_start_cycle = core_cycle + longint'(shift);
+      repeat (CLEAR_STEP) axi_step();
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
+      fabric_wait(gap);
+      race_status(32'h0000_0012, 0, status);
+      if (status[1] === 1'b1) stale_reads++;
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
+                     shift, tests_idle - base_tests, tests_later - base_tests, hits_idle - base_hits, hits_later - base_hits));
+    finished = int'(tests_idle - base_tests);
+
+    // Finish the warp in the second mode
+    expect_write(ADDR_CTRL, 32'h0000_0023, 4'hF, RESP_OKAY, "CTRL dispatch in the second culling mode");
+    fabric_wait(FLAG_NEW_EDGE);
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
+                     shift, first_mode_records, first_mode_hits, finished, hits_idle - base_hits));
+    if (hits - base_hits != 32'(hit_records))
+      fail($sformatf("idle sweep: HIT_COUNT rose by %0d, the records hold %0d hits", hits - base_hits, hit_records));
+  endtask
+
+  // Edge at which STATUS[1] first reads 1 after one test, counted from a fixed point of the lane frame
+  // The polls of one pass start poll_delay fabric cycles later, so that three passes see every edge.
+  task automatic flag_rise(input string name, input int poll_delay, output longint rise, output longint last_zero);
+    logic [31:0] status;
+    logic [1:0] response;
+    logic [31:0] tests;
+    logic [31:0] hits;
+    longint reference;
+    longint data_edge;
+    int ones;
+    int waited;
+
+    @(negedge core_clk);
+    load_case(name);
+    expect_write(ADDR_CTRL, {26'b0, 2'(case_cull), 4'b0011}, 4'hF, RESP_OKAY, "CTRL before one test");
+    read_baseline();
+    @(negedge core_clk);
+    arm_producers(1'b0);
+    node_start_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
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
+    // Send the node result at a fixed cycle of the frame and stop dispatch while its test runs
+    while ((core_cycle - release_cycle) % 10 != 0) @(negedge core_clk);
+    node_start_cycle = core_cycle + 2;
+    axi_acquire();
+    reference = fabric_cycle;
+    repeat (12) axi_step();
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
+    repeat (poll_delay) axi_step();
+    axi_release();
+
+    // Poll until three reads show 1, which must not fall back
+    rise = -1;
+    last_zero = -1;
+    ones = 0;
+    for (int i = 0; i < FLAG_POLLS && ones < 3; i++) begin
+      axi_read(ADDR_STATUS, status, response);
+      data_edge = axi_ar_edge + 1 - reference;
+      if (status[1] === 1'b1) begin
+        if (rise < 0) rise = data_edge;
+        ones++;
+      end else if (rise >= 0) begin
+        fail($sformatf("%s: STATUS[1] fell back to 0 with dispatch stopped", name));
+      end else begin
+        last_zero = data_edge;
+      end
+    end
+    if (rise < 0) fail($sformatf("%s: STATUS[1] never read 1 after its test", name));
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
+  // A hit stays in flight through the reciprocal and the hit update, after it has left its lane
+  // Each of two core resets, released on core cycles of opposite parity, puts the lane frame at another
+  // phase of the fabric clock. The differences of the two phases, in fabric edges, add up to the difference
+  // in core cycles.
+  task automatic hit_extra_time();
+    string names [2];
+    longint rise [2];
+    longint rise_pass;
+    longint last_zero;
+    longint zero_pass;
+    longint extra;
+    int reset_count;
+
+    names = '{"idle_one_cull2", "idle_one_cull1"};
+    extra = 0;
+    reset_count = resets_done;
+    for (int parity = 0; parity < 2; parity++) begin
+      while (core_cycle % 2 != 0) @(negedge core_clk);
+      request_core_reset(1'b0, 0, CORE_RESET_CYCLES + parity);
+      reset_count++;
+      wait_core_reset_done(reset_count);
+      check_credit_grant();
+      ring_position = 0;
+      foreach (names[m]) begin
+        rise[m] = -1;
+        last_zero = -1;
+        for (int poll_delay = 0; poll_delay < 3; poll_delay++) begin
+          flag_rise(names[m], poll_delay, rise_pass, zero_pass);
+          if (rise[m] < 0 || rise_pass < rise[m]) rise[m] = rise_pass;
+          if (zero_pass > last_zero) last_zero = zero_pass;
+        end
+        if (last_zero != rise[m] - 1)
+          fail($sformatf("%s: STATUS[1] read 0 last at edge %0d and 1 first at edge %0d", names[m], last_zero, rise[m]));
+      end
+      note($sformatf("release on an %s core cycle: STATUS[1] rose at fabric edge %0d after a miss and %0d after a hit",
+                     release_cycle % 2 == 0 ? "even" : "odd", rise[0], rise[1]));
+      extra += rise[1] - rise[0];
+    end
+    $display("FIGURE flag_hit_extra_cycles %0d", extra);
+    if (extra < HIT_EXTRA_CYCLES)
+      fail($sformatf("STATUS[1] rose %0d core cycles later after a hit than after a miss, expected at least %0d",
+                     extra, HIT_EXTRA_CYCLES));
+  endtask
+
+  // Flag across a core reset, a fabric reset and both, each from a stopped and idle block
+  task automatic idle_resets();
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0] response;
+    int reads;
+    int reset_count;
+
+    // Core reset alone keeps CTRL
+    reset_count = resets_done;
+    expect_write(ADDR_CTRL, 32'h0000_0002, 4'hF, RESP_OKAY, "CTRL stop before the core reset");
+    wait_flag(1'b1, "flag before the core reset", reads);
+    request_core_reset(1'b0, 0, CORE_RESET_CYCLES);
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
+    expect_write(ADDR_CTRL, 32'h0000_0002, 4'hF, RESP_OKAY, "CTRL stop before both resets");
+    wait_flag(1'b1, "flag before both resets", reads);
+    request_core_reset(1'b0, 0, CORE_RESET_CYCLES);
+    @(negedge core_rst_n);
+    @(negedge s_axi_aclk);
+    s_axi_aresetn = 1'b0;
+    fabric_wait(FABRIC_RESET_CYCLES);
+    s_axi_aresetn = 1'b1;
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
+      idle_point(2 * CLEAR_STEP - offset, -1, finished);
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
+    idle_point(2 * CLEAR_STEP - SWEEP_LAST, -1, finished);
+  endtask
+
   // Run selection
   longint limit_ns = 150_000;
 
@@ -1874,6 +2369,7 @@
       "both_resets": run_both_resets();
       "reset_phase": run_reset_phase();
       "axi": run_axi();
+      "idle": run_idle();
       "fp": run_fp();
       "review": run_review();
       "random": run_random();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -48,13 +48,105 @@
      - Each reset asserted in every cycle of a counter snapshot handshake
    * - ``axi``
      - Every register, unmapped addresses, partial strobes, reads and writes
-       together, response back-pressure
+       together, response back-pressure, ``STATUS[1]`` with node results
+       queued and ``dispatch_enable`` low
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
+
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
+time. Edges are counted as in the interface description (section Idle
+flag), from edge 0, the fabric edge that raises ``s_axi_bvalid`` for the
+write. A read whose data is loaded at edge 2 or earlier must return the flag
+from before the write, and a read loaded at edge 4 or later must return the
+new flag. The run prints the first edge that showed the new flag as
+``FIGURE status_set_edge`` and ``FIGURE status_clear_edge``.
+
+Three warps of ``idle_cull1`` then queue their node results with dispatch
+stopped, where ``STATUS`` must read 0x2, and receive a set followed by a clear
+0, 1 and 2 fabric cycles after the set's response. A read offered together
+with the clear may return the stale 1 from before the set, and the run counts
+how often it did. The poll that starts after the clear's response is held to
+the checks of the sweep below.
+
+Sweep
+~~~~~
+
+Each of 40 sweep points runs the warp of ``idle_cull1`` in mode 1 and clears
+``dispatch_enable`` 4 to 43 core cycles after its first node result, one
+cycle later at each point, so that the clear falls before, in and after the
+cycles of the first six issues. The bench polls ``STATUS`` from the clear's
+response until bit 1 reads 1, writes mode 2, reads ``TEST_COUNT`` and
+``HIT_COUNT``, waits 200 core cycles, longer than any test takes, and reads
+them again. Neither count may move, and ``STATUS`` must still read 0x2. Once
+``dispatch_enable`` is set again, ``STATUS`` must read 0, and the rest of the
+warp runs in mode 2.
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
+while the core is still in reset and 0 once both have ended.
+
+Hit timing
+~~~~~~~~~~
+
+After each of two core resets, released on core cycles of opposite parity so
+that the lane frame meets both phases of the fabric clock, the bench sends the
+node result of ``idle_one_cull2`` and then of ``idle_one_cull1`` at a fixed
+cycle of the frame and clears ``dispatch_enable`` while the test runs. It
+polls ``STATUS`` in three passes started one fabric cycle apart, which
+together sample every edge, and takes the first edge at which bit 1 reads 1.
+The bit must not fall back. The differences between hit and miss at the two
+phases add up to the difference in core cycles, which the run prints as
+``FIGURE flag_hit_extra_cycles``. It must be at least 10, the cycles that a
+hit spends in the reciprocal and the hit update after its lane. A last sweep
+point then runs a warp.
+
+Note that the fabric period is exactly twice the core period, so the races
+see one phase between the two clocks, and the edges they print belong to that
+phase.
 
 Clock gating bench
 ------------------
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=axi",
       "+test=fp",
       "+test=review",
-      "+test=random +seed=3"
+      "+test=random +seed=3",
+      "+test=idle"
     ]
   },
   "spec": "doc/spec.rst",
