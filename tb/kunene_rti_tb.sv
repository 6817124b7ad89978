// Kunene-RTI testbench

`timescale 1ns / 1ps

module kunene_rti_tb;

  // Fixed values
  localparam logic [5:0] OWN_CORE = 6'd5;
  localparam int MAX_LAUNCH = 16384;
  localparam int MAX_TRI = 65536;
  localparam int MAX_NODE = 32768;
  localparam int MAX_RESULT = 4096;
  localparam int TRI_CREDITS = 64;
  localparam int NODE_CREDITS = 8;
  localparam int CORE_RESET_MIN = 32;
  localparam int FABRIC_RESET_MIN = 8;
  localparam int BURST_LENGTH = 16;
  localparam int LINE_DEPTH = 8;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_CYCLES = 20000;
  localparam int AXI_TIMEOUT = 1000;
  localparam int STATUS_PASSES = 12;
  localparam longint WATCHDOG_CORE_CYCLES = 150_000;
  localparam longint WATCHDOG_FABRIC_CYCLES = 75_000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Idle flag
  localparam int FLAG_POLLS = 100;
  localparam int RACE_OFFSETS = 30;
  localparam int RACE_BEYOND = 3;
  localparam int HIT_EXTRA_CYCLES = 10;
  localparam int HIT_ROUNDS = 8;
  localparam int RISE_RANGE = 256;
  localparam int SPLIT_FRAMES = 8;
  localparam int CLEAR_CORE_CYCLES = 22;
  localparam int IDLE_WAIT = 200;
  localparam int SWEEP_FIRST = 4;
  localparam int SWEEP_LAST = 43;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TEST_COUNT = 12'h010;
  localparam logic [11:0] ADDR_HIT_COUNT = 12'h014;
  localparam logic [11:0] ADDR_NODE_COUNT = 12'h018;
  localparam logic [11:0] ADDR_RAY_COUNT = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4B52_0102;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [63:0] NO_HIT_RECORD = 64'hFFFF_FFFF_7F80_0000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  // Streams
  logic tri_in_valid = 1'b0;
  logic [351:0] tri_in_data = '0;
  logic node_in_valid = 1'b0;
  logic [63:0] node_in_data = '0;
  logic tri_out_valid;
  logic [351:0] tri_out_data;
  logic node_out_valid;
  logic [63:0] node_out_data;

  // Shader core ports
  logic launch_valid = 1'b0;
  logic [255:0] launch_data = '0;
  logic launch_ready;
  logic result_valid;
  logic [255:0] result_data;
  logic [2:0] result_warp;
  logic result_last;
  logic result_ready = 1'b0;
  logic credit_tri;
  logic credit_node;
  logic [5:0] core_id = OWN_CORE;

  // AXI4-Lite
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // Scan
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  kunene_rti dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .tri_in_valid(tri_in_valid),
    .tri_in_data(tri_in_data),
    .node_in_valid(node_in_valid),
    .node_in_data(node_in_data),
    .tri_out_valid(tri_out_valid),
    .tri_out_data(tri_out_data),
    .node_out_valid(node_out_valid),
    .node_out_data(node_out_data),
    .launch_valid(launch_valid),
    .launch_data(launch_data),
    .launch_ready(launch_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_warp(result_warp),
    .result_last(result_last),
    .result_ready(result_ready),
    .credit_tri(credit_tri),
    .credit_node(credit_node),
    .core_id(core_id),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  string case_root = "tests/cases";
  int seed = 1;

  // Clock settings in whole picoseconds
  // Each clock toggles every half period, rounded to 1 ps, so 0.909 ns runs at 0.910 ns. Every edge and window
  // that the bench checks comes from the edges generated here.
  longint core_half_ps = 500;
  longint fabric_half_ps = 1000;
  longint fabric_phase_ps = 318;
  int core_reset_cycles = CORE_RESET_MIN;
  int fabric_reset_cycles = FABRIC_RESET_MIN;
  bit clocks_set = 1'b0;

  // Rising edges so far, and the time of the last falling edge of the fabric clock
  longint core_edge = 0;
  longint fabric_edge = 0;
  longint fabric_fall_ps = -1;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint half_period_ps(input string text);
    longint period;
    period = longint'(text.atoreal() * 1000.0);
    return (period + 1) / 2;
  endfunction

  // Read the clock plusargs
  // +core_ns wins over +period_ns, which sign-off appends to every run with the design's own period.
  initial begin : clock_settings
    string text;
    if ($value$plusargs("period_ns=%s", text) && text.atoreal() > 0.0) core_half_ps = half_period_ps(text);
    if ($value$plusargs("core_ns=%s", text)) core_half_ps = half_period_ps(text);
    if ($value$plusargs("fabric_ns=%s", text)) fabric_half_ps = half_period_ps(text);
    if ($value$plusargs("fabric_phase_ns=%s", text)) fabric_phase_ps = longint'(text.atoreal() * 1000.0);
    if (core_half_ps < 1 || fabric_half_ps < 1 || fabric_phase_ps < 0) begin
      $display("[%10.1f ns] ERROR clock plusargs give a core half period of %0d ps, a fabric half period of %0d ps and a phase of %0d ps",
               $realtime, core_half_ps, fabric_half_ps, fabric_phase_ps);
      $display("BENCH FAIL");
      $finish;
    end

    // Size both resets for the clocks in use
    // The core reset lasts 32 core cycles, and at least 16 core cycles plus 8 fabric cycles. The fabric reset lasts
    // 8 fabric cycles, and at least 6 fabric cycles plus 4 core cycles. Both give the design's minimums at 2:1.
    core_reset_cycles = 16 + int'((8 * fabric_half_ps + core_half_ps - 1) / core_half_ps);
    if (core_reset_cycles < CORE_RESET_MIN) core_reset_cycles = CORE_RESET_MIN;
    fabric_reset_cycles = 6 + int'((4 * core_half_ps + fabric_half_ps - 1) / fabric_half_ps);
    if (fabric_reset_cycles < FABRIC_RESET_MIN) fabric_reset_cycles = FABRIC_RESET_MIN;
    clocks_set = 1'b1;
  end

  // Generate the core clock
  initial begin : core_clock
    wait (clocks_set);
    forever begin
      #(real'(core_half_ps) / 1000.0);
      if (core_clk == 1'b0) begin
        core_edge++;
        if (now_ps() != core_edge_time(core_edge)) fail($sformatf("core edge %0d generated at %0d ps", core_edge, now_ps()));
      end
      core_clk = ~core_clk;
    end
  end

  // Generate the fabric clock after its phase
  // The time of each falling edge is kept before the clock falls, so a process can tell whether it stands on
  // that edge.
  initial begin : fabric_clock
    wait (clocks_set);
    /* verilator lint_off ZERODLY */
    #(real'(fabric_phase_ps) / 1000.0);
    /* verilator lint_on ZERODLY */
    forever begin
      #(real'(fabric_half_ps) / 1000.0);
      if (s_axi_aclk == 1'b1) begin
        fabric_fall_ps = now_ps();
      end else begin
        fabric_edge++;
        if (now_ps() != fabric_edge_time(fabric_edge)) fail($sformatf("fabric edge %0d generated at %0d ps", fabric_edge, now_ps()));
      end
      s_axi_aclk = ~s_axi_aclk;
    end
  end

  // Times of the generated rising edges
  function automatic longint core_edge_time(input longint number);
    return (2 * number - 1) * core_half_ps;
  endfunction

  function automatic longint fabric_edge_time(input longint number);
    return fabric_phase_ps + (2 * number - 1) * fabric_half_ps;
  endfunction

  // Edge n of a clock counted from a change at time t
  // Edge 1 is the first rising edge at or after t, so an edge that coincides with the change is edge 1, and edge
  // 0 is the last rising edge before t.
  function automatic longint core_edge_from(input longint t, input longint n);
    longint first;
    first = t <= core_half_ps ? 1 : (t + 3 * core_half_ps - 1) / (2 * core_half_ps);
    return first + n - 1;
  endfunction

  function automatic longint fabric_edge_from(input longint t, input longint n);
    longint first;
    first = t - fabric_phase_ps <= fabric_half_ps ? 1 : (t - fabric_phase_ps + 3 * fabric_half_ps - 1) / (2 * fabric_half_ps);
    return first + n - 1;
  endfunction

  // Edges of one clock counted from an edge of the other
  function automatic longint core_after_fabric(input longint fabric_number, input longint n);
    return core_edge_from(fabric_edge_time(fabric_number), n);
  endfunction

  function automatic longint fabric_after_core(input longint core_number, input longint n);
    return fabric_edge_from(core_edge_time(core_number), n);
  endfunction

  // Error handling
  int error_count = 0;

  function automatic string stamp();
    return $sformatf("[%10.1f ns]", $realtime);
  endfunction

  task automatic note(input string message);
    $display("%s %s", stamp(), message);
  endtask

  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    note($sformatf("traffic signature %08h over %0d core edges, %08h over %0d fabric edges", core_signature, core_edge,
                   fabric_signature, fabric_edge));
    if (error_count == 0) begin
      $display("%s run %s finished without errors", stamp(), test_name);
      $display("BENCH PASS");
    end else begin
      $display("%s run %s finished with %0d errors", stamp(), test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finishing) return;
    error_count++;
    $display("%s ERROR %s", stamp(), message);
    if (error_count >= MAX_ERRORS) begin
      note("too many errors, stopping");
      finish_run();
    end
  endtask

  // Random numbers (xorshift32, one state per process)
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] driver_random = 32'h1234_5678;
  logic [31:0] consumer_random = 32'h8765_4321;
  logic [31:0] main_random = 32'h0BAD_F00D;

  function automatic logic [31:0] driver_word();
    driver_random = next_random(driver_random);
    return driver_random;
  endfunction

  function automatic bit driver_chance(input int percent);
    if (percent <= 0) return 1'b0;
    if (percent >= 100) return 1'b1;
    return (driver_word() % 100) < percent;
  endfunction

  function automatic logic [31:0] consumer_word();
    consumer_random = next_random(consumer_random);
    return consumer_random;
  endfunction

  function automatic bit consumer_chance(input int percent);
    if (percent <= 0) return 1'b0;
    if (percent >= 100) return 1'b1;
    return (consumer_word() % 100) < percent;
  endfunction

  function automatic logic [31:0] main_word();
    main_random = next_random(main_random);
    return main_random;
  endfunction

  function automatic logic [5:0] other_core();
    logic [5:0] core;
    core = 6'(driver_word() % 63);
    if (core >= OWN_CORE) core = core + 6'd1;
    return core;
  endfunction

  // Fold the port traffic of every edge into a signature
  // Two runs at the same clocks print the same signature only if every edge carried the same traffic, which
  // shows that a change to the bench left a run's stimulus alone.
  logic [31:0] core_signature = 32'h0;
  logic [31:0] fabric_signature = 32'h0;

  always @(posedge core_clk) begin : core_signature_fold
    logic [31:0] traffic;
    traffic = {launch_valid === 1'b1, launch_ready === 1'b1, tri_in_valid === 1'b1, node_in_valid === 1'b1,
               result_valid === 1'b1, result_ready === 1'b1, credit_tri === 1'b1, credit_node === 1'b1,
               core_rst_n === 1'b1, 23'b0};
    if (launch_valid === 1'b1) traffic ^= launch_data[31:0] ^ {launch_data[237:230], 24'b0};
    if (tri_in_valid === 1'b1) traffic ^= tri_in_data[351:320];
    if (node_in_valid === 1'b1) traffic ^= node_in_data[31:0] ^ node_in_data[63:32];
    core_signature = next_random(core_signature ^ traffic ^ 32'h9E37_79B9);
  end

  always @(posedge s_axi_aclk) begin : fabric_signature_fold
    logic [31:0] traffic;
    traffic = {s_axi_awvalid === 1'b1, s_axi_awready === 1'b1, s_axi_wvalid === 1'b1, s_axi_wready === 1'b1,
               s_axi_bvalid === 1'b1, s_axi_bready === 1'b1, s_axi_arvalid === 1'b1, s_axi_arready === 1'b1,
               s_axi_rvalid === 1'b1, s_axi_rready === 1'b1, s_axi_aresetn === 1'b1, 21'b0};
    if (s_axi_arvalid === 1'b1) traffic ^= {20'b0, s_axi_araddr};
    if (s_axi_awvalid === 1'b1) traffic ^= {8'b0, s_axi_awaddr, 12'b0};
    if (s_axi_wvalid === 1'b1) traffic ^= s_axi_wdata ^ {s_axi_wstrb, 28'b0};
    fabric_signature = next_random(fabric_signature ^ traffic ^ 32'h85EB_CA6B);
  end

  // Case storage
  logic [31:0] meta_mem [0:8];
  logic [255:0] launch_mem [0:MAX_LAUNCH-1];
  logic [351:0] tri_mem [0:MAX_TRI-1];
  logic [63:0] node_mem [0:MAX_NODE-1];
  logic [259:0] result_mem [0:MAX_RESULT-1];

  string case_name = "";
  int case_launches = 0;
  int case_triangles = 0;
  int case_nodes = 0;
  int case_results = 0;
  int case_cull = 0;
  int case_tests = 0;
  int case_flags = 0;
  int case_hits = 0;
  int case_hit_records = 0;
  int case_first_slot = 0;

  // Core-side producer controls
  int launch_count = 0;
  int tri_count = 0;
  int node_count = 0;
  bit launch_enable = 1'b0;
  bit tri_enable = 1'b0;
  bit node_enable = 1'b0;
  bit nodes_first = 1'b0;
  bit burst_mode = 1'b0;
  int launch_gap_percent = 0;
  int tri_gap_percent = 0;
  int node_gap_percent = 0;
  int other_tri_percent = 0;
  int other_node_percent = 0;
  int row_delay = 0;
  int slot_offset = 0;
  int ring_position = 0;
  longint node_start_cycle = 0;

  // Core-side producer state
  longint core_cycle = 0;
  longint last_progress = 0;
  int launch_next = 0;
  int tri_next = 0;
  int node_next = 0;
  int tri_credits = 0;
  int node_credits = 0;
  int launch_accepted [8] = '{default: 0};
  int eow_sent [8] = '{default: 0};
  int node_cover = 0;
  longint tri_last_own = -8;
  int tri_burst_left = 0;
  bit hold_nodes = 1'b0;
  bit core_released_once = 1'b0;
  logic tri_line_valid [0:LINE_DEPTH-1] = '{default: 1'b0};
  logic [351:0] tri_line_data [0:LINE_DEPTH-1] = '{default: '0};
  logic node_line_valid [0:LINE_DEPTH-1] = '{default: 1'b0};
  logic [63:0] node_line_data [0:LINE_DEPTH-1] = '{default: '0};

  // Core reset sequencer
  localparam int RESET_IDLE = 0;
  localparam int RESET_SAVE = 1;
  localparam int RESET_WAIT = 2;
  localparam int RESET_LOW = 3;
  int reset_state = RESET_LOW;
  int reset_countdown = 0;
  int reset_requests = 0;
  int reset_served = 0;
  int resets_done = 0;
  bit request_save = 1'b0;
  int request_delay = 0;
  int request_length = 0;
  bit core_pin = 1'b0;
  longint save_start = 0;
  longint pin_low_cycle = -1000;
  longint release_cycle = 0;
  int tri_credits_saved = 0;
  int node_credits_saved = 0;
  int filler_slots = 0;
  bit launch_offered_at_release = 1'b0;
  bit releasing = 1'b0;

  // Hold the core reset for its minimum length from power-up
  initial begin : power_up_reset
    wait (clocks_set);
    reset_countdown = core_reset_cycles + 4;
    request_length = core_reset_cycles;
  end

  // Core edges of the launches taken since the log was cleared
  bit launch_log_on = 1'b0;
  longint launch_log [$];

  // Core-side driver
  always @(posedge core_clk) begin : core_driver
    logic accepted;
    logic [2:0] warp;
    logic [351:0] tri_beat;
    logic [63:0] node_beat;
    logic tri_own;
    logic node_own;
    logic tri_fill_valid;
    logic [351:0] tri_fill;
    logic node_fill_valid;
    logic [63:0] node_fill;
    logic eligible;
    logic filling;
    int need;

    core_cycle++;

    // Step the reset sequencer
    if (reset_state == RESET_IDLE && reset_served != reset_requests) begin
      reset_served++;
      reset_countdown = request_delay;
      save_start = core_cycle;
      reset_state = request_save ? RESET_SAVE : RESET_WAIT;
    end
    if (reset_state == RESET_SAVE) begin
      hold_nodes = 1'b1;
      warp = node_mem[node_next][8:6];
      if ((tri_credits >= 6 && node_credits >= 6) || core_cycle - save_start > 3000) begin
        hold_nodes = 1'b0;
        tri_credits_saved = tri_credits;
        node_credits_saved = node_credits;
        reset_state = RESET_WAIT;
      end
    end
    if (reset_state == RESET_WAIT) begin
      if (reset_countdown == 0) begin
        core_pin = 1'b0;
        pin_low_cycle = core_cycle;
        reset_countdown = request_length;
        reset_state = RESET_LOW;
      end else begin
        reset_countdown--;
      end
    end else if (reset_state == RESET_LOW) begin
      reset_countdown--;
      if (reset_countdown <= 0) begin
        core_pin = 1'b1;
        release_cycle = core_cycle;
        releasing = 1'b1;
        core_released_once = 1'b1;
        reset_state = RESET_IDLE;
        resets_done++;
      end
    end
    if (core_pin !== core_rst_n) core_reset_changed(core_pin);
    core_rst_n <= core_pin;

    // Count credits, held at zero while the pin is low
    if (!core_pin || core_rst_n !== 1'b1 || !core_released_once) begin
      tri_credits = 0;
      node_credits = 0;
    end else begin
      if (credit_tri === 1'b1) tri_credits++;
      if (credit_node === 1'b1) node_credits++;
    end
    if (!core_pin) begin
      launch_accepted = '{default: 0};
      eow_sent = '{default: 0};
      tri_burst_left = 0;
    end

    // Top up the last cycles before a saved-credit reset with legal filler beats
    filling = reset_state == RESET_WAIT && request_save && core_pin;

    // Launch port
    accepted = launch_valid === 1'b1 && launch_ready === 1'b1 && core_rst_n === 1'b1;
    if (accepted) begin
      warp = launch_data[232:230];
      launch_accepted[warp]++;
      launch_next++;
      last_progress = core_cycle;
      if (launch_log_on) launch_log.push_back(core_edge);
    end
    if (!core_pin) begin
      launch_valid <= 1'b0;
    end else if (launch_valid === 1'b1 && !accepted) begin
      launch_valid <= 1'b1;
    end else if (launch_enable && launch_next < launch_count && !driver_chance(launch_gap_percent)) begin
      launch_valid <= 1'b1;
      launch_data <= launch_mem[launch_next];
    end else begin
      launch_valid <= 1'b0;
    end
    if (releasing) begin
      launch_offered_at_release = launch_enable && launch_next < launch_count;
      releasing = 1'b0;
    end

    // Own triangle beat, at most every second cycle
    tri_own = 1'b0;
    tri_beat = '0;
    if (tri_enable && core_pin && tri_next < tri_count && tri_credits > 0
        && core_cycle - tri_last_own >= 2) begin
      eligible = 1'b1;
      if (nodes_first && node_cover <= tri_next) eligible = 1'b0;
      if (reset_state == RESET_SAVE && tri_credits <= 6) eligible = 1'b0;
      if (eligible && burst_mode && tri_burst_left == 0) begin
        need = (tri_count - tri_next < BURST_LENGTH) ? tri_count - tri_next : BURST_LENGTH;
        if (tri_credits >= need) tri_burst_left = need;
        else eligible = 1'b0;
      end
      if (eligible && driver_chance(tri_gap_percent)) eligible = 1'b0;
      if (eligible) begin
        tri_beat = tri_mem[tri_next];
        tri_beat[325:320] = tri_beat[325:320] + 6'(slot_offset);
        tri_own = 1'b1;
        tri_credits--;
        tri_next++;
        if (tri_burst_left > 0) tri_burst_left--;
        tri_last_own = core_cycle;
        last_progress = core_cycle;
        if (tri_credits < 0) fail("triangle credit count went negative");
      end
    end
    if (!tri_own && filling && tri_credits > 0 && core_cycle - tri_last_own >= 2) begin
      for (int i = 0; i < 10; i++) tri_beat[32*i +: 32] = driver_word();
      tri_beat[351:320] = '0;
      tri_beat[331:326] = OWN_CORE;
      tri_beat[325:320] = 6'(slot_offset + tri_next + filler_slots);
      filler_slots++;
      tri_own = 1'b1;
      tri_credits--;
      tri_last_own = core_cycle;
    end

    // Own node beat after its load's 32nd launch, with empty fillers first in a burst
    node_own = 1'b0;
    node_beat = '0;
    if (filling && node_credits > 0) begin
      for (int w = 0; w < 8; w++) begin
        if (!node_own && launch_accepted[w] >= 32 * (eow_sent[w] + 1)) begin
          node_beat[5:0] = OWN_CORE;
          node_beat[8:6] = 3'(w);
          node_beat[46:41] = 6'(slot_offset + node_cover);
          node_own = 1'b1;
          node_credits--;
        end
      end
    end
    if (!node_own && node_enable && core_pin && !hold_nodes && node_next < node_count && node_credits > 0
        && core_cycle >= node_start_cycle) begin
      node_beat = node_mem[node_next];
      warp = node_beat[8:6];
      if (launch_accepted[warp] >= 32 * (eow_sent[warp] + 1) && !driver_chance(node_gap_percent)) begin
        node_beat[46:41] = node_beat[46:41] + 6'(slot_offset);
        node_own = 1'b1;
        node_credits--;
        node_next++;
        node_cover += int'(node_beat[51:47]);
        if (node_beat[52]) eow_sent[warp]++;
        last_progress = core_cycle;
        if (node_credits < 0) fail("node credit count went negative");
      end else begin
        node_beat = '0;
      end
    end

    // Fill idle cycles with beats for other copies
    tri_fill_valid = tri_own;
    tri_fill = tri_beat;
    if (!tri_own && driver_chance(other_tri_percent)) begin
      for (int i = 0; i < 11; i++) tri_fill[32*i +: 32] = driver_word();
      tri_fill[331:326] = other_core();
      tri_fill_valid = 1'b1;
    end
    node_fill_valid = node_own;
    node_fill = node_beat;
    if (!node_own && driver_chance(other_node_percent)) begin
      node_fill = {driver_word(), driver_word()};
      node_fill[5:0] = other_core();
      node_fill_valid = 1'b1;
    end

    // Pass the beats through the upstream delay line
    if (row_delay <= 0) begin
      tri_in_valid <= tri_fill_valid;
      tri_in_data <= tri_fill;
      node_in_valid <= node_fill_valid;
      node_in_data <= node_fill;
    end else begin
      tri_in_valid <= tri_line_valid[row_delay - 1];
      tri_in_data <= tri_line_data[row_delay - 1];
      node_in_valid <= node_line_valid[row_delay - 1];
      node_in_data <= node_line_data[row_delay - 1];
    end
    for (int i = LINE_DEPTH - 1; i > 0; i--) begin
      tri_line_valid[i] = tri_line_valid[i - 1];
      tri_line_data[i] = tri_line_data[i - 1];
      node_line_valid[i] = node_line_valid[i - 1];
      node_line_data[i] = node_line_data[i - 1];
    end
    tri_line_valid[0] = tri_fill_valid;
    tri_line_data[0] = tri_fill;
    node_line_valid[0] = node_fill_valid;
    node_line_data[0] = node_fill;
  end

  // Result consumer
  bit consumer_enable = 1'b0;
  int result_count = 0;
  int result_received = 0;
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_left = 0;

  // Records that may come from either of two culling modes
  bit either_mode = 1'b0;
  logic [259:0] result_alt_mem [0:7];
  int first_mode_records = 0;
  int first_mode_hits = 0;
  int hit_records = 0;

  always @(posedge core_clk) begin : result_consumer
    logic [259:0] expected;
    logic [259:0] alternative;
    logic [259:0] observed;
    logic [63:0] record;
    bit ready;

    // Check a completed beat
    if (result_valid === 1'b1 && result_ready === 1'b1 && core_rst_n === 1'b1 && core_released_once) begin
      last_progress = core_cycle;
      observed = {result_last, result_warp, result_data};
      if (!consumer_enable || result_received >= result_count) begin
        fail($sformatf("unexpected result beat: warp %0d last %0b", result_warp, result_last));
      end else begin
        expected = result_mem[result_received];
        alternative = result_alt_mem[result_received % 8];
        if (either_mode) begin
          if (observed[259:256] !== expected[259:256])
            fail($sformatf("%s result beat %0d: expected warp %0d last %0b, got warp %0d last %0b",
                           case_name, result_received, expected[258:256], expected[259], result_warp, result_last));
          for (int k = 0; k < 4; k++) begin
            record = observed[64*k +: 64];
            if (record !== NO_HIT_RECORD) hit_records++;
            if (record === expected[64*k +: 64]) begin
              first_mode_records++;
              if (record !== NO_HIT_RECORD) first_mode_hits++;
            end else if (record !== alternative[64*k +: 64]) begin
              fail($sformatf("%s lane %0d: index %h distance %h is the record of neither culling mode",
                             case_name, 4 * (result_received % 8) + k, record[63:32], record[31:0]));
            end
          end
        end else if (observed !== expected) begin
          fail($sformatf("%s result beat %0d differs: expected warp %0d last %0b, got warp %0d last %0b",
                         case_name, result_received, expected[258:256], expected[259], result_warp, result_last));
          for (int k = 0; k < 4; k++) begin
            if (observed[64*k +: 64] !== expected[64*k +: 64]) begin
              $display("    lane %0d: expected index %h distance %h, got index %h distance %h",
                       4 * (result_received % 8) + k, expected[64*k+32 +: 32], expected[64*k +: 32],
                       observed[64*k+32 +: 32], observed[64*k +: 32]);
            end
          end
        end
        result_received++;
      end
    end

    // Drive result_ready with optional back-pressure
    if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else if (consumer_chance(stall_percent)) begin
      stall_left = 4 + int'(consumer_word() % 40);
      ready = 1'b0;
    end else begin
      ready = consumer_chance(ready_percent);
    end
    result_ready <= ready;
  end

  // Reset windows of both domains
  // The gated handshake outputs must be low from edge 3 after the pin falls until edge 2 after it rises, and the
  // domain may be in reset from edge 2 after the fall until edge 3 after the rise. Each window holds the numbers
  // of the edges whose driven outputs it covers. Both pins start low.
  longint core_low_first = 3;
  longint core_low_last = NEVER;
  longint core_reset_first = 2;
  longint core_reset_last = NEVER;
  longint core_fall_ps = 0;
  longint core_rise_ps = -1;
  longint fabric_low_first = 3;
  longint fabric_low_last = NEVER;
  longint fabric_reset_first = 2;
  longint fabric_reset_last = NEVER;
  bit fabric_released_once = 1'b0;

  // Keep the windows of a change of core_rst_n now
  function automatic void core_reset_changed(input logic level);
    if (level) begin
      core_rise_ps = now_ps();
      core_low_last = core_edge_from(core_rise_ps, 2) - 1;
      core_reset_last = core_edge_from(core_rise_ps, 3) - 1;
    end else begin
      core_fall_ps = now_ps();
      core_low_first = core_edge_from(core_fall_ps, 3);
      core_low_last = NEVER;
      core_reset_first = core_edge_from(core_fall_ps, 2);
      core_reset_last = NEVER;
    end
  endfunction

  // Drive s_axi_aresetn and keep the windows of the change
  function automatic void drive_fabric_reset(input logic level);
    s_axi_aresetn = level;
    if (level) begin
      fabric_low_last = fabric_edge_from(now_ps(), 2) - 1;
      fabric_reset_last = fabric_edge_from(now_ps(), 3) - 1;
    end else begin
      fabric_low_first = fabric_edge_from(now_ps(), 3);
      fabric_low_last = NEVER;
      fabric_reset_first = fabric_edge_from(now_ps(), 2);
      fabric_reset_last = NEVER;
    end
  endfunction

  function automatic bit core_must_reset(input longint number);
    return number >= core_low_first && number <= core_low_last;
  endfunction

  function automatic bit core_may_reset(input longint number);
    return number >= core_reset_first && number <= core_reset_last;
  endfunction

  function automatic bit fabric_must_reset(input longint number);
    return number >= fabric_low_first && number <= fabric_low_last;
  endfunction

  function automatic bit fabric_may_reset(input longint number);
    return number >= fabric_reset_first && number <= fabric_reset_last;
  endfunction

  // Core port checks
  logic result_held = 1'b0;
  logic [259:0] result_held_beat = '0;
  logic launch_held = 1'b0;
  logic [255:0] launch_held_data = '0;
  logic tri_history_valid [0:1] = '{default: 1'b0};
  logic [351:0] tri_history_data [0:1] = '{default: '0};
  logic node_history_valid [0:1] = '{default: 1'b0};
  logic [63:0] node_history_data [0:1] = '{default: '0};
  int history_depth = 0;
  int monitor_launches [8] = '{default: 0};
  int monitor_eows [8] = '{default: 0};
  logic [31:0] monitor_lanes [8] = '{default: '0};
  int monitor_tri_balance = 0;
  int monitor_node_balance = 0;
  bit previous_own_tri = 1'b0;
  int passed_tri = 0;
  int passed_node = 0;
  int near_reset_tri = 0;
  int near_reset_node = 0;
  logic [12:0] own_tri_history = '0;
  logic [12:0] own_node_history = '0;

  // A netlist powers up in any state, and its registers take the reset only once the pin has passed their
  // two-flop synchronizer, so no check looks at the outputs driven before the third edge of each clock.
  always @(posedge core_clk) begin : core_checks
    logic [2:0] warp;
    logic [4:0] lane;
    logic own_tri;
    logic own_node;
    longint driven;

    // Gated handshake outputs stay low in reset
    driven = core_edge - 1;
    if (driven < 3) begin
    end else if (core_must_reset(driven)) begin
      if (launch_ready !== 1'b0) fail("launch_ready not low while the core domain is in reset");
      if (result_valid !== 1'b0) fail("result_valid not low while the core domain is in reset");
      if (credit_tri !== 1'b0) fail("credit_tri pulse while the core domain is in reset");
      if (credit_node !== 1'b0) fail("credit_node pulse while the core domain is in reset");
    end else if (core_released_once) begin
      if ($isunknown({launch_ready, result_valid, credit_tri, credit_node, tri_out_valid, node_out_valid, scan_out}))
        fail("unknown value on a core control output");
      if (result_valid === 1'b1 && $isunknown({result_last, result_warp, result_data}))
        fail("unknown value on result_data, result_warp or result_last");
      if (tri_out_valid === 1'b1 && $isunknown(tri_out_data)) fail("unknown value on tri_out_data");
      if (node_out_valid === 1'b1 && $isunknown(node_out_data)) fail("unknown value on node_out_data");
    end

    // Result beat holds until taken
    if (result_held && !core_may_reset(driven)) begin
      if (result_valid !== 1'b1 || {result_last, result_warp, result_data} !== result_held_beat)
        fail("result beat changed or withdrawn before result_ready");
    end
    result_held = driven >= 3 && !core_may_reset(driven) && result_valid === 1'b1 && result_ready !== 1'b1;
    result_held_beat = {result_last, result_warp, result_data};

    // Launch offer holds until taken
    if (launch_held && core_rst_n === 1'b1) begin
      if (launch_valid !== 1'b1 || launch_data !== launch_held_data)
        fail("testbench withdrew or changed a launch before launch_ready");
    end
    launch_held = core_rst_n === 1'b1 && launch_valid === 1'b1 && launch_ready !== 1'b1;
    launch_held_data = launch_data;

    // Other copies' beats leave unchanged two cycles later
    if (history_depth >= 2) begin
      if (tri_history_valid[1] === 1'b1 && tri_history_data[1][331:326] != OWN_CORE) begin
        if (tri_out_valid !== 1'b1 || tri_out_data !== tri_history_data[1])
          fail($sformatf("triangle beat for core %0d not passed through unchanged", tri_history_data[1][331:326]));
        else
          passed_tri++;
      end else if (tri_history_valid[1] === 1'b1) begin
        if (tri_out_valid === 1'b1 && tri_out_data !== tri_history_data[1])
          fail("own triangle beat passed on with changed data");
      end else if (tri_out_valid !== 1'b0) begin
        fail("tri_out_valid without a triangle beat two cycles earlier");
      end
      if (node_history_valid[1] === 1'b1 && node_history_data[1][5:0] != OWN_CORE) begin
        if (node_out_valid !== 1'b1 || node_out_data !== node_history_data[1])
          fail($sformatf("node beat for core %0d not passed through unchanged", node_history_data[1][5:0]));
        else
          passed_node++;
      end else if (node_history_valid[1] === 1'b1) begin
        if (node_out_valid === 1'b1 && node_out_data !== node_history_data[1])
          fail("own node beat passed on with changed data");
      end else if (node_out_valid !== 1'b0) begin
        fail("node_out_valid without a node beat two cycles earlier");
      end
    end
    tri_history_valid[1] = tri_history_valid[0];
    tri_history_data[1] = tri_history_data[0];
    node_history_valid[1] = node_history_valid[0];
    node_history_data[1] = node_history_data[0];
    tri_history_valid[0] = tri_in_valid;
    tri_history_data[0] = tri_in_data;
    node_history_valid[0] = node_in_valid;
    node_history_data[0] = node_in_data;
    if (history_depth < 2) history_depth++;

    // Producer rules seen at the pins
    own_tri = tri_in_valid === 1'b1 && tri_in_data[331:326] == OWN_CORE;
    own_node = node_in_valid === 1'b1 && node_in_data[5:0] == OWN_CORE;
    if (own_tri && previous_own_tri) fail("own triangle beats in consecutive cycles");
    previous_own_tri = own_tri;
    own_tri_history = {own_tri_history[11:0], own_tri};
    own_node_history = {own_node_history[11:0], own_node};
    if (core_cycle == pin_low_cycle + 8) begin
      near_reset_tri = $countones(own_tri_history);
      near_reset_node = $countones(own_node_history);
    end
    if (core_rst_n !== 1'b1) begin
      monitor_launches = '{default: 0};
      monitor_eows = '{default: 0};
      monitor_lanes = '{default: '0};
      monitor_tri_balance = 0;
      monitor_node_balance = 0;
    end else begin
      if (credit_tri === 1'b1) monitor_tri_balance++;
      if (credit_node === 1'b1) monitor_node_balance++;
      if (own_tri) begin
        monitor_tri_balance--;
        if (monitor_tri_balance < 0) fail("own triangle beat sent without a credit");
      end
      if (own_node) begin
        monitor_node_balance--;
        if (monitor_node_balance < 0) fail("own node beat sent without a credit");
        warp = node_in_data[8:6];
        if (monitor_launches[warp] < 32 * (monitor_eows[warp] + 1))
          fail($sformatf("node result for warp %0d sent before the 32nd launch of its load", warp));
        if (node_in_data[52]) monitor_eows[warp]++;
      end
      if (launch_valid === 1'b1 && launch_ready === 1'b1) begin
        warp = launch_data[232:230];
        lane = launch_data[237:233];
        if (monitor_lanes[warp][lane]) fail($sformatf("lane %0d of warp %0d launched twice in one load", lane, warp));
        monitor_lanes[warp][lane] = 1'b1;
        monitor_launches[warp]++;
        if (monitor_launches[warp] % 32 == 0) monitor_lanes[warp] = '0;
      end
    end
  end

  // AXI port checks
  logic read_held = 1'b0;
  logic [33:0] read_held_beat = '0;
  logic write_held = 1'b0;
  logic [1:0] write_held_response = '0;
  int aw_handshakes = 0;
  int w_handshakes = 0;
  int b_handshakes = 0;
  int ar_handshakes = 0;
  int r_handshakes = 0;

  always @(posedge s_axi_aclk) begin : fabric_checks
    int writes_open;
    longint driven;

    // Gated handshake outputs stay low in reset
    driven = fabric_edge - 1;
    if (driven < 3) begin
    end else if (fabric_must_reset(driven)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid output not low while the fabric domain is in reset");
      aw_handshakes = 0;
      w_handshakes = 0;
      b_handshakes = 0;
      ar_handshakes = 0;
      r_handshakes = 0;
      read_held = 1'b0;
      write_held = 1'b0;
    end else if (fabric_released_once) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("unknown value on an AXI ready or valid output");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fail("unknown value on s_axi_bresp");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) fail("unknown value on s_axi_rdata or s_axi_rresp");

      // Responses hold until taken, unless a reset may have begun
      if (fabric_may_reset(driven)) begin
        read_held = 1'b0;
        write_held = 1'b0;
      end
      if (read_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== read_held_beat))
        fail("read response changed or withdrawn before s_axi_rready");
      if (write_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== write_held_response))
        fail("write response changed or withdrawn before s_axi_bready");
      read_held = !fabric_may_reset(driven) && s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
      read_held_beat = {s_axi_rresp, s_axi_rdata};
      write_held = !fabric_may_reset(driven) && s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
      write_held_response = s_axi_bresp;

      // Responses only follow requests
      writes_open = (aw_handshakes < w_handshakes ? aw_handshakes : w_handshakes) - b_handshakes;
      if (s_axi_bvalid === 1'b1 && writes_open <= 0) fail("write response without an open write");
      if (s_axi_rvalid === 1'b1 && ar_handshakes - r_handshakes <= 0) fail("read response without an open read");
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) aw_handshakes++;
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) w_handshakes++;
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) b_handshakes++;
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) ar_handshakes++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) r_handshakes++;
    end
  end

  // AXI master

  // Sequences act on the falling edge of s_axi_aclk. The values in place then are the ones the next rising
  // edge samples, so every handshake is known half a cycle ahead. A process woken on the rising edge would
  // read the design's outputs after that edge in Verilator, and its drives would race the design.
  bit axi_lock = 1'b0;
  longint axi_ar_cycle = 0;
  longint axi_ar_edge = 0;
  longint step_write_edge = 0;
  longint step_read_edge [0:3] = '{default: 0};
  int step_address_writes = 0;
  int step_data_writes = 0;
  int step_read_requests = 0;
  int step_write_answers = 0;
  int step_read_answers = 0;
  logic [1:0] step_write_response = '0;
  logic [31:0] step_read_data [0:3] = '{default: '0};
  logic [1:0] step_read_response [0:3] = '{default: '0};

  task automatic fabric_wait(input int cycles);
    repeat (cycles) @(negedge s_axi_aclk);
  endtask

  // A process stands on a falling edge only once the clock has fallen, never just before it
  function automatic bit at_fabric_fall();
    return fabric_fall_ps == now_ps();
  endfunction

  // Take the master and stand on a falling edge, so that a caller already there loses no cycle
  task automatic axi_acquire();
    while (axi_lock) @(negedge s_axi_aclk);
    axi_lock = 1'b1;
    if (!at_fabric_fall()) @(negedge s_axi_aclk);
  endtask

  task automatic axi_release();
    axi_lock = 1'b0;
  endtask

  task automatic clear_steps();
    step_address_writes = 0;
    step_data_writes = 0;
    step_read_requests = 0;
    step_write_answers = 0;
    step_read_answers = 0;
  endtask

  // Advance one fabric cycle, withdrawing every request and taking every response of the coming edge
  // The edges kept here are the one that takes the read address (A) and the ones that raised s_axi_bvalid and
  // s_axi_rvalid, as long as the sequence held the ready high.
  task automatic axi_step();
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit write_answered;
    bit read_answered;
    address_taken = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    data_taken = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    read_taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    write_answered = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    read_answered = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
    if (read_taken) begin
      axi_ar_cycle = core_cycle;
      axi_ar_edge = fabric_edge + 1;
    end
    if (write_answered) begin
      step_write_response = s_axi_bresp;
      step_write_edge = fabric_edge;
    end
    if (read_answered) begin
      step_read_data[step_read_answers % 4] = s_axi_rdata;
      step_read_response[step_read_answers % 4] = s_axi_rresp;
      step_read_edge[step_read_answers % 4] = fabric_edge;
    end
    @(negedge s_axi_aclk);
    if (address_taken) begin
      s_axi_awvalid = 1'b0;
      step_address_writes++;
    end
    if (data_taken) begin
      s_axi_wvalid = 1'b0;
      step_data_writes++;
    end
    if (read_taken) begin
      s_axi_arvalid = 1'b0;
      step_read_requests++;
    end
    if (write_answered) step_write_answers++;
    if (read_answered) step_read_answers++;
  endtask

  // Serve single reads and writes in one process, which keeps the generated code small
  int axi_posted = 0;
  int axi_served = 0;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobes = '0;
  logic [31:0] reply_data = '0;
  logic [1:0] reply_response = '0;
  longint reply_write_edge = 0;
  longint reply_address_edge = 0;
  longint reply_data_edge = 0;

  initial begin : axi_server
    int waited;
    forever begin
      wait (axi_posted != axi_served);
      if (!at_fabric_fall()) @(negedge s_axi_aclk);
      clear_steps();
      reply_data = '0;
      reply_response = 2'b11;
      waited = 0;
      if (request_write) begin
        s_axi_awaddr = request_address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = request_data;
        s_axi_wstrb = request_strobes;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        while (step_write_answers == 0 && waited < AXI_TIMEOUT) begin
          axi_step();
          waited++;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        if (step_address_writes == 0 || step_data_writes == 0)
          fail($sformatf("AXI write of 0x%03h: address or data never taken", request_address));
        else if (step_write_answers == 0)
          fail($sformatf("AXI write of 0x%03h: no write response", request_address));
        else
          reply_response = step_write_response;
        reply_write_edge = step_write_edge;
      end else begin
        s_axi_araddr = request_address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        while (step_read_answers == 0 && waited < AXI_TIMEOUT) begin
          axi_step();
          waited++;
        end
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        if (step_read_requests == 0) begin
          fail($sformatf("AXI read of 0x%03h: s_axi_arready never rose", request_address));
        end else if (step_read_answers == 0) begin
          fail($sformatf("AXI read of 0x%03h: no read response", request_address));
        end else begin
          reply_data = step_read_data[0];
          reply_response = step_read_response[0];
          reply_address_edge = axi_ar_edge;
          reply_data_edge = step_read_edge[0];
        end
      end
      axi_served++;
    end
  end

  // Read one register, offered at once when the caller stands on a falling edge
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    while (axi_lock) @(negedge s_axi_aclk);
    axi_lock = 1'b1;
    request_write = 1'b0;
    request_address = address;
    axi_posted++;
    wait (axi_served == axi_posted);
    data = reply_data;
    response = reply_response;
    axi_lock = 1'b0;
  endtask

  // Write one register
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    while (axi_lock) @(negedge s_axi_aclk);
    axi_lock = 1'b1;
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    request_strobes = strobes;
    axi_posted++;
    wait (axi_served == axi_posted);
    response = reply_response;
    axi_lock = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                             input string label);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response || data !== expected)
      fail($sformatf("%s: read of 0x%03h returned %h with response %b, expected %h with %b",
                     label, address, data, response, expected, expected_response));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] expected_response, input string label);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    if (response !== expected_response)
      fail($sformatf("%s: write of 0x%03h answered %b, expected %b", label, address, response, expected_response));
  endtask

  task automatic read_counter(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== RESP_OKAY) fail($sformatf("counter read of 0x%03h answered %b", address, response));
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Stand on a falling edge from which a read loads its data at a given fabric edge or later
  task automatic wait_data_edge(input longint data_edge);
    if (!at_fabric_fall()) @(negedge s_axi_aclk);
    while (fabric_edge + 2 < data_edge) @(negedge s_axi_aclk);
  endtask

  // Fabric edge from which STATUS[0] surely shows the last change of core_rst_n
  // The state changes at core edge 3 or 4 after the pin and reaches the read path at fabric edge 2 or 3 after that.
  function automatic longint core_state_edge(input longint pin_ps);
    return fabric_after_core(core_edge_from(pin_ps, 4), 3) + 1;
  endfunction

  task automatic wait_core_state();
    wait_data_edge(core_state_edge(core_rise_ps > core_fall_ps ? core_rise_ps : core_fall_ps));
  endtask

  // Case loading
  function automatic int count_lines(input string path);
    int handle;
    int lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    lines = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 0 && line.getc(0) != "\n" && line.getc(0) != "\r") lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_file_check(input string path, input int expected_lines, input int limit);
    int lines;
    lines = count_lines(path);
    if (lines < 0) begin
      fail($sformatf("case file %s cannot be read", path));
      finish_run();
    end
    if (lines != expected_lines) begin
      fail($sformatf("case file %s has %0d lines, meta.hex gives %0d", path, lines, expected_lines));
      finish_run();
    end
    if (lines > limit) begin
      fail($sformatf("case file %s has %0d lines, the testbench holds %0d", path, lines, limit));
      finish_run();
    end
  endtask

  // Load cases in one process
  string load_name = "";
  int loads_posted = 0;
  int loads_served = 0;

  task automatic load_case(input string name);
    load_name = name;
    loads_posted++;
    wait (loads_served == loads_posted);
  endtask

  initial begin : case_loader
    string name;
    string folder;
    int lines;
    int loads;
    int covered;
    logic [5:0] next_slot;
    forever begin
      wait (loads_posted != loads_served);
      name = load_name;
      folder = {case_root, "/", name, "/"};
      lines = count_lines({folder, "meta.hex"});
      if (lines != 9) begin
        fail($sformatf("case %s: %smeta.hex missing or not 9 lines", name, folder));
        finish_run();
      end
      $readmemh({folder, "meta.hex"}, meta_mem);
      case_name = name;
      case_launches = int'(meta_mem[0]);
      case_triangles = int'(meta_mem[1]);
      case_nodes = int'(meta_mem[2]);
      case_results = int'(meta_mem[3]);
      case_cull = int'(meta_mem[4][1:0]);
      case_tests = int'(meta_mem[5]);
      case_flags = int'(meta_mem[6]);
      case_hits = int'(meta_mem[8]);

      // Read the beat files
      load_file_check({folder, "launch.hex"}, case_launches, MAX_LAUNCH);
      load_file_check({folder, "tri.hex"}, case_triangles, MAX_TRI);
      load_file_check({folder, "node.hex"}, case_nodes, MAX_NODE);
      load_file_check({folder, "result.hex"}, case_results, MAX_RESULT);
      if (case_launches > 0) $readmemh({folder, "launch.hex"}, launch_mem, 0, case_launches - 1);
      if (case_triangles > 0) $readmemh({folder, "tri.hex"}, tri_mem, 0, case_triangles - 1);
      if (case_nodes > 0) $readmemh({folder, "node.hex"}, node_mem, 0, case_nodes - 1);
      if (case_results > 0) $readmemh({folder, "result.hex"}, result_mem, 0, case_results - 1);

      // Check what the producers rely on
      loads = 0;
      covered = 0;
      case_first_slot = case_triangles > 0 ? int'(tri_mem[0][325:320]) : (case_nodes > 0 ? int'(node_mem[0][46:41]) : 0);
      next_slot = 6'(case_first_slot);
      for (int i = 0; i < case_nodes; i++) begin
        if (node_mem[i][5:0] != OWN_CORE) fail($sformatf("case %s: node beat %0d is not addressed to core 5", name, i));
        if (node_mem[i][51:47] > 5'd16) fail($sformatf("case %s: node beat %0d has %0d triangles", name, i, node_mem[i][51:47]));
        if (node_mem[i][46:41] != next_slot) fail($sformatf("case %s: node beat %0d breaks the slot ring order", name, i));
        next_slot = next_slot + 6'(node_mem[i][51:47]);
        covered += int'(node_mem[i][51:47]);
        if (node_mem[i][52]) loads++;
      end
      for (int i = 0; i < case_triangles; i++) begin
        if (tri_mem[i][331:326] != OWN_CORE) fail($sformatf("case %s: triangle beat %0d is not addressed to core 5", name, i));
        if (tri_mem[i][325:320] != 6'(case_first_slot + i)) fail($sformatf("case %s: triangle beat %0d breaks the slot ring order", name, i));
      end
      if (covered != case_triangles) fail($sformatf("case %s: node results covered %0d triangles of %0d", name, covered, case_triangles));
      if (case_launches != 32 * loads) fail($sformatf("case %s: %0d launches for %0d loads", name, case_launches, loads));
      if (case_results != 8 * loads) fail($sformatf("case %s: %0d result beats for %0d loads", name, case_results, loads));
      case_hit_records = 0;
      for (int i = 0; i < case_results; i++) begin
        for (int k = 0; k < 4; k++) if (result_mem[i][64*k +: 64] != NO_HIT_RECORD) case_hit_records++;
      end
      if (case_hits < case_hit_records || case_hits > case_tests)
        fail($sformatf("case %s: meta.hex gives %0d hits, outside %0d to %0d", name, case_hits, case_hit_records, case_tests));
      note($sformatf("case %s: %0d launches, %0d triangles, %0d node results, %0d result beats, %0d tests, %0d hits, cull mode %0d, flags %0h",
                     name, case_launches, case_triangles, case_nodes, case_results, case_tests, case_hits, case_cull, case_flags));
      loads_served++;
    end
  end

  // Counter baseline of the running case
  logic [31:0] base_tests = '0;
  logic [31:0] base_hits = '0;
  logic [31:0] base_nodes = '0;
  logic [31:0] base_rays = '0;

  task automatic read_baseline();
    read_counter(ADDR_TEST_COUNT, base_tests);
    read_counter(ADDR_HIT_COUNT, base_hits);
    read_counter(ADDR_NODE_COUNT, base_nodes);
    read_counter(ADDR_RAY_COUNT, base_rays);
  endtask

  task automatic write_ctrl(input bit dispatch, input bit count, input int cull);
    logic [31:0] value;
    value = {26'b0, 2'(cull), 2'b00, count, dispatch};
    expect_write(ADDR_CTRL, value, 4'hF, RESP_OKAY, "CTRL write");
    core_wait(8);
  endtask

  // Producers and consumer
  task automatic arm_producers(input bit restart_ring);
    if (restart_ring) ring_position = 0;
    slot_offset = (ring_position - case_first_slot) & 63;
    launch_next = 0;
    tri_next = 0;
    node_next = 0;
    node_cover = 0;
    launch_count = case_launches;
    tri_count = case_triangles;
    node_count = case_nodes;
    nodes_first = case_flags[0];
    result_received = 0;
    result_count = case_results;
    consumer_enable = 1'b1;
    last_progress = core_cycle;
  endtask

  task automatic start_streams();
    @(negedge core_clk);
    last_progress = core_cycle;
    launch_enable = 1'b1;
    tri_enable = 1'b1;
    node_enable = 1'b1;
  endtask

  task automatic stop_producers();
    launch_enable = 1'b0;
    tri_enable = 1'b0;
    node_enable = 1'b0;
  endtask

  task automatic begin_case(input string name, input bit restart_ring);
    @(negedge core_clk);
    load_case(name);
    write_ctrl(1'b1, 1'b1, case_cull);
    read_baseline();
    @(negedge core_clk);
    arm_producers(restart_ring);
    start_streams();
  endtask

  // Check a finished case in one process for every caller, which keeps the generated code small
  int checks_posted = 0;
  int checks_served = 0;

  task automatic wait_case_done();
    checks_posted++;
    wait (checks_served == checks_posted);
  endtask

  initial begin : case_checker
    int tenth;
    logic [31:0] tests;
    logic [31:0] hits;
    logic [31:0] nodes;
    logic [31:0] rays;
    forever begin
      wait (checks_posted != checks_served);
      tenth = 1;
      while (result_received < result_count || launch_next < launch_count || tri_next < tri_count
             || node_next < node_count) begin
        @(negedge core_clk);
        if (core_cycle - last_progress > longint'(STALL_CYCLES)) begin
          fail($sformatf("%s stalled for %0d cycles: %0d/%0d launches, %0d/%0d triangles, %0d/%0d node results, %0d/%0d result beats, credits %0d/%0d",
                         case_name, STALL_CYCLES, launch_next, launch_count, tri_next, tri_count, node_next, node_count,
                         result_received, result_count, tri_credits, node_credits));
          finish_run();
        end
        if (result_count > 0 && result_received * 10 >= tenth * result_count && tenth <= 10) begin
          note($sformatf("%s: %0d/%0d result beats", case_name, result_received, result_count));
          tenth = result_received * 10 / result_count + 1;
        end
      end
      stop_producers();
      ring_position = (ring_position + case_triangles) & 63;
      core_wait(300);
      consumer_enable = 1'b0;

      // Every staging slot and queue entry is free again
      if (tri_credits != TRI_CREDITS || node_credits != NODE_CREDITS)
        fail($sformatf("%s: %0d triangle and %0d node credits held after the case, expected %0d and %0d",
                       case_name, tri_credits, node_credits, TRI_CREDITS, NODE_CREDITS));

      // Counters moved by the case
      read_counter(ADDR_TEST_COUNT, tests);
      read_counter(ADDR_HIT_COUNT, hits);
      read_counter(ADDR_NODE_COUNT, nodes);
      read_counter(ADDR_RAY_COUNT, rays);
      tests = tests - base_tests;
      hits = hits - base_hits;
      nodes = nodes - base_nodes;
      rays = rays - base_rays;
      if (tests != 32'(case_tests)) fail($sformatf("%s: TEST_COUNT rose by %0d, expected %0d", case_name, tests, case_tests));
      if (nodes != 32'(case_nodes)) fail($sformatf("%s: NODE_COUNT rose by %0d, expected %0d", case_name, nodes, case_nodes));
      if (rays != 32'(case_launches)) fail($sformatf("%s: RAY_COUNT rose by %0d, expected %0d", case_name, rays, case_launches));
      if (hits != 32'(case_hits)) fail($sformatf("%s: HIT_COUNT rose by %0d, expected %0d", case_name, hits, case_hits));
      note($sformatf("%s done: %0d result beats checked, %0d tests, %0d hits, %0d node results, %0d launches counted",
                     case_name, result_received, tests, hits, nodes, rays));
      checks_served++;
    end
  end

  // Throughput over the steady part of a case

  // Poll TEST_COUNT and keep the first reads past 20% and 90% of the case's tests. The node results
  // sent are no measure here, because the producer runs up to a queue's depth ahead of the lanes.
  task automatic measure_window(input string figure);
    logic [31:0] count;
    logic [31:0] start_count;
    logic [31:0] end_count;
    longint start_cycle;
    longint end_cycle;
    bit started;

    started = 1'b0;
    start_count = '0;
    start_cycle = 0;
    end_count = '0;
    end_cycle = 0;
    count = '0;
    while (count - base_tests < 32'(case_tests * 9 / 10) && result_received < result_count) begin
      read_counter(ADDR_TEST_COUNT, count);
      if (!started && count - base_tests >= 32'(case_tests / 5)) begin
        started = 1'b1;
        start_count = count;
        start_cycle = axi_ar_cycle;
      end
      end_count = count;
      end_cycle = axi_ar_cycle;
    end
    if (!started || end_count - base_tests < 32'(case_tests * 9 / 10) || end_count <= start_count) begin
      fail($sformatf("%s: TEST_COUNT never crossed 20%% and 90%% of %0d tests", case_name, case_tests));
    end else begin
      note($sformatf("%s: %0d tests in %0d core cycles", case_name, end_count - start_count, end_cycle - start_cycle));
      $display("FIGURE %s %.2f", figure, real'(end_cycle - start_cycle) / real'(end_count - start_count));
    end
  endtask

  // Resets
  task automatic request_core_reset(input bit save, input int delay, input int length);
    request_save = save;
    request_delay = delay;
    request_length = length;
    reset_requests++;
  endtask

  task automatic wait_core_reset_done(input int count);
    while (resets_done < count) @(negedge core_clk);
  endtask

  task automatic release_fabric_reset_at_power_on();
    fabric_wait(fabric_reset_cycles + 2);
    drive_fabric_reset(1'b1);
    fabric_released_once = 1'b1;
  endtask

  task automatic power_up();
    fork
      release_fabric_reset_at_power_on();
      wait_core_reset_done(1);
    join
    fabric_wait(4);
    note("both resets released");
  endtask

  // Check the credit grant after a core reset with the streams held
  task automatic check_credit_grant();
    longint quiet_since;
    int last_tri;
    int last_node;
    int waited;
    last_tri = -1;
    last_node = -1;
    quiet_since = core_cycle;
    waited = 0;
    while (waited < 800) begin
      @(negedge core_clk);
      waited++;
      if (tri_credits != last_tri || node_credits != last_node) begin
        last_tri = tri_credits;
        last_node = node_credits;
        quiet_since = core_cycle;
      end
      if (tri_credits >= TRI_CREDITS && node_credits >= NODE_CREDITS && core_cycle - quiet_since > 64) break;
    end
    if (tri_credits != TRI_CREDITS || node_credits != NODE_CREDITS)
      fail($sformatf("credit grant after the core reset: %0d credit_tri and %0d credit_node pulses, expected %0d and %0d",
                     tri_credits, node_credits, TRI_CREDITS, NODE_CREDITS));
    else
      note($sformatf("credit grant: %0d credit_tri and %0d credit_node pulses", tri_credits, node_credits));
  endtask

  // Fabric reset for the minimum length, then a register read in the first cycle after it
  task automatic fabric_reset_then_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    @(negedge s_axi_aclk);
    drive_fabric_reset(1'b0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    fabric_wait(fabric_reset_cycles);
    drive_fabric_reset(1'b1);
    axi_read(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("first read after the fabric reset answered %b", response));
  endtask

  // Workload and sparse cases with their throughput figures
  task automatic run_measured(input string name, input string figure, input bit bursts);
    power_up();
    burst_mode = bursts;
    other_tri_percent = 50;
    other_node_percent = 30;
    begin_case(name, 1'b1);
    fork
      measure_window(figure);
      wait_case_done();
    join
  endtask

  task automatic run_backpressure();
    power_up();
    other_tri_percent = 30;
    other_node_percent = 30;
    ready_percent = 50;
    stall_percent = 4;
    begin_case("backpressure", 1'b1);
    wait_case_done();
  endtask

  task automatic run_random();
    power_up();
    launch_gap_percent = int'(main_word() % 40);
    tri_gap_percent = int'(main_word() % 60);
    node_gap_percent = int'(main_word() % 60);
    other_tri_percent = int'(main_word() % 80);
    other_node_percent = int'(main_word() % 80);
    ready_percent = 30 + int'(main_word() % 70);
    stall_percent = int'(main_word() % 6);
    note($sformatf("seed %0d: gaps %0d/%0d/%0d percent, other beats %0d/%0d percent, ready %0d percent, stalls %0d percent",
                   seed, launch_gap_percent, tri_gap_percent, node_gap_percent, other_tri_percent,
                   other_node_percent, ready_percent, stall_percent));
    begin_case("random", 1'b1);
    wait_case_done();
  endtask

  task automatic run_review();
    power_up();
    other_tri_percent = 20;
    other_node_percent = 20;
    begin_case("review", 1'b1);
    if (nodes_first) note("node results sent before their triangles");
    else note("node results sent independently of their triangles");
    wait_case_done();
    begin_case("held_launch", 1'b0);
    wait_case_done();
    run_triangles_behind("slot_reuse");
  endtask

  task automatic run_fp();
    string names [3];
    names = '{"fp_cull0", "fp_cull1", "fp_cull2"};
    power_up();
    other_tri_percent = 20;
    other_node_percent = 20;
    foreach (names[i]) begin
      begin_case(names[i], 1'b0);
      expect_read(ADDR_CTRL, {26'b0, 2'(case_cull), 4'b0011}, RESP_OKAY, "CTRL cull mode");
      wait_case_done();
    end
    begin_case("fp_limits", 1'b0);
    wait_case_done();
  endtask

  // Core reset in mid-traffic, then the reset_after case
  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] count;
    logic [1:0] response;

    power_up();
    row_delay = 6;
    other_tri_percent = 100;
    other_node_percent = 100;
    begin_case("reset_traffic", 1'b1);
    if (case_results == 0) fail("reset_traffic has no result beats to interrupt");

    // Reset in mid-traffic while a load is open, spending saved credits in the cycles around it
    while (node_next < case_nodes * 40 / 100 || node_next >= node_count
           || launch_accepted[node_mem[node_next][8:6]] < 32 * (eow_sent[node_mem[node_next][8:6]] + 1))
      @(negedge core_clk);
    note($sformatf("core reset requested after %0d/%0d node results and %0d/%0d result beats",
                   node_next, case_nodes, result_received, result_count));
    request_core_reset(1'b1, 10, core_reset_cycles);
    while (core_pin) @(negedge core_clk);
    note($sformatf("core_rst_n low after %0d/%0d result beats and a burst on %0d triangle and %0d node credits",
                   result_received, result_count, tri_credits_saved, node_credits_saved));

    // Ask the register file while the core is in reset
    fork
      begin
        fabric_wait(4);
        status = '0;
        for (int i = 0; i < 8 && status[0] !== 1'b1; i++) axi_read(ADDR_STATUS, status, response);
        if (status[0] !== 1'b1) fail("STATUS never showed the core reset");
        axi_read(ADDR_TEST_COUNT, count, response);
        if (axi_ar_cycle > pin_low_cycle + longint'(core_reset_cycles))
          fail("the counter read could not be issued while core_rst_n was low");
        else if (count !== 32'h0 || response !== RESP_OKAY)
          fail($sformatf("TEST_COUNT read during the core reset returned %h with response %b", count, response));
        else
          note("STATUS and TEST_COUNT answered during the core reset");
      end
      begin
        core_wait(3);
        consumer_enable = 1'b0;
        stop_producers();
        load_case("reset_after");
        arm_producers(1'b1);
        launch_enable = 1'b1;
      end
    join
    wait_core_reset_done(2);
    note($sformatf("core_rst_n released after %0d cycles; from 4 cycles before it fell to 8 after, %0d own triangle and %0d own node beats arrived",
                   core_reset_cycles, near_reset_tri, near_reset_node));

    // Launch offered in the first cycle, credits granted once
    if (!launch_offered_at_release) fail("no launch offered in the first cycle after the core reset");
    check_credit_grant();
    if (launch_next == 0) fail("no launch accepted in the credit grant window after the core reset");
    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after the core reset");
    expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "ID after the core reset");
    base_tests = '0;
    base_hits = '0;
    base_nodes = '0;
    base_rays = '0;
    write_ctrl(1'b1, 1'b1, case_cull);
    start_streams();
    wait_case_done();
    note($sformatf("%0d triangle and %0d node beats for other copies passed through", passed_tri, passed_node));
  endtask

  // Fabric reset during a write and during a counter read, with traffic running
  task automatic run_fabric_reset();
    logic [31:0] earlier;
    logic [31:0] after;
    logic [31:0] data;
    logic [1:0] response;

    power_up();
    other_tri_percent = 40;
    other_node_percent = 40;
    begin_case("reset_traffic", 1'b1);
    if (case_cull != 0 && case_cull != 3)
      fail("reset_traffic must use cull mode 0 or 3, because a fabric reset restores the CTRL reset value");

    // Reset during a write to CTRL, its response held back
    while (result_received < result_count / 4) @(negedge s_axi_aclk);
    read_counter(ADDR_TEST_COUNT, earlier);
    axi_acquire();
    clear_steps();
    s_axi_awaddr = ADDR_CTRL;
    s_axi_wdata = 32'h0000_0003;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    axi_step();
    axi_release();
    note("fabric reset during a CTRL write");
    fabric_reset_then_read(ADDR_TEST_COUNT, after);
    if (after < earlier || after > 32'(case_tests))
      fail($sformatf("first TEST_COUNT after the fabric reset is %0d, expected %0d to %0d", after, earlier, case_tests));
    expect_read(ADDR_CTRL, CTRL_RESET, RESP_OKAY, "CTRL after the fabric reset");
    expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "ID after the fabric reset");

    // Reset in the middle of a counter read, its response held back
    while (result_received < result_count * 6 / 10) @(negedge s_axi_aclk);
    read_counter(ADDR_TEST_COUNT, earlier);
    axi_acquire();
    clear_steps();
    s_axi_araddr = ADDR_TEST_COUNT;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    repeat (3) axi_step();
    axi_release();
    note("fabric reset during a TEST_COUNT read");
    fabric_reset_then_read(ADDR_TEST_COUNT, after);
    if (after < earlier || after > 32'(case_tests))
      fail($sformatf("first TEST_COUNT after the fabric reset is %0d, expected %0d to %0d", after, earlier, case_tests));

    // Counts survive, and the first read after a reset gives them
    wait_case_done();
    fabric_reset_then_read(ADDR_TEST_COUNT, data);
    if (data != 32'(case_tests)) fail($sformatf("TEST_COUNT after an idle fabric reset is %0d, expected %0d", data, case_tests));
    expect_read(ADDR_RAY_COUNT, 32'(case_launches), RESP_OKAY, "RAY_COUNT after the fabric reset");
    expect_read(ADDR_NODE_COUNT, 32'(case_nodes), RESP_OKAY, "NODE_COUNT after the fabric reset");
    axi_read(ADDR_STATUS, data, response);
    if (data !== 32'h0 || response !== RESP_OKAY) fail("STATUS shows a core reset after a fabric reset alone");
    note($sformatf("%0d triangle and %0d node beats for other copies passed through", passed_tri, passed_node));
  endtask

  // Both resets together from whatever state the simulator starts in
  task automatic run_both_resets();
    logic [31:0] data;
    logic [1:0] response;

    core_wait(6);
    note("asserting both resets together");
    request_core_reset(1'b0, 0, core_reset_cycles);
    fork
      begin
        @(negedge core_rst_n);
        load_case("reset_after");
        arm_producers(1'b1);
        launch_enable = 1'b1;
      end
      begin
        @(negedge core_rst_n);
        drive_fabric_reset(1'b0);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        fabric_wait(fabric_reset_cycles);
        drive_fabric_reset(1'b1);
        fabric_released_once = 1'b1;
        axi_read(ADDR_TEST_COUNT, data, response);
        if (data !== 32'h0 || response !== RESP_OKAY)
          fail($sformatf("first TEST_COUNT after both resets read %h with response %b", data, response));
      end
      wait_core_reset_done(1);
    join
    note("both resets released");
    check_credit_grant();
    expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "ID after both resets");
    expect_read(ADDR_CTRL, CTRL_RESET, RESP_OKAY, "CTRL after both resets");
    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after both resets");
    base_tests = '0;
    base_hits = '0;
    base_nodes = '0;
    base_rays = '0;
    write_ctrl(1'b1, 1'b1, case_cull);
    start_streams();
    wait_case_done();
  endtask

  // Crossing windows

  // Launches in the log taken at core edge `number` or earlier
  function automatic int launches_through(input longint number);
    int count;
    count = 0;
    foreach (launch_log[i]) if (launch_log[i] <= number) count++;
    return count;
  endfunction

  function automatic bit launch_at(input longint number);
    foreach (launch_log[i]) if (launch_log[i] == number) return 1'b1;
    return 1'b0;
  endfunction

  // Offer every lane of some warps, one launch a cycle, and log the edges that take them
  task automatic stream_launches(input int first_warp, input int warps);
    @(negedge core_clk);
    launch_enable = 1'b0;
    for (int i = 0; i < 32 * warps; i++) begin
      launch_mem[i] = '0;
      launch_mem[i][232:230] = 3'(first_warp + i / 32);
      launch_mem[i][237:233] = 5'(i % 32);
    end
    launch_next = 0;
    launch_count = 32 * warps;
    launch_log.delete();
    launch_log_on = 1'b1;
    last_progress = core_cycle;
    launch_enable = 1'b1;
  endtask

  task automatic wait_launches();
    while (launch_next < launch_count) begin
      @(negedge core_clk);
      if (core_cycle - last_progress > 2000) begin
        fail("launches not accepted");
        finish_run();
      end
    end
    launch_enable = 1'b0;
    launch_log_on = 1'b0;
  endtask

  // Change count_enable with a CTRL write while launches stream
  // With W the fabric edge that completes the write, a launch taken at core edge 2 after W or later is counted by
  // the new value, one taken at edge 0 or earlier by the old, and one taken at edge 1 by either.
  task automatic count_enable_window(input bit enable, input int first_warp);
    logic [31:0] start_count;
    logic [31:0] end_count;
    logic [1:0] response;
    longint edge_one;
    int counted;
    int old_side;
    int either;
    int lowest;
    int highest;

    write_ctrl(1'b1, !enable, 0);
    read_counter(ADDR_RAY_COUNT, start_count);
    stream_launches(first_warp, 2);
    while (launch_log.size() < 8) @(negedge core_clk);
    axi_write(ADDR_CTRL, {30'b0, enable, 1'b1}, 4'hF, response);
    wait_launches();
    read_counter(ADDR_RAY_COUNT, end_count);
    if (response !== RESP_OKAY) fail($sformatf("CTRL write of count_enable %0d answered %b", enable, response));

    // Count the launches on each side of the window
    edge_one = core_after_fabric(reply_write_edge, 1);
    old_side = launches_through(edge_one - 1);
    either = launches_through(edge_one) - old_side;
    counted = int'(end_count - start_count);
    lowest = enable ? launch_log.size() - old_side - either : old_side;
    highest = lowest + either;
    if (!launch_at(edge_one - 1) || !launch_at(edge_one) || !launch_at(edge_one + 1))
      fail($sformatf("count_enable window: no launch at one of core edges %0d to %0d around the write", edge_one - 1,
                     edge_one + 1));
    else if (counted < lowest || counted > highest)
      fail($sformatf("count_enable to %0d at fabric edge %0d (core edge 1 is %0d): RAY_COUNT rose by %0d for %0d launches, expected %0d to %0d",
                     enable, reply_write_edge, edge_one, counted, launch_log.size(), lowest, highest));
    else
      note($sformatf("count_enable to %0d: RAY_COUNT rose by %0d for %0d launches, window %0d to %0d", enable, counted,
                     launch_log.size(), lowest, highest));
  endtask

  // Read RAY_COUNT while launches stream
  // Each read waits until the acknowledge of the one before is surely seen low, so its request rises at the
  // fabric edge after A. The snapshot is then taken at core edge S, 3 or 4 after the request, s_axi_rvalid rises
  // at fabric edge 3 or 4 after S, and the word counts the launches taken at core edge S - 3 or earlier.
  task automatic snapshot_window(input int first_warp);
    logic [31:0] start_count;
    logic [31:0] word;
    longint quiet_edge;
    longint request;
    longint answer;
    int reads;
    bit timely;
    bit matched;
    string expected;

    read_counter(ADDR_RAY_COUNT, start_count);
    quiet_edge = fabric_after_core(core_after_fabric(reply_data_edge, 4), 3);
    stream_launches(first_warp, 4);
    reads = 0;
    while (launch_next < launch_count) begin
      axi_acquire();
      while (fabric_edge + 1 < quiet_edge) @(negedge s_axi_aclk);
      clear_steps();
      s_axi_araddr = ADDR_RAY_COUNT;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      for (int i = 0; i < AXI_TIMEOUT && step_read_answers == 0; i++) axi_step();
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      axi_release();
      if (step_read_answers == 0) begin
        fail("RAY_COUNT read while launches stream never answered");
        break;
      end

      // Find the snapshot edges that fit the answer, and the words they allow
      word = step_read_data[0] - start_count;
      request = axi_ar_edge + 1;
      answer = step_read_edge[0];
      timely = 1'b0;
      matched = 1'b0;
      expected = "";
      for (longint snapshot = core_after_fabric(request, 3); snapshot <= core_after_fabric(request, 4); snapshot++) begin
        if (answer == fabric_after_core(snapshot, 3) || answer == fabric_after_core(snapshot, 4)) begin
          timely = 1'b1;
          expected = {expected, $sformatf(" %0d", launches_through(snapshot - 3))};
          if (int'(word) == launches_through(snapshot - 3)) matched = 1'b1;
        end
      end
      if (!timely)
        fail($sformatf("RAY_COUNT read with its request at fabric edge %0d answered at edge %0d, outside edges %0d to %0d",
                       request, answer, fabric_after_core(core_after_fabric(request, 3), 3),
                       fabric_after_core(core_after_fabric(request, 4), 4)));
      else if (!matched)
        fail($sformatf("RAY_COUNT read with its request at fabric edge %0d returned %0d launches, expected one of%s",
                       request, word, expected));
      reads++;
      quiet_edge = fabric_after_core(core_after_fabric(answer, 4), 3);
    end
    wait_launches();
    if (reads < 3) fail($sformatf("only %0d RAY_COUNT reads while %0d launches streamed", reads, launch_log.size()));
    else note($sformatf("%0d RAY_COUNT reads while %0d launches streamed, each within its window", reads, launch_log.size()));
  endtask

  // STATUS[0] that a read loaded at a fabric edge returns, 0 or 1, or 2 for either
  // A read loaded up to fabric edge 2 after the earliest change of the state, core edge 3 after the pin, shows
  // the old state, and one loaded from core_state_edge() on the new. The pin was high long before it fell.
  function automatic int core_state_read(input longint data_edge);
    longint rise_old;
    longint rise_new;
    rise_old = core_rise_ps < core_fall_ps ? NEVER : fabric_after_core(core_edge_from(core_rise_ps, 3), 2);
    rise_new = core_rise_ps < core_fall_ps ? NEVER : core_state_edge(core_rise_ps);
    if (data_edge <= fabric_after_core(core_edge_from(core_fall_ps, 3), 2)) return 0;
    if (data_edge < core_state_edge(core_fall_ps)) return 2;
    if (data_edge <= rise_old) return 1;
    if (data_edge < rise_new) return 2;
    return 0;
  endfunction

  // Poll STATUS across a core reset, with a counter read after each STATUS read that shows the reset
  // A counter read loaded while STATUS[0] surely reads 1 must be answered with 0 at the fabric edge after A. The
  // bits of bounds record the reads seen at the last edge that must show the old state and the first that must
  // show the new one, at the fall and at the rise.
  task automatic status_reset_window(input int delay, inout bit [3:0] bounds);
    logic [31:0] data;
    logic [1:0] response;
    longint data_edge;
    longint stop_edge;
    int expected;
    int reset_count;
    bit counter;

    wait_core_state();
    reset_count = resets_done + 1;
    request_core_reset(1'b0, delay, core_reset_cycles);
    counter = 1'b0;
    stop_edge = NEVER;
    while (fabric_edge < stop_edge) begin
      axi_read(counter ? ADDR_RAY_COUNT : ADDR_STATUS, data, response);
      data_edge = reply_address_edge + 1;
      expected = core_state_read(data_edge);
      if (response !== RESP_OKAY) begin
        fail($sformatf("read of 0x%03h across a core reset answered %b", counter ? ADDR_RAY_COUNT : ADDR_STATUS, response));
      end else if (counter) begin
        if (expected == 1 && (data !== 32'h0 || reply_data_edge != data_edge))
          fail($sformatf("RAY_COUNT read in the core reset loaded at fabric edge %0d returned %0d at edge %0d, expected 0 at edge %0d",
                         data_edge, data, reply_data_edge, data_edge));
      end else if (data[31:1] !== 31'h0 || (expected < 2 && data[0] !== 1'(expected))) begin
        fail($sformatf("STATUS loaded at fabric edge %0d read %h, expected STATUS[0] %0d (pin fell at %.3f ns, rose at %.3f ns)",
                       data_edge, data, expected, real'(core_fall_ps) / 1000.0, real'(core_rise_ps) / 1000.0));
      end
      if (!counter) begin
        if (data_edge == fabric_after_core(core_edge_from(core_fall_ps, 3), 2)) bounds[0] = 1'b1;
        if (data_edge == core_state_edge(core_fall_ps)) bounds[1] = 1'b1;
        if (core_rise_ps > core_fall_ps && data_edge == fabric_after_core(core_edge_from(core_rise_ps, 3), 2)) bounds[2] = 1'b1;
        if (core_rise_ps > core_fall_ps && data_edge == core_state_edge(core_rise_ps)) bounds[3] = 1'b1;
      end
      counter = !counter && data[0] === 1'b1 && !core_pin;
      if (resets_done >= reset_count && stop_edge == NEVER)
        stop_edge = core_state_edge(core_rise_ps) + 3;
    end
  endtask

  // Counter reads cut by a reset at every point of the snapshot handshake
  task automatic launch_rays(input int first_lane, input int count);
    @(negedge core_clk);
    launch_enable = 1'b0;
    for (int i = 0; i < count; i++) begin
      launch_mem[i] = '0;
      launch_mem[i][237:233] = 5'(first_lane + i);
    end
    launch_next = 0;
    launch_count = count;
    last_progress = core_cycle;
    launch_enable = 1'b1;
    while (launch_next < count) begin
      @(negedge core_clk);
      if (core_cycle - last_progress > 2000) begin
        fail("launches not accepted");
        finish_run();
      end
    end
    launch_enable = 1'b0;
  endtask

  task automatic wait_counter(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    data = '1;
    for (int i = 0; i < 20 && data != expected; i++) begin
      read_counter(address, data);
      if (data != expected) fabric_wait(4);
    end
    if (data != expected) fail($sformatf("%s: counter 0x%03h reads %0d, expected %0d", label, address, data, expected));
  endtask

  task automatic run_reset_phase();
    logic [31:0] data;
    string outcomes;
    int reset_count;
    int core_steps;
    int fabric_steps;
    int passes;
    bit [3:0] bounds;

    power_up();

    // STATUS[0] across core resets that fall at other points of the polls
    // The polls load their data every third fabric edge, so each pass moves the reset by a core cycle and a
    // third of a fabric cycle more than the one before.
    bounds = '0;
    passes = 0;
    while (passes < STATUS_PASSES && bounds != 4'hF) begin
      status_reset_window(passes + int'(passes * fabric_half_ps / (3 * core_half_ps)), bounds);
      passes++;
    end
    if (bounds != 4'hF) fail($sformatf("STATUS polls across %0d core resets missed a bound of the windows (%b)", passes, bounds));
    else note($sformatf("STATUS[0] polled across %0d core resets, with reads at both bounds of each window", passes));
    wait_core_reset_done(resets_done);
    check_credit_grant();

    reset_count = resets_done;
    core_steps = 40;
    fabric_steps = 20;

    // Core reset k core cycles after the read starts
    outcomes = "";
    for (int k = 0; k <= core_steps; k++) begin
      launch_rays(0, 5);
      wait_counter(ADDR_RAY_COUNT, 32'd5, "RAY_COUNT before the core reset");
      axi_acquire();
      clear_steps();
      s_axi_araddr = ADDR_RAY_COUNT;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      request_core_reset(1'b0, k, core_reset_cycles);
      for (int i = 0; i < AXI_TIMEOUT && step_read_answers == 0; i++) axi_step();
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      axi_release();
      data = step_read_data[0];
      if (step_read_answers == 0) fail($sformatf("counter read hung with the core reset %0d cycles after it began", k));
      else if (data != 32'd0 && data != 32'd5)
        fail($sformatf("counter read with the core reset %0d cycles after it began returned %0d", k, data));
      reset_count++;
      wait_core_reset_done(reset_count);
      wait_counter(ADDR_RAY_COUNT, 32'd0, "RAY_COUNT after the core reset");
      if (step_read_answers == 0) outcomes = {outcomes, "-"};
      else outcomes = {outcomes, $sformatf("%0d", data)};
      if (k % 10 == 0) note($sformatf("core reset %0d cycles into a counter read: read returned %0d", k, data));
    end
    note($sformatf("reads cut by a core reset at 0 to %0d cycles returned %s", core_steps, outcomes));

    // Fabric reset k fabric cycles after the read starts
    for (int k = 0; k <= fabric_steps; k++) begin
      launch_rays(k, 1);
      wait_counter(ADDR_RAY_COUNT, 32'(k + 1), "RAY_COUNT before the fabric reset");
      axi_acquire();
      clear_steps();
      s_axi_araddr = ADDR_RAY_COUNT;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      repeat (k) axi_step();
      axi_release();
      fabric_reset_then_read(ADDR_RAY_COUNT, data);
      if (data != 32'(k + 1))
        fail($sformatf("first read after a fabric reset %0d cycles into a counter read returned %0d, expected %0d",
                       k, data, k + 1));
      if (k % 5 == 0) note($sformatf("fabric reset %0d cycles into a counter read: next read returned %0d", k, data));
    end

    // Traffic afterwards
    request_core_reset(1'b0, 0, core_reset_cycles);
    reset_count++;
    wait_core_reset_done(reset_count);
    begin_case("reset_after", 1'b1);
    wait_case_done();
  endtask

  // Read responses hold between transfers
  // Read data and response may change only at the edge that raises s_axi_rvalid, or in a fabric reset.
  // A change is excused when the sample before it or its own sample falls where the domain may be in reset.
  bit read_hold_armed = 1'b0;
  logic read_valid_before = 1'b0;
  logic [33:0] read_beat_before = '0;
  bit read_reset_before = 1'b1;

  always @(posedge s_axi_aclk) begin : read_hold_check
    logic [33:0] beat;
    bit in_reset;
    longint driven;
    beat = {s_axi_rresp, s_axi_rdata};
    driven = fabric_edge - 1;
    in_reset = fabric_may_reset(driven) || s_axi_aresetn !== 1'b1;
    if (driven >= 3 && fabric_released_once) begin
      if (read_hold_armed && !in_reset && !read_reset_before && beat !== read_beat_before
          && !(read_valid_before === 1'b0 && s_axi_rvalid === 1'b1))
        fail($sformatf("s_axi_rresp and s_axi_rdata changed from %b %h to %b %h while s_axi_rvalid went from %b to %b",
                       read_beat_before[33:32], read_beat_before[31:0], beat[33:32], beat[31:0],
                       read_valid_before, s_axi_rvalid));
      read_hold_armed = 1'b1;
    end
    read_valid_before = s_axi_rvalid;
    read_beat_before = beat;
    read_reset_before = in_reset;
  end

  // Node results ahead of their triangles on slots used before
  // Every slot has held a triangle of an earlier case. The node results go out first and each triangle
  // follows TRICKLE_CYCLES after the one before, so each test reaches the dispatcher before its triangle.
  localparam int TRICKLE_CYCLES = 24;

  task automatic run_triangles_behind(input string name);
    int sent;

    @(negedge core_clk);
    load_case(name);
    write_ctrl(1'b1, 1'b1, case_cull);
    read_baseline();
    @(negedge core_clk);
    arm_producers(1'b0);
    launch_enable = 1'b1;
    node_enable = 1'b1;
    fork
      wait_case_done();
      begin
        while (node_next < node_count && node_next < NODE_CREDITS) @(negedge core_clk);
        note($sformatf("%s: %0d node results sent, triangles follow one every %0d cycles", case_name, node_next,
                       TRICKLE_CYCLES));
        while (tri_next < tri_count) begin
          sent = tri_next;
          tri_enable = 1'b1;
          while (tri_next == sent) @(negedge core_clk);
          tri_enable = 1'b0;
          core_wait(TRICKLE_CYCLES);
        end
      end
    join
  endtask

  // Node results taken while dispatch is stopped
  // The dispatcher holds the slots of at most two node results, and the compactor holds a batch for the
  // dispatcher and fills another, each with the lanes of at most four node results. The count assumes
  // node results that carry tests and no node result in flight when the producers were armed.
  localparam int STOPPED_NODE_LIMIT = 10;

  task automatic check_taken_while_stopped(input int cycles);
    int taken;
    core_wait(cycles);
    taken = node_credits + node_next - NODE_CREDITS;
    note($sformatf("with dispatch stopped the block took %0d of the %0d node results sent", taken, node_next));
    if (node_next >= node_count || node_credits != 0)
      fail("with dispatch stopped the producer ran out of node results before the block stopped taking them");
    else if (taken > STOPPED_NODE_LIMIT)
      fail($sformatf("with dispatch stopped the block took %0d node results, at most %0d expected", taken,
                     STOPPED_NODE_LIMIT));
  endtask

  // Register file
  task automatic run_axi();
    logic [31:0] launches_before;
    logic [11:0] unmapped [6];
    logic [11:0] read_only [6];
    int waited;

    unmapped = '{12'h00C, 12'h020, 12'h024, 12'h100, 12'h7FC, 12'hFFC};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_TEST_COUNT, ADDR_HIT_COUNT, ADDR_NODE_COUNT, ADDR_RAY_COUNT};
    power_up();

    // Reset values
    note("register reset values");
    expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "ID");
    expect_read(ADDR_CTRL, CTRL_RESET, RESP_OKAY, "CTRL reset value");
    wait_core_state();
    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS");
    expect_read(ADDR_TEST_COUNT, 32'h0, RESP_OKAY, "TEST_COUNT reset value");
    expect_read(ADDR_HIT_COUNT, 32'h0, RESP_OKAY, "HIT_COUNT reset value");
    expect_read(ADDR_NODE_COUNT, 32'h0, RESP_OKAY, "NODE_COUNT reset value");
    expect_read(ADDR_RAY_COUNT, 32'h0, RESP_OKAY, "RAY_COUNT reset value");
    expect_read(12'h003, ID_VALUE, RESP_OKAY, "ID with address bits 1:0 set");
    expect_read(12'h006, CTRL_RESET, RESP_OKAY, "CTRL with address bits 1:0 set");

    // Unmapped addresses
    note("unmapped addresses");
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, RESP_SLVERR, "unmapped read");
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped write");
    end
    expect_read(ADDR_TEST_COUNT, 32'h0, RESP_OKAY, "TEST_COUNT after an unmapped read");
    expect_read(ADDR_CTRL, CTRL_RESET, RESP_OKAY, "CTRL after unmapped writes");

    // Read-only registers ignore writes
    note("writes to read-only registers");
    foreach (read_only[i]) expect_write(read_only[i], 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "read-only write");
    expect_read(ADDR_ID, ID_VALUE, RESP_OKAY, "ID after a write");
    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after a write");
    expect_read(ADDR_TEST_COUNT, 32'h0, RESP_OKAY, "TEST_COUNT after a write");
    expect_read(ADDR_HIT_COUNT, 32'h0, RESP_OKAY, "HIT_COUNT after a write");
    expect_read(ADDR_NODE_COUNT, 32'h0, RESP_OKAY, "NODE_COUNT after a write");
    expect_read(ADDR_RAY_COUNT, 32'h0, RESP_OKAY, "RAY_COUNT after a write");
    expect_read(ADDR_CTRL, CTRL_RESET, RESP_OKAY, "CTRL after read-only writes");

    // CTRL fields and byte strobes
    note("CTRL fields and byte strobes");
    expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "CTRL all ones");
    expect_read(ADDR_CTRL, 32'h0000_0033, RESP_OKAY, "CTRL unused bits");
    expect_write(ADDR_CTRL, 32'h0000_0000, 4'h0, RESP_OKAY, "CTRL no strobes");
    expect_read(ADDR_CTRL, 32'h0000_0033, RESP_OKAY, "CTRL after a write without strobes");
    expect_write(ADDR_CTRL, 32'h0000_0000, 4'hE, RESP_OKAY, "CTRL upper strobes");
    expect_read(ADDR_CTRL, 32'h0000_0033, RESP_OKAY, "CTRL after a write to the upper bytes");
    expect_write(ADDR_CTRL, 32'hFFFF_FF12, 4'h1, RESP_OKAY, "CTRL byte 0");
    expect_read(ADDR_CTRL, 32'h0000_0012, RESP_OKAY, "CTRL after a byte 0 write");
    expect_write(ADDR_CTRL, 32'h0000_0021, 4'hF, RESP_OKAY, "CTRL cull mode 2");
    expect_read(ADDR_CTRL, 32'h0000_0021, RESP_OKAY, "CTRL cull mode 2");
    expect_write(ADDR_CTRL, CTRL_RESET, 4'hF, RESP_OKAY, "CTRL restore");
    expect_read(ADDR_CTRL, CTRL_RESET, RESP_OKAY, "CTRL restored");

    // Data phase ahead of the address, then the address ahead of the data
    note("write data and address in either order");
    axi_acquire();
    clear_steps();
    s_axi_wdata = 32'h0000_0013;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    repeat (3) axi_step();
    s_axi_awaddr = ADDR_CTRL;
    s_axi_awvalid = 1'b1;
    for (waited = 0; waited < AXI_TIMEOUT && step_write_answers == 0; waited++) axi_step();
    s_axi_bready = 1'b0;
    axi_release();
    if (step_write_answers == 0) fail("write with data first never answered");
    else if (step_write_response !== RESP_OKAY) fail("write with data first answered with an error");
    expect_read(ADDR_CTRL, 32'h0000_0013, RESP_OKAY, "CTRL written data first");
    axi_acquire();
    clear_steps();
    s_axi_awaddr = ADDR_CTRL;
    s_axi_awvalid = 1'b1;
    s_axi_bready = 1'b1;
    repeat (3) axi_step();
    s_axi_wdata = 32'h0000_0003;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    for (waited = 0; waited < AXI_TIMEOUT && step_write_answers == 0; waited++) axi_step();
    s_axi_bready = 1'b0;
    axi_release();
    if (step_write_answers == 0) fail("write with the address first never answered");
    else if (step_write_response !== RESP_OKAY) fail("write with the address first answered with an error");
    expect_read(ADDR_CTRL, CTRL_RESET, RESP_OKAY, "CTRL written address first");

    // Read and write of CTRL offered in the same cycle, responses held back
    note("read and write in the same cycle, back-pressure on B and R");
    axi_acquire();
    clear_steps();
    s_axi_awaddr = ADDR_CTRL;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_0011;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDR_CTRL;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (40) axi_step();
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) fail("write and read responses not both offered");
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    for (waited = 0; waited < AXI_TIMEOUT && (step_write_answers == 0 || step_read_answers == 0); waited++) begin
      axi_step();
      if (step_write_answers > 0) s_axi_bready = 1'b0;
      if (step_read_answers > 0) s_axi_rready = 1'b0;
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_release();
    if (step_write_answers == 0 || step_read_answers == 0) begin
      fail("read or write beside each other never answered");
    end else begin
      if (step_write_response !== RESP_OKAY) fail("CTRL write beside a read answered with an error");
      if (step_read_response[0] !== RESP_OKAY || (step_read_data[0] !== CTRL_RESET && step_read_data[0] !== 32'h0000_0011))
        fail($sformatf("CTRL read beside a write returned %h, expected the old or the new value", step_read_data[0]));
    end
    expect_read(ADDR_CTRL, 32'h0000_0011, RESP_OKAY, "CTRL after a write beside a read");

    // Two reads with R held back
    axi_acquire();
    clear_steps();
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    for (waited = 0; waited < AXI_TIMEOUT && step_read_requests == 0; waited++) axi_step();
    s_axi_araddr = ADDR_CTRL;
    s_axi_arvalid = 1'b1;
    repeat (6) axi_step();
    s_axi_rready = 1'b1;
    for (waited = 0; waited < AXI_TIMEOUT && step_read_answers < 2; waited++) axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_release();
    if (step_read_answers < 2) fail("two reads with R held back: not both answered");
    else if (step_read_data[0] !== ID_VALUE || step_read_data[1] !== 32'h0000_0011)
      fail($sformatf("two reads with R held back returned %h and %h, expected %h and 00000011",
                     step_read_data[0], step_read_data[1], ID_VALUE));

    // Crossing windows of count_enable and the counter snapshot, then a core reset to empty the warps
    note("count_enable and RAY_COUNT against launches around their crossings");
    count_enable_window(1'b0, 0);
    count_enable_window(1'b1, 2);
    snapshot_window(4);
    request_core_reset(1'b0, 0, core_reset_cycles);
    wait_core_reset_done(resets_done + 1);
    check_credit_grant();

    // Enables: launches uncounted, then tests held back by dispatch_enable
    note("count_enable and dispatch_enable with traffic");
    @(negedge core_clk);
    load_case("sparse");
    write_ctrl(1'b0, 1'b0, case_cull);
    base_tests = '0;
    base_hits = '0;
    base_nodes = '0;
    base_rays = '0;
    arm_producers(1'b1);
    launch_enable = 1'b1;
    while (core_cycle - last_progress < 300) @(negedge core_clk);
    launches_before = 32'(launch_next);
    expect_read(ADDR_RAY_COUNT, 32'h0, RESP_OKAY, "RAY_COUNT with count_enable low");
    write_ctrl(1'b0, 1'b1, case_cull);
    tri_enable = 1'b1;
    node_enable = 1'b1;
    check_taken_while_stopped(300);
    core_wait(1500);
    expect_read(ADDR_TEST_COUNT, 32'h0, RESP_OKAY, "TEST_COUNT with dispatch_enable low");
    expect_read(ADDR_HIT_COUNT, 32'h0, RESP_OKAY, "HIT_COUNT with dispatch_enable low");
    expect_read(ADDR_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS with node results queued and dispatch_enable low");
    base_rays = -launches_before;
    last_progress = core_cycle;
    write_ctrl(1'b1, 1'b1, case_cull);
    note($sformatf("dispatch enabled with %0d launches taken uncounted", launches_before));
    wait_case_done();
  endtask

  // Idle flag

  // Fabric edges that bound the data of a STATUS read after a CTRL write completed at fabric edge W
  // idle_state follows the write at core edge 3 or 4 after W and reaches the read path at fabric edge 2 or 3 after
  // that, so data loaded up to edge 2 after the earliest change shows the old flag and from edge 4 after the
  // latest change the new one.
  function automatic longint flag_old_edge(input longint write_edge);
    return fabric_after_core(core_after_fabric(write_edge, 3), 2);
  endfunction

  function automatic longint flag_new_edge(input longint write_edge);
    return fabric_after_core(core_after_fabric(write_edge, 4), 4);
  endfunction

  // Read STATUS until bit 1 takes a value, with a time-out
  task automatic wait_flag(input bit expected, input string label, output int reads);
    logic [31:0] status;
    logic [1:0] response;
    status = {30'b0, !expected, 1'b0};
    for (reads = 0; reads < FLAG_POLLS && status[1] !== expected; reads++) begin
      axi_read(ADDR_STATUS, status, response);
      if (response !== RESP_OKAY || status[31:2] !== 30'b0 || status[0] !== 1'b0)
        fail($sformatf("%s: STATUS read %h with response %b", label, status, response));
    end
    if (status[1] !== expected) fail($sformatf("%s: STATUS[1] not %0d after %0d reads", label, expected, reads));
  endtask

  // Write CTRL and offer a STATUS read some fabric cycles after the write
  // s_axi_bready stays high, so the write completes at the edge that raises s_axi_bvalid (W), and the read loads
  // its data at the edge after the one that takes its address.
  longint race_write_edge = 0;
  longint race_data_edge = 0;

  task automatic race_status(input logic [31:0] value, input int offset, output logic [31:0] status);
    int steps;
    axi_acquire();
    clear_steps();
    s_axi_awaddr = ADDR_CTRL;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = ADDR_STATUS;
    s_axi_rready = 1'b1;
    for (steps = 0; steps < AXI_TIMEOUT && (step_write_answers == 0 || step_read_answers == 0); steps++) begin
      if (steps == offset) s_axi_arvalid = 1'b1;
      axi_step();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_release();
    status = step_read_data[0];
    race_write_edge = step_write_edge;
    race_data_edge = axi_ar_edge + 1;
    if (step_write_answers == 0 || step_read_answers == 0 || step_write_response !== RESP_OKAY
        || step_read_response[0] !== RESP_OKAY)
      fail($sformatf("CTRL write raced by a STATUS read %0d cycles later: not both answered with OKAY", offset));
  endtask

  // Race STATUS reads against a set or a clear of dispatch_enable with no test queued
  // The reads move one fabric cycle later each time, from the write's own cycle until they load their data
  // RACE_BEYOND edges past the window.
  task automatic race_flag(input bit set, input string figure);
    logic [31:0] status;
    longint old_edge;
    longint new_edge;
    longint distance;
    int reads;
    int first_new;
    bit early_seen;
    bit late_seen;
    string outcomes;
    string change;

    change = "clear";
    if (set) change = "set";
    first_new = -1;
    early_seen = 1'b0;
    late_seen = 1'b0;
    outcomes = "";
    for (int offset = 0; offset < RACE_OFFSETS && !late_seen; offset++) begin
      // Bring the flag to its old value
      // A poll may see the flag from before the last race's set until that set has reached the read path.
      if (set) begin
        if (offset > 0) wait_data_edge(flag_new_edge(race_write_edge));
        expect_write(ADDR_CTRL, 32'h0000_0002, 4'hF, RESP_OKAY, "CTRL clear before a race");
        wait_flag(1'b1, "flag before a race against a set", reads);
      end else begin
        expect_write(ADDR_CTRL, CTRL_RESET, 4'hF, RESP_OKAY, "CTRL set before a race");
        wait_data_edge(flag_new_edge(reply_write_edge));
        expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS before a race against a clear");
      end

      // Hold the read to the window of its write
      race_status(set ? CTRL_RESET : 32'h0000_0002, offset, status);
      old_edge = flag_old_edge(race_write_edge);
      new_edge = flag_new_edge(race_write_edge);
      distance = race_data_edge - race_write_edge;
      outcomes = {outcomes, $sformatf(" %0d:%0d", distance, status[1])};
      if (status[1] === !set) begin
        if (first_new < 0 || distance < first_new) first_new = int'(distance);
        if (race_data_edge <= old_edge)
          fail($sformatf("STATUS loaded at fabric edge %0d after the %s at edge %0d showed the new flag, which may show from edge %0d",
                         race_data_edge, change, race_write_edge, old_edge + 1));
      end else if (race_data_edge >= new_edge) begin
        fail($sformatf("STATUS loaded at fabric edge %0d after the %s at edge %0d returned the old flag, which may show until edge %0d",
                       race_data_edge, change, race_write_edge, new_edge - 1));
      end
      if (race_data_edge <= old_edge) early_seen = 1'b1;
      if (race_data_edge >= new_edge + RACE_BEYOND) late_seen = 1'b1;
    end
    note($sformatf("reads raced against the %s (fabric edges from W:STATUS[1]):%s", change, outcomes));
    if (!early_seen || !late_seen)
      fail($sformatf("reads raced against the %s did not reach both sides of the window", change));
    if (first_new < 0) fail($sformatf("no read raced against the %s returned the new flag", change));
    else $display("FIGURE %s %0d", figure, first_new);
  endtask

  // One warp of single tests with a stop of dispatch
  // With gap below zero the clear is offered at the first falling edge SWEEP_LAST + 2 core cycles ahead, and the
  // node results are released so that the first one comes offset core cycles before the clear. Otherwise the
  // node results queue with dispatch stopped, and a set is followed gap fabric cycles after its response by a
  // clear with a STATUS read offered beside it.
  int stale_reads = 0;

  task automatic idle_point(input int offset, input int gap, output int finished);
    logic [31:0] tests_idle;
    logic [31:0] hits_idle;
    logic [31:0] tests_later;
    logic [31:0] hits_later;
    logic [31:0] tests;
    logic [31:0] hits;
    logic [31:0] nodes;
    logic [31:0] rays;
    logic [31:0] status;
    longint offer_ps;
    longint set_edge;
    int reads;
    int waited;

    // Load the warp and its triangles in the first culling mode
    @(negedge core_clk);
    expect_write(ADDR_CTRL, gap < 0 ? 32'h0000_0013 : 32'h0000_0012, 4'hF, RESP_OKAY, "CTRL for the first culling mode");
    read_baseline();
    @(negedge core_clk);
    arm_producers(1'b0);
    first_mode_records = 0;
    first_mode_hits = 0;
    hit_records = 0;
    either_mode = 1'b1;
    node_start_cycle = gap < 0 ? NEVER : 0;
    launch_enable = 1'b1;
    tri_enable = 1'b1;
    node_enable = 1'b1;
    while (launch_next < launch_count || tri_next < tri_count) begin
      @(negedge core_clk);
      if (core_cycle - last_progress > 2000) begin
        fail("idle sweep: launches or triangles not taken");
        finish_run();
      end
    end
    core_wait(16);

    if (gap < 0) begin
      // Release the node results and clear dispatch_enable at a fixed distance
      axi_acquire();
      offer_ps = core_edge_time(core_edge + SWEEP_LAST + 2);
      offer_ps = fabric_edge_time(fabric_edge_from(offer_ps - fabric_half_ps, 1)) + fabric_half_ps;
      node_start_cycle = core_edge_from(offer_ps, 0) - longint'(offset);
      while (fabric_fall_ps < offer_ps) @(negedge s_axi_aclk);
      clear_steps();
      s_axi_awaddr = ADDR_CTRL;
      s_axi_wdata = 32'h0000_0012;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      for (waited = 0; waited < AXI_TIMEOUT && step_write_answers == 0; waited++) axi_step();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      axi_release();
      if (step_write_answers == 0 || step_write_response !== RESP_OKAY) fail("idle sweep: clear of dispatch_enable not answered");
    end else begin
      // Queued node results do not count, then a short set
      core_wait(100);
      expect_read(ADDR_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS with node results queued");
      expect_write(ADDR_CTRL, 32'h0000_0013, 4'hF, RESP_OKAY, "CTRL set before a clear");
      set_edge = reply_write_edge;
      fabric_wait(gap);
      race_status(32'h0000_0012, 0, status);
      if (status[1] === 1'b1) stale_reads++;

      // The first poll must load its data once the set has reached the read path, which the register block's
      // spacing of the write responses ensures unless the core clock is slow against the fabric clock.
      wait_data_edge(flag_new_edge(set_edge));
    end

    // Poll from the clear's response, then change the culling mode while idle
    wait_flag(1'b1, "idle sweep", reads);
    expect_write(ADDR_CTRL, 32'h0000_0022, 4'hF, RESP_OKAY, "CTRL for the second culling mode");
    read_counter(ADDR_TEST_COUNT, tests_idle);
    read_counter(ADDR_HIT_COUNT, hits_idle);
    core_wait(IDLE_WAIT);
    read_counter(ADDR_TEST_COUNT, tests_later);
    read_counter(ADDR_HIT_COUNT, hits_later);
    expect_read(ADDR_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS while dispatch stays stopped");
    if (tests_later != tests_idle || hits_later != hits_idle)
      fail($sformatf("idle sweep at %0d: TEST_COUNT moved from %0d to %0d and HIT_COUNT from %0d to %0d after STATUS[1] read 1",
                     offset, tests_idle - base_tests, tests_later - base_tests, hits_idle - base_hits, hits_later - base_hits));
    finished = int'(tests_idle - base_tests);

    // Finish the warp in the second mode
    expect_write(ADDR_CTRL, 32'h0000_0023, 4'hF, RESP_OKAY, "CTRL dispatch in the second culling mode");
    wait_data_edge(flag_new_edge(reply_write_edge));
    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS with dispatch enabled again");
    while (result_received < result_count || node_next < node_count) begin
      @(negedge core_clk);
      if (core_cycle - last_progress > longint'(STALL_CYCLES)) begin
        fail($sformatf("idle sweep: %0d/%0d node results, %0d/%0d result beats", node_next, node_count,
                       result_received, result_count));
        finish_run();
      end
    end
    stop_producers();
    ring_position = (ring_position + case_triangles) & 63;
    core_wait(200);
    consumer_enable = 1'b0;
    either_mode = 1'b0;
    if (tri_credits != TRI_CREDITS || node_credits != NODE_CREDITS)
      fail($sformatf("idle sweep: %0d triangle and %0d node credits after the warp", tri_credits, node_credits));

    // Each record shows the mode its test ran in, and the counters agree
    read_counter(ADDR_TEST_COUNT, tests);
    read_counter(ADDR_HIT_COUNT, hits);
    read_counter(ADDR_NODE_COUNT, nodes);
    read_counter(ADDR_RAY_COUNT, rays);
    if (tests - base_tests != 32'(case_tests) || nodes - base_nodes != 32'(case_nodes)
        || rays - base_rays != 32'(case_launches))
      fail($sformatf("idle sweep: %0d tests, %0d node results and %0d launches counted", tests - base_tests,
                     nodes - base_nodes, rays - base_rays));
    if (first_mode_records != finished || first_mode_hits != int'(hits_idle - base_hits))
      fail($sformatf("idle sweep at %0d: %0d records (%0d hits) from the first mode, the counters gave %0d tests (%0d hits) before the stop",
                     offset, first_mode_records, first_mode_hits, finished, hits_idle - base_hits));
    if (hits - base_hits != 32'(hit_records))
      fail($sformatf("idle sweep: HIT_COUNT rose by %0d, the records hold %0d hits", hits - base_hits, hit_records));
  endtask

  // Delays from the release of a single test's node result to the rise of idle_state that the reads allow
  // One bit per core cycle of delay, for the miss (kind 0) and the hit (kind 1). rise_window lets the synchronizer
  // follow at fabric edge 2 or 3 after the rise, as the interface gives it for any pair of clocks. rise_exact takes
  // edge 2 unless edge 1 coincides with the rise, as a simulation without delays does, so that the reads of
  // enough phases leave it one delay.
  bit [RISE_RANGE-1:0] rise_window [2];
  bit [RISE_RANGE-1:0] rise_exact [2];

  function automatic void rise_read(input int kind, input longint start, input longint data_edge, input logic flag);
    longint change;
    longint first;
    bit coincide;
    for (int delay = 0; delay < RISE_RANGE; delay++) begin
      change = core_edge_time(start + delay);
      first = fabric_edge_from(change, 1);
      coincide = fabric_edge_time(first) == change;
      if (flag === 1'b1 && first + 1 >= data_edge) begin
        rise_window[kind][delay] = 1'b0;
        rise_exact[kind][delay] = 1'b0;
      end
      if (flag !== 1'b1 && first + 2 < data_edge) rise_window[kind][delay] = 1'b0;
      if (flag !== 1'b1 && (coincide ? first + 2 : first + 1) < data_edge) rise_exact[kind][delay] = 1'b0;
    end
  endfunction

  function automatic int lowest_delay(input bit [RISE_RANGE-1:0] delays);
    for (int delay = 0; delay < RISE_RANGE; delay++) if (delays[delay]) return delay;
    return -1;
  endfunction

  function automatic int highest_delay(input bit [RISE_RANGE-1:0] delays);
    for (int delay = RISE_RANGE - 1; delay >= 0; delay--) if (delays[delay]) return delay;
    return -1;
  endfunction

  // Data edge of a read that splits the delays still open after a start, or -1 where this start allows none
  // A read loaded at fabric edge 2 after a rise shows 1 for that delay and every shorter one, and 0 for a longer
  // delay whose rise meets a later fabric edge.
  function automatic longint split_edge(input int kind, input longint start);
    longint top;
    longint first;
    int highest;
    highest = highest_delay(rise_exact[kind]);
    if ($countones(rise_exact[kind]) < 2) return -1;
    top = fabric_edge_from(core_edge_time(start + highest), 1);
    for (int delay = 0; delay < highest; delay++) begin
      first = fabric_edge_from(core_edge_time(start + delay), 1);
      if (rise_exact[kind][delay] && first < top) return first + 2;
    end
    return -1;
  endfunction

  // Poll STATUS[1] after a single test whose dispatch is stopped while it runs
  // The node result is released at a fixed core cycle of the lane frame, and the clear is offered at the first
  // falling edge CLEAR_CORE_CYCLES core cycles later, while the test is in flight. Back-to-back reads load their
  // data every third fabric edge, so the polls start when one of them lands on an edge that splits the delays
  // still open, or else poll_delay fabric cycles after the clear's response.
  task automatic flag_rise(input string name, input int kind, input int poll_delay);
    logic [31:0] status;
    logic [1:0] response;
    logic [31:0] tests;
    logic [31:0] hits;
    longint start;
    longint target;
    int ones;
    int waited;

    @(negedge core_clk);
    load_case(name);
    expect_write(ADDR_CTRL, {26'b0, 2'(case_cull), 4'b0011}, 4'hF, RESP_OKAY, "CTRL before one test");
    read_baseline();
    @(negedge core_clk);
    arm_producers(1'b0);
    node_start_cycle = NEVER;
    launch_enable = 1'b1;
    tri_enable = 1'b1;
    node_enable = 1'b1;
    while (launch_next < launch_count || tri_next < tri_count) begin
      @(negedge core_clk);
      if (core_cycle - last_progress > 2000) begin
        fail("one test: launches or triangles not taken");
        finish_run();
      end
    end
    core_wait(16);

    // Send the node result and stop dispatch while its test runs
    // Waiting whole lane frames moves the start against the fabric clock, unless the periods are in step.
    while ((core_cycle - release_cycle) % 10 != 0) @(negedge core_clk);
    for (int frames = 0; frames < SPLIT_FRAMES && split_edge(kind, core_cycle + 2) < 0; frames++) core_wait(10);
    start = core_cycle + 2;
    node_start_cycle = start;
    axi_acquire();
    while (fabric_fall_ps < core_edge_time(start + CLEAR_CORE_CYCLES)) @(negedge s_axi_aclk);
    clear_steps();
    s_axi_awaddr = ADDR_CTRL;
    s_axi_wdata = {26'b0, 2'(case_cull), 4'b0010};
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (waited = 0; waited < AXI_TIMEOUT && step_write_answers == 0; waited++) axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    target = split_edge(kind, start);
    if (target < 0) repeat (poll_delay) axi_step();
    else while ((target - fabric_edge - 2) % 3 != 0) axi_step();
    axi_release();

    // Poll until three reads show 1, which must not fall back
    ones = 0;
    for (int i = 0; i < FLAG_POLLS && ones < 3; i++) begin
      axi_read(ADDR_STATUS, status, response);
      rise_read(kind, start, reply_address_edge + 1, status[1]);
      if (status[1] === 1'b1) ones++;
      else if (ones > 0) fail($sformatf("%s: STATUS[1] fell back to 0 with dispatch stopped", name));
    end
    if (ones == 0) fail($sformatf("%s: STATUS[1] never read 1 after its test", name));

    // Finish the warp and check the record and the counters
    expect_write(ADDR_CTRL, {26'b0, 2'(case_cull), 4'b0011}, 4'hF, RESP_OKAY, "CTRL after one test");
    while (result_received < result_count) begin
      @(negedge core_clk);
      if (core_cycle - last_progress > longint'(STALL_CYCLES)) begin
        fail($sformatf("%s: %0d/%0d result beats", name, result_received, result_count));
        finish_run();
      end
    end
    stop_producers();
    ring_position = (ring_position + case_triangles) & 63;
    core_wait(100);
    consumer_enable = 1'b0;
    read_counter(ADDR_TEST_COUNT, tests);
    read_counter(ADDR_HIT_COUNT, hits);
    if (tests - base_tests != 32'(case_tests) || hits - base_hits != 32'(case_hits))
      fail($sformatf("%s: %0d tests and %0d hits counted", name, tests - base_tests, hits - base_hits));
  endtask

  // Whether a rising edge of one clock can coincide with one of the other at these periods and phase
  function automatic bit edges_can_meet();
    longint divisor;
    longint other;
    longint rest;
    divisor = 2 * core_half_ps;
    other = 2 * fabric_half_ps;
    while (other != 0) begin
      rest = divisor % other;
      divisor = other;
      other = rest;
    end
    return (fabric_phase_ps + core_half_ps - fabric_half_ps) % divisor == 0;
  endfunction

  // A hit stays in flight through the reciprocal and the hit update, after it has left its lane
  // Each round starts with a core reset one cycle longer than the round before, released at a fixed point of the
  // fabric clock, so the lane frame meets the fabric clock at a new phase. Rounds go on until the reads leave one
  // delay for the miss and one for the hit. Where edges of the two clocks coincide, a rise on such an edge may
  // show at either of two fabric edges, and the reads may leave more than one delay.
  task automatic hit_extra_time();
    string names [2];
    int reset_count;
    int rounds;
    int extra_low;
    int extra_high;
    int window_low;
    int window_high;

    names = '{"idle_one_cull2", "idle_one_cull1"};
    rise_window = '{default: '1};
    rise_exact = '{default: '1};
    reset_count = resets_done;
    rounds = 0;
    while (rounds < HIT_ROUNDS && ($countones(rise_exact[0]) != 1 || $countones(rise_exact[1]) != 1)) begin
      @(negedge s_axi_aclk);
      @(negedge core_clk);
      request_core_reset(1'b0, 0, core_reset_cycles + rounds);
      reset_count++;
      wait_core_reset_done(reset_count);
      check_credit_grant();
      ring_position = 0;
      foreach (names[kind]) for (int poll_delay = 0; poll_delay < 3; poll_delay++) flag_rise(names[kind], kind, poll_delay);
      rounds++;
      note($sformatf("round %0d: a miss leaves delays %0d to %0d, a hit %0d to %0d", rounds,
                     lowest_delay(rise_exact[0]), highest_delay(rise_exact[0]),
                     lowest_delay(rise_exact[1]), highest_delay(rise_exact[1])));
    end

    // Hold the difference to the windows, then to what the reads leave
    if (rise_window[0] == '0 || rise_window[1] == '0 || rise_exact[0] == '0 || rise_exact[1] == '0) begin
      fail("the STATUS[1] reads after a single test fit no rise of idle_state");
      return;
    end
    window_low = lowest_delay(rise_window[1]) - highest_delay(rise_window[0]);
    window_high = highest_delay(rise_window[1]) - lowest_delay(rise_window[0]);
    extra_low = lowest_delay(rise_exact[1]) - highest_delay(rise_exact[0]);
    extra_high = highest_delay(rise_exact[1]) - lowest_delay(rise_exact[0]);
    note($sformatf("idle_state rose %0d to %0d core cycles after a miss's node result and %0d to %0d after a hit's",
                   lowest_delay(rise_exact[0]), highest_delay(rise_exact[0]), lowest_delay(rise_exact[1]),
                   highest_delay(rise_exact[1])));
    if (HIT_EXTRA_CYCLES < window_low || HIT_EXTRA_CYCLES > window_high)
      fail($sformatf("the windows put the rise after a hit %0d to %0d core cycles after the rise after a miss, expected %0d",
                     window_low, window_high, HIT_EXTRA_CYCLES));
    else if (extra_low == extra_high)
      $display("FIGURE flag_hit_extra_cycles %0d", extra_low);
    else if (!edges_can_meet())
      fail($sformatf("after %0d rounds the reads leave %0d to %0d core cycles between the rises, and no edges coincide",
                     rounds, extra_low, extra_high));
    else
      note($sformatf("edges of the two clocks coincide, and the reads leave %0d to %0d core cycles between the rises",
                     extra_low, extra_high));
    if ((HIT_EXTRA_CYCLES < extra_low || HIT_EXTRA_CYCLES > extra_high) && extra_low == extra_high)
      fail($sformatf("STATUS[1] rose %0d core cycles later after a hit than after a miss, expected %0d", extra_low,
                     HIT_EXTRA_CYCLES));
    else if (HIT_EXTRA_CYCLES < extra_low || HIT_EXTRA_CYCLES > extra_high)
      fail($sformatf("STATUS[1] rose %0d to %0d core cycles later after a hit than after a miss, expected %0d",
                     extra_low, extra_high, HIT_EXTRA_CYCLES));
  endtask

  // Flag across a core reset, a fabric reset and both, each from a stopped and idle block
  task automatic idle_resets();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    longint long_reset;
    int reads;
    int reset_count;

    // Core reset alone keeps CTRL
    reset_count = resets_done;
    expect_write(ADDR_CTRL, 32'h0000_0002, 4'hF, RESP_OKAY, "CTRL stop before the core reset");
    wait_flag(1'b1, "flag before the core reset", reads);
    request_core_reset(1'b0, 0, core_reset_cycles);
    while (core_pin) @(negedge core_clk);
    status = '0;
    for (int i = 0; i < 8 && status[0] !== 1'b1; i++) axi_read(ADDR_STATUS, status, response);
    if (status !== 32'h0000_0003) fail($sformatf("STATUS during a core reset with dispatch stopped read %h", status));
    reset_count++;
    wait_core_reset_done(reset_count);
    check_credit_grant();
    expect_read(ADDR_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS after a core reset with dispatch stopped");
    expect_read(ADDR_CTRL, 32'h0000_0002, RESP_OKAY, "CTRL after a core reset");

    // Fabric reset alone restores dispatch_enable
    fabric_reset_then_read(ADDR_STATUS, data);
    if (data !== 32'h0) fail($sformatf("first STATUS after a fabric reset with dispatch stopped read %h", data));
    expect_read(ADDR_CTRL, CTRL_RESET, RESP_OKAY, "CTRL after a fabric reset");

    // Both together, the fabric released first
    // The core reset lasts at least as long as the fabric reset and the read after it.
    long_reset = core_edge_from(fabric_edge_time(fabric_edge + fabric_reset_cycles + 8), 0) - core_edge;
    if (long_reset < core_reset_cycles) long_reset = core_reset_cycles;
    expect_write(ADDR_CTRL, 32'h0000_0002, 4'hF, RESP_OKAY, "CTRL stop before both resets");
    wait_flag(1'b1, "flag before both resets", reads);
    request_core_reset(1'b0, 0, int'(long_reset));
    @(negedge core_rst_n);
    @(negedge s_axi_aclk);
    drive_fabric_reset(1'b0);
    fabric_wait(fabric_reset_cycles);
    drive_fabric_reset(1'b1);
    axi_read(ADDR_STATUS, status, response);
    if (status !== 32'h0000_0001)
      fail($sformatf("first STATUS after the fabric reset, the core still in reset, read %h", status));
    reset_count++;
    wait_core_reset_done(reset_count);
    check_credit_grant();
    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after both resets");
    expect_read(ADDR_CTRL, CTRL_RESET, RESP_OKAY, "CTRL after both resets");
    ring_position = 0;
  endtask

  task automatic run_idle();
    string outcomes;
    int finished;
    int previous_finished;
    int steps_seen;

    power_up();
    other_tri_percent = 20;
    other_node_percent = 20;
    wait_core_state();
    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after power-up");

    // Keep the second mode's records beside the first mode's case
    load_case("idle_cull2");
    for (int i = 0; i < 8; i++) result_alt_mem[i] = result_mem[i];
    load_case("idle_cull1");

    // Reads raced against the set and the clear (DR-33)
    note("STATUS reads raced against writes of dispatch_enable");
    race_flag(1'b1, "status_set_edge");
    race_flag(1'b0, "status_clear_edge");
    outcomes = "";
    for (int gap = 0; gap < 3; gap++) begin
      idle_point(0, gap, finished);
      outcomes = {outcomes, $sformatf(" %0d", finished)};
    end
    note($sformatf("a set followed by a clear 0 to 2 cycles after its response let%s tests finish", outcomes));
    note($sformatf("a STATUS read offered with such a clear returned a stale 1 in %0d of 3 tries", stale_reads));

    // Clear swept across the first issues of a warp (DR-32)
    note("clear of dispatch_enable swept across test issues");
    outcomes = "";
    previous_finished = -1;
    steps_seen = 0;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      idle_point(offset, -1, finished);
      if (previous_finished >= 0 && finished != previous_finished) steps_seen++;
      previous_finished = finished;
      outcomes = {outcomes, $sformatf(" %0d", finished)};
    end
    note($sformatf("tests finished before the stop, clear %0d to %0d core cycles after the first node result:%s",
                   SWEEP_FIRST, SWEEP_LAST, outcomes));
    if (steps_seen < 3) fail("the sweep did not straddle enough issues");

    // Resets, the flag's wait for a hit record, and one more warp
    note("STATUS[1] across the resets");
    idle_resets();
    note("STATUS[1] after a single hit and a single miss");
    hit_extra_time();
    load_case("idle_cull1");
    idle_point(SWEEP_LAST, -1, finished);
  endtask

  // Run selection
  longint limit_ns = 0;

  initial begin
    string seed_text;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%s", seed_text)) seed = seed_text.atoi();
    driver_random = next_random(32'h1234_5678 ^ 32'(seed) * 32'h9E37_79B9);
    consumer_random = next_random(32'h8765_4321 ^ 32'(seed) * 32'h85EB_CA6B);
    main_random = next_random(32'h0BAD_F00D ^ 32'(seed) * 32'hC2B2_AE35);

    // Start from the simulator's own state in the reset run that asks for it
    wait (clocks_set);
    if (test_name == "both_resets") begin
      core_pin = 1'b1;
      core_rst_n = 1'b1;
      core_reset_changed(1'b1);
      drive_fabric_reset(1'b1);
      reset_state = RESET_IDLE;
    end
    note($sformatf("run %s, core clock %.3f ns, fabric clock %.3f ns from %.3f ns, cases in %s", test_name,
                   real'(2 * core_half_ps) / 1000.0, real'(2 * fabric_half_ps) / 1000.0,
                   real'(fabric_phase_ps) / 1000.0, case_root));

    case (test_name)
      "workload": run_measured("workload", "cycles_per_test", 1'b1);
      "sparse": run_measured("sparse", "sparse_cycles_per_test", 1'b0);
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      "reset_phase": run_reset_phase();
      "axi": run_axi();
      "idle": run_idle();
      "fp": run_fp();
      "review": run_review();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  // A run may take its time in either clock, so the default limit is the later of a number of edges of each.
  initial begin
    longint limit_ps;
    wait (clocks_set);
    limit_ps = core_edge_time(WATCHDOG_CORE_CYCLES);
    if (fabric_edge_time(WATCHDOG_FABRIC_CYCLES) > limit_ps) limit_ps = fabric_edge_time(WATCHDOG_FABRIC_CYCLES);
    if ($value$plusargs("limit_ns=%d", limit_ns)) limit_ps = 1000 * limit_ns;
    /* verilator lint_off ZERODLY */
    #(real'(limit_ps) / 1000.0);
    /* verilator lint_on ZERODLY */
    fail($sformatf("watchdog: run %s still going after %.1f ns", test_name, real'(limit_ps) / 1000.0));
    finish_run();
  end

endmodule
