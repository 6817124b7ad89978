// Register block crossing testbench

`timescale 1ns / 1ps

module crossing_unit_tb;

  localparam int LANES = 2;
  localparam int SHOWN_ERRORS = 5;
  localparam int REACH_EDGES = 6;
  localparam int CHANGE_SPACING = 4;
  localparam int RING = 16;
  localparam int MODE = 0;
  localparam int ENABLE = 1;

  // Run length and seed
  int     runs = 8;
  longint run_cycles = 25000;
  longint seed = 20261227;

  // Stop at once on a bench fault
  task automatic stop_fail(input string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Draw from a xorshift state
  function automatic logic [63:0] word(inout logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int below(inout logic [63:0] state, input int limit);
    logic [63:0] value;
    value = word(state);
    return int'(value[62:32] % 31'(limit));
  endfunction

  // Clocks
  // Each clock toggles after its half period in whole picoseconds. A new run
  // sets both periods and stops the fabric clock once for a random time,
  // which moves its phase against the core clock.
  logic core_clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  int   core_half_ps = 500;
  int   fabric_half_ps = 1000;
  int   fabric_pause_ps = 0;

  always begin
    #(real'(core_half_ps) / 1000.0);
    core_clk = ~core_clk;
  end

  always begin
    if (fabric_pause_ps > 0) begin
      #(real'(fabric_pause_ps) / 1000.0);
      fabric_pause_ps = 0;
    end
    #(real'(fabric_half_ps) / 1000.0);
    s_axi_aclk = ~s_axi_aclk;
  end

  // Register block under test
  logic             fabric_rst = 1'b1;
  logic [11:0]      s_axi_awaddr = '0;
  logic             s_axi_awvalid = 1'b0;
  logic             s_axi_awready;
  logic [31:0]      s_axi_wdata = '0;
  logic [3:0]       s_axi_wstrb = '0;
  logic             s_axi_wvalid = 1'b0;
  logic             s_axi_wready;
  logic [1:0]       s_axi_bresp;
  logic             s_axi_bvalid;
  logic             s_axi_bready = 1'b0;
  logic [11:0]      s_axi_araddr = '0;
  logic             s_axi_arvalid = 1'b0;
  logic             s_axi_arready;
  logic [31:0]      s_axi_rdata;
  logic [1:0]       s_axi_rresp;
  logic             s_axi_rvalid;
  logic             s_axi_rready = 1'b0;
  logic             core_rst = 1'b1;
  logic             dispatch_enable;
  logic [1:0]       cull_mode;
  logic [LANES-1:0] ev_test = '0;
  logic [LANES-1:0] ev_hit = '0;
  logic             ev_node = 1'b0;
  logic             ev_launch = 1'b0;
  logic             tests_in_flight = 1'b0;

  axi_regs #(
    .LANES (LANES)
  ) axi_regs_unit (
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
    .core_rst        (core_rst),
    .dispatch_enable (dispatch_enable),
    .cull_mode       (cull_mode),
    .ev_test         (ev_test),
    .ev_hit          (ev_hit),
    .ev_node         (ev_node),
    .ev_launch       (ev_launch),
    .tests_in_flight (tests_in_flight)
  );

  // Count the rising edges of the core clock
  longint core_edges = 0;
  realtime core_edge_time [RING];

  always @(posedge core_clk) begin
    core_edge_time[core_edges % RING] = $realtime;
    core_edges++;
  end

  // Core edges at or after a time, up to the ring's length
  function automatic int edges_since(input realtime moment);
    int count;
    count = 0;
    for (int back = 1; back <= RING && back <= core_edges; back++)
      if (core_edge_time[(core_edges - back) % RING] >= moment) count++;
    return count;
  endfunction

  // Field trackers
  // Index MODE follows CTRL[5:4] and cull_mode, index ENABLE follows CTRL[0]
  // and dispatch_enable. Each keeps the value before and after its latest
  // change and the fabric edge of that change.
  string   field_name [2] = '{"cull_mode", "dispatch_enable"};
  int      old_value [2];
  int      new_value [2];
  bit      have_old [2];
  bit      tracking [2];
  bit      shown_new [2];
  bit      window_done [2];
  realtime change_time [2];
  longint  change_edge [2];
  string   change_cause [2];
  int      field_errors [2];
  longint  changes_checked [2];
  longint  reach_seen [2][REACH_EDGES + 1];
  longint  coincident [2];
  longint  both_bits = 0;
  int      check_errors [string];
  int      stray_values [string];

  task automatic field_error(input int field, input string check, input string message);
    field_errors[field]++;
    check_errors[{field_name[field], " ", check}]++;
    if (field_errors[field] <= SHOWN_ERRORS) $display("ERROR: %s core edge %0d: %s", field_name[field], core_edges,
                                                      message);
  endtask

  // Note a change of CTRL at a fabric edge
  task automatic change_field(input int field, input int value, input realtime moment, input longint fabric_edge,
                              input string cause);
    if (tracking[field] && value == new_value[field]) return;
    have_old[field]     = tracking[field];
    if (field == MODE && tracking[field] && (value ^ new_value[field]) == 3) both_bits++;
    old_value[field]    = new_value[field];
    new_value[field]    = value;
    tracking[field]     = 1'b1;
    shown_new[field]    = 1'b0;
    window_done[field]  = 1'b0;
    change_time[field]  = moment;
    change_edge[field]  = fabric_edge;
    change_cause[field] = cause;
    for (int back = 1; back <= RING && back <= core_edges; back++)
      if (core_edge_time[(core_edges - back) % RING] == moment) coincident[field]++;
  endtask

  function automatic string change_text(input int field);
    if (!have_old[field])
      return $sformatf("the change to %0d by the %s at fabric edge %0d", new_value[field], change_cause[field],
                       change_edge[field]);
    return $sformatf("the change from %0d to %0d by the %s at fabric edge %0d", old_value[field], new_value[field],
                     change_cause[field], change_edge[field]);
  endfunction

  // Check a core output against its field after each core edge
  // The outputs are core registers, so a falling edge of core_clk sees the
  // value that the last rising edge loaded.
  task automatic check_field(input int field, input int value);
    int since;

    if (!tracking[field]) return;
    since = edges_since(change_time[field]);

    if (have_old[field] && value != old_value[field] && value != new_value[field]) begin
      stray_values[$sformatf("%s %0d after changes from %0d to %0d by the %s", field_name[field], value,
                             old_value[field], new_value[field], change_cause[field])]++;
      field_error(field, "value", $sformatf("%s %0d at core edge %0d after %s, neither the old nor the new value",
                                            field_name[field], value, since, change_text(field)));
    end else if (shown_new[field] && have_old[field] && value == old_value[field] && value != new_value[field])
      field_error(field, "back", $sformatf("%s back at %0d at core edge %0d after %s", field_name[field], value,
                                           since, change_text(field)));

    if (value == new_value[field] && !shown_new[field]) begin
      shown_new[field] = 1'b1;
      if (!window_done[field] && have_old[field]) reach_seen[field][since > REACH_EDGES ? REACH_EDGES : since]++;
    end

    if (!window_done[field] && since >= REACH_EDGES) begin
      window_done[field] = 1'b1;
      if (value != new_value[field])
        field_error(field, "late", $sformatf("%s still %0d at core edge %0d after %s", field_name[field], value,
                                             since, change_text(field)));
      else if (have_old[field])
        changes_checked[field]++;
    end
  endtask

  always @(negedge core_clk) begin
    check_field(MODE, int'(cull_mode));
    check_field(ENABLE, int'(dispatch_enable));
  end

  // Drive the core side quietly at random
  logic [63:0] core_state;
  int          core_reset_left = 4;

  always @(negedge core_clk) begin
    if (core_reset_left > 0) core_reset_left--;
    core_rst        <= core_reset_left > 0;
    ev_test         <= LANES'(word(core_state));
    ev_hit          <= LANES'(word(core_state));
    ev_node         <= below(core_state, 8) == 0;
    ev_launch       <= below(core_state, 4) == 0;
    tests_in_flight <= below(core_state, 2) == 0;
  end

  // Sample the fabric handshakes at each fabric edge
  longint  fabric_edges = 0;
  realtime fabric_edge_time = 0.0;
  bit      sampled_rst = 1'b0;
  bit      reset_start = 1'b0;
  bit      aw_fire = 1'b0;
  bit      w_fire = 1'b0;
  bit      b_fire = 1'b0;
  bit      ar_fire = 1'b0;
  bit      r_fire = 1'b0;
  bit      sampled_bvalid = 1'b0;

  always @(posedge s_axi_aclk) begin
    fabric_edges++;
    fabric_edge_time = $realtime;
    reset_start      = fabric_rst && !sampled_rst;
    sampled_rst      = fabric_rst;
    aw_fire          = s_axi_awvalid && s_axi_awready;
    w_fire           = s_axi_wvalid && s_axi_wready;
    b_fire           = s_axi_bvalid && s_axi_bready;
    ar_fire          = s_axi_arvalid && s_axi_arready;
    r_fire           = s_axi_rvalid && s_axi_rready;
    sampled_bvalid   = s_axi_bvalid;
  end

  // AXI master state
  typedef enum {WRITE_IDLE, WRITE_ADDRESS_DATA, WRITE_RESPONSE} write_phase_t;
  typedef enum {READ_IDLE, READ_ADDRESS, READ_DATA} read_phase_t;

  logic [63:0]  fabric_state;
  write_phase_t write_phase = WRITE_IDLE;
  read_phase_t  read_phase = READ_IDLE;
  int           write_gap = 0;
  int           address_wait = 0;
  int           data_wait = 0;
  int           response_wait = 0;
  bit           address_taken = 1'b0;
  bit           data_taken = 1'b0;
  bit           bready_early = 1'b0;
  logic [11:0]  write_address = '0;
  logic [31:0]  write_data = '0;
  logic [3:0]   write_strobe = '0;
  int           read_gap = 0;
  int           fabric_reset_left = 12;
  int           reset_due = -1;
  bit           run_switch = 1'b0;
  longint       last_change = 0;
  longint       run_cycle = 0;
  int           run_number = 0;
  bit           runs_done = 1'b0;
  int           ctrl_mode = 0;

  // Coverage of the master
  longint       pair_seen [4][4];
  longint       resets_from [4];
  longint       resets_in_write = 0;
  longint       resets_in_response = 0;
  longint       address_first = 0;
  longint       data_first = 0;
  longint       together = 0;
  longint       late_bready = 0;
  longint       ctrl_writes = 0;
  longint       other_writes = 0;
  longint       reads_done = 0;

  // Pick the mode of the next CTRL write
  // Half of the writes go to the pair from the current mode seen least so far.
  function automatic int next_mode();
    int best;
    if (below(fabric_state, 2) == 0) return below(fabric_state, 4);
    best = below(fabric_state, 4);
    for (int mode = 0; mode < 4; mode++)
      if (pair_seen[ctrl_mode][mode] < pair_seen[ctrl_mode][best]) best = mode;
    return best;
  endfunction

  // Start a write with its own channel timing
  task automatic start_write();
    int order;
    int mode;

    // Set mode 3 more often, since half of its writes lead to a reset
    mode = next_mode();
    if (reset_due < 0 && ctrl_mode != 3 && below(fabric_state, 8) == 0) mode = 3;
    write_data = 32'(word(fabric_state));
    write_data[5:4] = 2'(mode);
    if (below(fabric_state, 8) != 0) begin
      write_address = {10'h001, 2'(below(fabric_state, 4))};
      write_strobe  = 4'(word(fabric_state)) | (below(fabric_state, 10) != 0 ? 4'h1 : 4'h0);
    end else begin
      case (below(fabric_state, 4))
        0: write_address = 12'h000;
        1: write_address = 12'h008;
        2: write_address = 12'h014;
        default: write_address = 12'h100;
      endcase
      write_strobe = 4'(word(fabric_state));
    end

    // Address first, data first, or both in one cycle
    order = below(fabric_state, 3);
    address_wait = order == 1 ? 1 + below(fabric_state, 4) : 0;
    data_wait    = order == 0 ? 1 + below(fabric_state, 4) : 0;
    if (order == 0) address_first++;
    else if (order == 1) data_first++;
    else together++;
    bready_early  = below(fabric_state, 2) == 0;
    response_wait = bready_early ? 0 : below(fabric_state, 10);
    if (response_wait > 0) late_bready++;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    write_phase   = WRITE_ADDRESS_DATA;
  endtask

  // Note the fabric edge of a change of CTRL
  task automatic change_ctrl(input int mode, input int enable, input string cause);
    change_field(MODE, mode, fabric_edge_time, fabric_edges, cause);
    change_field(ENABLE, enable, fabric_edge_time, fabric_edges, cause);
    ctrl_mode   = mode;
    last_change = fabric_edges;
  endtask

  // Drive the fabric side
  // Every step follows the handshakes of the edge just passed. A change of
  // CTRL is taken at the edge that raises s_axi_bvalid, or at the first edge
  // of a fabric reset, and changes stand at least CHANGE_SPACING edges apart.
  always @(negedge s_axi_aclk) begin
    bit may_change;

    // Follow the edge just passed
    if (sampled_rst) begin
      if (reset_start) begin
        resets_from[ctrl_mode]++;
        change_ctrl(0, 1, "fabric reset");
      end
      write_phase = WRITE_IDLE;
      read_phase  = READ_IDLE;
    end else begin
      if (aw_fire) address_taken = 1'b1;
      if (w_fire) data_taken = 1'b1;
      if (s_axi_bvalid && !sampled_bvalid) begin
        if (write_phase != WRITE_ADDRESS_DATA || !address_taken || !data_taken)
          stop_fail("s_axi_bvalid rose with no write taken");
        if (write_address[11:2] == 10'h001 && write_strobe[0]) begin
          pair_seen[ctrl_mode][write_data[5:4]]++;
          ctrl_writes++;
          change_ctrl(int'(write_data[5:4]), int'(write_data[0]), "write");
          if (ctrl_mode == 3 && reset_due < 0 && below(fabric_state, 2) == 0) reset_due = below(fabric_state, 24);
        end else begin
          other_writes++;
        end
        write_phase = WRITE_RESPONSE;
      end
      if (b_fire) begin
        write_phase = WRITE_IDLE;
        write_gap   = below(fabric_state, 4) == 0 ? below(fabric_state, 40) : below(fabric_state, 6);
      end
      if (ar_fire) read_phase = READ_DATA;
      if (r_fire) begin
        read_phase = READ_IDLE;
        read_gap   = below(fabric_state, 30);
        reads_done++;
      end
    end
    run_cycle++;

    // Switch to the next run's clocks at the first edge of its reset
    if (run_switch && sampled_rst) begin
      run_switch = 1'b0;
      start_run();
    end

    // Plan resets
    // Half of the writes of mode 3 are followed by a reset within 24 cycles,
    // which turns the mode into 0. Other resets come at random.
    may_change = fabric_edges + 1 >= last_change + CHANGE_SPACING;
    if (fabric_reset_left == 0 && reset_due < 0 && below(fabric_state, 600) == 0) reset_due = below(fabric_state, 8);
    if (fabric_reset_left == 0 && !run_switch && run_cycle >= run_cycles) begin
      if (run_number + 1 >= runs) begin
        runs_done = 1'b1;
      end else if (may_change) begin
        run_switch = 1'b1;
        reset_due  = -1;
        start_reset();
      end
    end
    if (reset_due == 0 && fabric_reset_left == 0 && may_change) begin
      reset_due = -1;
      if (write_phase == WRITE_ADDRESS_DATA && (address_taken || data_taken)) resets_in_write++;
      if (write_phase == WRITE_RESPONSE) resets_in_response++;
      start_reset();
    end else if (reset_due > 0) begin
      reset_due--;
    end

    if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      fabric_rst    <= 1'b1;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid  <= 1'b0;
      s_axi_bready  <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready  <= 1'b0;
      write_gap     = 2 + below(fabric_state, 4);
      read_gap      = below(fabric_state, 4);
    end else begin
      fabric_rst <= 1'b0;

      // Writes, one outstanding, none finishing within CHANGE_SPACING edges
      // of the last change
      if (write_phase == WRITE_IDLE && run_cycle < run_cycles) begin
        if (write_gap > 0) write_gap--;
        else if (fabric_edges + 3 >= last_change + CHANGE_SPACING) start_write();
      end
      if (write_phase == WRITE_ADDRESS_DATA) begin
        if (!address_taken && address_wait > 0) address_wait--;
        if (!data_taken && data_wait > 0) data_wait--;
        s_axi_awvalid <= !address_taken && address_wait == 0 && fabric_edges + 2 >= last_change + CHANGE_SPACING;
        s_axi_wvalid  <= !data_taken && data_wait == 0 && fabric_edges + 2 >= last_change + CHANGE_SPACING;
        s_axi_awaddr  <= write_address;
        s_axi_wdata   <= write_data;
        s_axi_wstrb   <= write_strobe;
        s_axi_bready  <= bready_early;
      end else if (write_phase == WRITE_RESPONSE) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
        if (response_wait > 0) response_wait--;
        s_axi_bready <= response_wait == 0;
      end else begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
        s_axi_bready  <= below(fabric_state, 2) == 0;
        s_axi_awaddr  <= 12'(word(fabric_state));
        s_axi_wdata   <= 32'(word(fabric_state));
      end

      // Reads of any register, one outstanding, with random rready
      if (read_phase == READ_IDLE && !runs_done) begin
        if (read_gap > 0) begin
          read_gap--;
        end else begin
          s_axi_araddr <= {7'd0, 3'(below(fabric_state, 8)), 2'(below(fabric_state, 4))};
          read_phase   = READ_ADDRESS;
        end
      end
      s_axi_arvalid <= read_phase == READ_ADDRESS;
      s_axi_rready  <= read_phase == READ_DATA && below(fabric_state, 3) != 0;
    end
  end

  // Start a fabric reset of at least 8 fabric cycles
  task automatic start_reset();
    fabric_reset_left = 8 + below(fabric_state, 16);
  endtask

  // Set the clocks of a run
  task automatic set_clocks();
    core_half_ps    = 425 + below(fabric_state, 101);
    fabric_half_ps  = 950 + below(fabric_state, 101);
    fabric_pause_ps = 1 + below(fabric_state, 2 * fabric_half_ps);
    core_reset_left = 4 + below(fabric_state, 8);
    $display("crossing_units: run %0d of %0d: core %0.3f ns, fabric %0.3f ns, fabric clock held %0.3f ns",
             run_number + 1, runs, 2 * core_half_ps / 1000.0, 2 * fabric_half_ps / 1000.0,
             fabric_pause_ps / 1000.0);
  endtask

  task automatic start_run();
    progress();
    run_number++;
    run_cycle = 0;
    set_clocks();
  endtask

  task automatic progress();
    $display("crossing_units: run %0d done, %0d cull_mode and %0d dispatch_enable changes checked, %0d errors",
             run_number + 1, changes_checked[MODE], changes_checked[ENABLE], field_errors[MODE] + field_errors[ENABLE]);
  endtask

  // Hold a coverage count to its floor
  int coverage_short = 0;

  task automatic need(input string what, input longint count, input longint floor);
    if (count < floor) begin
      $display("ERROR: coverage: %0d %s, at least %0d needed", count, what, floor);
      coverage_short++;
    end
  endtask

  initial begin
    longint rarest_from;
    longint rarest_to;
    realtime limit;

    // Read the run length and the seed
    void'($value$plusargs("runs=%d", runs));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("seed=%d", seed));
    if (runs < 4 || run_cycles < 10000)
      stop_fail($sformatf("+runs=%0d of +cycles=%0d are too short for the coverage floors", runs, run_cycles));
    fabric_state = 64'(seed) ^ 64'h94d0_49bb_1331_11eb;
    core_state   = 64'(seed) ^ 64'hbf58_476d_1ce4_e5b9;
    $display("crossing_units: seed %0d, %0d runs of %0d fabric cycles", seed, runs, run_cycles);
    set_clocks();

    // Stop a run that does not end
    limit = real'(runs) * real'(run_cycles + 100) * 2.2;
    fork
      begin
        #(limit);
        stop_fail($sformatf("watchdog: no end after %0.0f ns", limit));
      end
    join_none

    // Let the last change pass its window
    wait (runs_done);
    repeat (2 * CHANGE_SPACING) @(posedge s_axi_aclk);
    progress();

    // Report coverage
    rarest_from = 0;
    rarest_to   = 0;
    for (int from = 0; from < 4; from++)
      for (int to = 0; to < 4; to++)
        if (pair_seen[from][to] < pair_seen[rarest_from][rarest_to]) begin
          rarest_from = from;
          rarest_to   = to;
        end
    $display("crossing_units: coverage: %0d CTRL writes and %0d other writes, %0d of the rarest mode pair %0d to %0d",
             ctrl_writes, other_writes, pair_seen[rarest_from][rarest_to], rarest_from, rarest_to);
    $display("crossing_units: coverage: fabric resets from mode 0, 1, 2 and 3: %0d, %0d, %0d and %0d",
             resets_from[0], resets_from[1], resets_from[2], resets_from[3]);
    $display("crossing_units: coverage: %0d resets during a write, %0d while a response waited, %0d cull_mode changes of both bits",
             resets_in_write, resets_in_response, both_bits);
    $display("crossing_units: coverage: %0d writes with the address first, %0d with the data first, %0d with both together, %0d with a late bready, %0d reads",
             address_first, data_first, together, late_bready, reads_done);
    for (int field = 0; field < 2; field++)
      $display("crossing_units: coverage: %s first showed the new value at core edge 1 to 6: %0d, %0d, %0d, %0d, %0d, %0d, %0d changes at a core edge",
               field_name[field], reach_seen[field][1], reach_seen[field][2], reach_seen[field][3],
               reach_seen[field][4], reach_seen[field][5], reach_seen[field][6], coincident[field]);
    need($sformatf("writes from mode %0d to mode %0d", rarest_from, rarest_to), pair_seen[rarest_from][rarest_to], 100);
    need("fabric resets from mode 3", resets_from[3], 200);
    need("fabric resets from mode 0", resets_from[0], 50);
    need("fabric resets during a write", resets_in_write, 50);
    need("fabric resets while a response waited", resets_in_response, 50);
    need("writes with the address first", address_first, 1000);
    need("writes with the data first", data_first, 1000);
    need("writes with a late bready", late_bready, 1000);
    need("cull_mode changes of both bits", both_bits, 1000);

    // Report the errors of each check, then the totals
    foreach (stray_values[stray]) $display("crossing_units: %s, %0d edges", stray, stray_values[stray]);
    foreach (check_errors[check]) $display("crossing_units: check %s, %0d errors", check, check_errors[check]);
    for (int field = 0; field < 2; field++)
      $display("crossing_units: %s %0d fabric cycles, %0d changes checked, %0d errors", field_name[field],
               fabric_edges, changes_checked[field], field_errors[field]);
    if (field_errors[MODE] + field_errors[ENABLE] + coverage_short != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
