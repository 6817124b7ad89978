// Node queue and dispatcher testbench

`timescale 1ns / 1ps

module control_units_tb;

  localparam int LANES = 2;
  localparam int DEPTH = 8;
  localparam int SHOWN_ERRORS = 5;
  localparam int PROGRESS_STEP = 100000;
  localparam int RESET_CYCLES = 3;
  localparam int QUEUE_DRAIN_CYCLES = 64;
  localparam int DISPATCH_DRAIN_LIMIT = 20000;
  localparam int QUIET_CYCLES = 32;
  localparam int RATES [5] = '{5, 25, 50, 75, 95};

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Run length and seeds
  longint run_cycles = 400000;
  longint seed = 20261226;
  longint cycle = 0;

  // Stop at once on a bench fault
  task automatic stop_fail(input string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
    forever @(posedge clk);
  endtask

  // Draw from a xorshift state
  // Each unit keeps its own state, so its stimulus does not depend on the
  // order in which the simulator runs the two processes.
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

  // Node queue under test
  logic        queue_rst = 1'b1;
  logic        capture_enable = 1'b0;
  logic        node_cap_valid = 1'b0;
  logic [63:0] node_cap_data = '0;
  logic        nq_valid;
  logic [63:0] nq_data;
  logic [5:0]  nq_ones;
  logic        nq_pop = 1'b0;
  logic        credit_node;

  node_queue node_queue_unit (
    .clk            (clk),
    .rst            (queue_rst),
    .capture_enable (capture_enable),
    .node_cap_valid (node_cap_valid),
    .node_cap_data  (node_cap_data),
    .nq_valid       (nq_valid),
    .nq_data        (nq_data),
    .nq_ones        (nq_ones),
    .nq_pop         (nq_pop),
    .credit_node    (credit_node)
  );

  // Node queue stimulus state
  logic [63:0] queue_state;
  longint      queue_cycle = 0;
  int          queue_reset_left = RESET_CYCLES;
  int          queue_phase_left = 0;
  int          push_percent = 50;
  int          pop_percent = 50;
  bit          queue_draining = 1'b0;
  bit          queue_done = 1'b0;

  // Build a lane mask
  // Kind 0 sets exactly a drawn number of lanes, kind 1 one run of ones,
  // kind 2 a full group of four lanes over sparse others, kind 3 random bits.
  function automatic logic [31:0] lane_mask();
    logic [31:0] mask;
    int          need;
    int          start;
    int          length;
    int          group;

    mask = '0;
    case (below(queue_state, 4))
      0: begin
        need = below(queue_state, 33);
        for (int lane = 0; lane < 32; lane++) begin
          if (below(queue_state, 32 - lane) < need) begin
            mask[lane] = 1'b1;
            need--;
          end
        end
      end
      1: begin
        start  = below(queue_state, 32);
        length = 1 + below(queue_state, 32 - start);
        for (int lane = start; lane < start + length; lane++) mask[lane] = 1'b1;
      end
      2: begin
        group = below(queue_state, 8);
        mask  = 32'(word(queue_state)) & 32'(word(queue_state));
        mask |= 32'hf << (4 * group);
      end
      default: mask = 32'(word(queue_state));
    endcase
    return mask;
  endfunction

  // Drive the node queue
  // Resets fall at a quarter, a half and three quarters of the run. Push and
  // pop rates change every few hundred cycles, so the queue is often empty and
  // often full, and pops of an empty queue and pushes to a full one are both
  // driven on purpose.
  always @(negedge clk) begin
    logic [63:0] data;

    if (!queue_draining && queue_cycle > 0 && queue_cycle % (run_cycles / 4) == 0 && queue_cycle < run_cycles)
      queue_reset_left = RESET_CYCLES + below(queue_state, 4);

    if (queue_reset_left > 0) begin
      queue_reset_left--;
      queue_rst      <= 1'b1;
      capture_enable <= 1'b0;
      node_cap_valid <= 1'b0;
      nq_pop         <= 1'b0;
    end else begin
      queue_rst      <= 1'b0;
      capture_enable <= 1'b1;
      if (queue_phase_left == 0) begin
        push_percent     = RATES[below(queue_state, 5)];
        pop_percent      = RATES[below(queue_state, 5)];
        queue_phase_left = 200 + below(queue_state, 800);
      end
      queue_phase_left--;
      data           = word(queue_state);
      data[40:9]     = lane_mask();
      node_cap_data  <= data;
      node_cap_valid <= !queue_draining && below(queue_state, 100) < push_percent;
      nq_pop         <= queue_draining || below(queue_state, 100) < pop_percent;
    end

    queue_cycle++;
    if (queue_cycle == run_cycles) queue_draining = 1'b1;
    if (queue_cycle == run_cycles + QUEUE_DRAIN_CYCLES) queue_done = 1'b1;
  end

  // Node queue scoreboard
  typedef struct packed {
    logic [63:0] data;
    int          number;
  } entry_t;

  entry_t queue_model [$];
  bit     queue_checking = 1'b0;
  int     queue_errors = 0;
  longint entries_pushed = 0;
  longint entries_checked = 0;
  longint empty_pops = 0;
  longint full_pushes = 0;
  longint full_cycles = 0;
  longint credits = 0;
  longint returned = 0;
  longint density_seen [33];
  longint group_seen [8];

  int     queue_check_errors [string];
  int     wrong_entry = -1;

  task automatic queue_error(input string check, input string message);
    queue_errors++;
    queue_check_errors[check]++;
    if (queue_errors <= SHOWN_ERRORS) $display("ERROR: node_queue cycle %0d: %s", queue_cycle, message);
  endtask

  always @(posedge clk) begin
    entry_t      head;
    entry_t      incoming;
    logic [63:0] expected_data;
    int          expected_ones;
    bit          was_full;

    // Check the head against the model
    if (queue_checking) begin
      if (queue_model.size() == 0) begin
        if (nq_valid) queue_error("valid", "nq_valid asserted with the queue empty");
      end else begin
        head          = queue_model[0];
        expected_data = {11'd0, head.data[52:6], 6'd0};
        expected_ones = $countones(head.data[40:9]);
        if (!nq_valid) begin
          queue_error("valid", $sformatf("nq_valid low, queued in the model: %0d", queue_model.size()));
        end else if (head.number != wrong_entry) begin
          // Count a wrong entry once, however long it stays at the head
          if (nq_data !== expected_data || int'(nq_ones) != expected_ones) wrong_entry = head.number;
          if (nq_data !== expected_data)
            queue_error("data", $sformatf("entry %0d: nq_data %016h, expected %016h", head.number, nq_data,
                                          expected_data));
          if (int'(nq_ones) != expected_ones)
            queue_error("count", $sformatf("entry %0d: nq_ones %0d, expected %0d for lanes %08h", head.number,
                                           nq_ones, expected_ones, head.data[40:9]));
        end
      end

      // Bound the node credits by the initial grant and the pops
      if (!queue_rst && credit_node) begin
        credits++;
        if (credits > DEPTH + returned)
          queue_error("credit", $sformatf("node credit %0d sent, but only %0d entries left since reset", credits,
                                          returned));
      end
    end

    // Update the model
    if (queue_rst) begin
      queue_model.delete();
      credits  = 0;
      returned = 0;
      queue_checking = 1'b1;
    end else begin
      was_full = queue_model.size() == DEPTH;
      if (was_full) full_cycles++;
      if (nq_pop) begin
        if (queue_model.size() == 0) begin
          empty_pops++;
        end else begin
          void'(queue_model.pop_front());
          entries_checked++;
          returned++;
        end
      end
      if (node_cap_valid) begin
        if (was_full) begin
          full_pushes++;
        end else begin
          incoming.data   = node_cap_data;
          incoming.number = int'(entries_pushed);
          queue_model.push_back(incoming);
          entries_pushed++;
          density_seen[$countones(node_cap_data[40:9])]++;
          for (int group = 0; group < 8; group++)
            if (node_cap_data[9 + 4 * group +: 4] == 4'hf) group_seen[group]++;
        end
      end
    end
  end

  // Dispatcher under test
  logic                    dispatch_rst = 1'b1;
  logic                    batch_valid = 1'b0;
  logic                    batch_ready;
  logic [7:0]              batch_slot_valid = '0;
  logic [7:0][2:0]         batch_warp = '0;
  logic [7:0][4:0]         batch_lane = '0;
  logic [7:0][3:0]         batch_tag = '0;
  logic [7:0][5:0]         batch_first = '0;
  logic [7:0][4:0]         batch_count = '0;
  logic                    dispatch_enable = 1'b0;
  logic [1:0]              cull_mode = '0;
  logic [1:0]              op_cull_mode;
  logic                    ray_rd_req;
  logic [7:0]              ray_rd_id;
  logic                    ray_rd_valid;
  logic [229:0]            ray_rd_data = '0;
  logic                    tri_rd_req;
  logic [5:0]              tri_rd_slot;
  logic                    tri_rd_grant;
  logic                    tri_rd_valid;
  logic [319:0]            tri_rd_data = '0;
  logic [63:0]             slot_full_next;
  logic [LANES-1:0]        op_valid;
  logic [LANES-1:0]        op_ready = '0;
  logic [LANES-1:0][229:0] op_ray;
  logic [LANES-1:0][319:0] op_tri;
  logic [LANES-1:0][7:0]   op_id;
  logic [LANES-1:0][3:0]   op_tag;
  logic [LANES-1:0]        busy;

  dispatcher #(
    .LANES (LANES)
  ) dispatcher_unit (
    .clk              (clk),
    .rst              (dispatch_rst),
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
    .busy             (busy)
  );

  // Triangle staging model
  // A triangle write takes the banks, so it denies the dispatcher's read in
  // its own cycle and sets its slot's full bit one cycle later. A free clears a
  // range that may wrap past slot 63, and a write wins over a free of the
  // same slot. slot_full is the registered form that the dispatcher must match.
  logic        tri_cap_valid = 1'b0;
  logic [5:0]  tri_cap_slot = '0;
  logic        write_valid_q = 1'b0;
  logic [5:0]  write_slot_q = '0;
  logic        free_valid = 1'b0;
  logic [5:0]  free_first = '0;
  logic [4:0]  free_count = '0;
  logic [63:0] slot_full = '0;
  logic [2:0]  ray_return = '0;
  logic [2:0]  tri_return = '0;

  assign tri_rd_grant = ~tri_cap_valid;
  assign ray_rd_valid = ray_return[2];
  assign tri_rd_valid = tri_return[2];

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      if (dispatch_rst)
        slot_full_next[slot] = 1'b0;
      else if (write_valid_q && write_slot_q == 6'(slot))
        slot_full_next[slot] = 1'b1;
      else if (free_valid && 6'(6'(slot) - free_first) < 6'(free_count))
        slot_full_next[slot] = 1'b0;
      else
        slot_full_next[slot] = slot_full[slot];
    end
  end

  // Return reads three cycles after the request, as the ray store and the
  // staging banks do
  always @(posedge clk) begin
    slot_full <= slot_full_next;
    if (dispatch_rst) begin
      write_valid_q <= 1'b0;
      ray_return    <= '0;
      tri_return    <= '0;
    end else begin
      write_valid_q <= tri_cap_valid;
      ray_return    <= {ray_return[1:0], ray_rd_req};
      tri_return    <= {tri_return[1:0], tri_rd_req & tri_rd_grant};
    end
    write_slot_q <= tri_cap_slot;
  end

  // Dispatcher stimulus state
  typedef struct packed {
    logic [7:0] id;
    logic [5:0] slot;
  } test_t;

  test_t       expected_tests [$];
  logic [63:0] dispatch_state;
  longint      dispatch_cycle = 0;
  int          dispatch_reset_left = RESET_CYCLES;
  int          dispatch_phase_left = 0;
  int          batch_percent = 50;
  int          ready_percent = 50;
  int          write_percent = 50;
  int          free_percent = 10;
  int          stop_percent = 0;
  int          quiet = 0;
  bit          dispatch_draining = 1'b0;
  bit          dispatch_done = 1'b0;
  bit          batch_taken = 1'b0;
  longint      drain_start = 0;

  // Offer a batch and queue its tests in issue order
  // Slots are filled from slot 0 up, and a slot may carry no test.
  logic            offer_valid = 1'b0;
  logic [7:0]      offer_slot_valid = '0;
  logic [7:0][2:0] offer_warp = '0;
  logic [7:0][4:0] offer_lane = '0;
  logic [7:0][3:0] offer_tag = '0;
  logic [7:0][5:0] offer_first = '0;
  logic [7:0][4:0] offer_count = '0;

  task automatic offer_batch();
    int    slots;
    test_t test;

    slots            = 1 + below(dispatch_state, 8);
    offer_slot_valid = '0;
    for (int index = 0; index < 8; index++) begin
      offer_warp[index]  = 3'(below(dispatch_state, 8));
      offer_lane[index]  = 5'(below(dispatch_state, 32));
      offer_tag[index]   = 4'(below(dispatch_state, 16));
      offer_first[index] = 6'(below(dispatch_state, 64));
      if (below(dispatch_state, 100) < 4)
        offer_count[index] = 5'd0;
      else if (below(dispatch_state, 4) == 0)
        offer_count[index] = 5'(1 + below(dispatch_state, 31));
      else
        offer_count[index] = 5'(1 + below(dispatch_state, 6));
      if (index < slots) begin
        offer_slot_valid[index] = 1'b1;
        for (int step = 0; step < int'(offer_count[index]); step++) begin
          test.id   = {offer_warp[index], offer_lane[index]};
          test.slot = offer_first[index] + 6'(step);
          expected_tests.push_back(test);
        end
      end
    end
    offer_valid = 1'b1;
  endtask

  // Pick the slot of the next triangle write
  // Most writes fill the first empty slot among the next tests, so the
  // pointer often steps or moves onto a slot that fills a few cycles later.
  function automatic logic [5:0] write_slot(input int aimed_percent);
    if (below(dispatch_state, 100) < aimed_percent) begin
      for (int index = 0; index < expected_tests.size() && index < 6; index++) begin
        if (!slot_full[expected_tests[index].slot] &&
            !(write_valid_q && write_slot_q == expected_tests[index].slot))
          return expected_tests[index].slot;
      end
    end
    return 6'(below(dispatch_state, 64));
  endfunction

  // Drive the dispatcher
  always @(negedge clk) begin
    logic [LANES-1:0] ready;

    if (!dispatch_draining && dispatch_cycle > 0 && dispatch_cycle % (run_cycles / 4) == 0 &&
        dispatch_cycle < run_cycles)
      dispatch_reset_left = RESET_CYCLES + below(dispatch_state, 4);

    if (dispatch_reset_left > 0) begin
      dispatch_reset_left--;
      offer_valid = 1'b0;
      batch_taken = 1'b0;
      dispatch_rst    <= 1'b1;
      dispatch_enable <= 1'b0;
      op_ready        <= '0;
      tri_cap_valid   <= 1'b0;
      free_valid      <= 1'b0;
    end else if (dispatch_draining) begin
      if (batch_taken) offer_valid = 1'b0;
      batch_taken = 1'b0;
      dispatch_rst    <= 1'b0;
      dispatch_enable <= 1'b1;
      op_ready        <= '1;
      tri_cap_valid   <= below(dispatch_state, 100) < 50;
      tri_cap_slot    <= write_slot(100);
      free_valid      <= 1'b0;
    end else begin
      dispatch_rst <= 1'b0;

      // Change the rates now and then
      if (dispatch_phase_left == 0) begin
        batch_percent       = RATES[below(dispatch_state, 5)];
        ready_percent       = RATES[1 + below(dispatch_state, 4)];
        write_percent       = RATES[below(dispatch_state, 5)];
        free_percent        = 2 + below(dispatch_state, 20);
        stop_percent        = below(dispatch_state, 3) == 0 ? 10 * below(dispatch_state, 4) : 0;
        dispatch_phase_left = 200 + below(dispatch_state, 800);
      end
      dispatch_phase_left--;

      // Batches
      if (batch_taken) begin
        offer_valid = 1'b0;
        batch_taken = 1'b0;
      end
      if (!offer_valid && below(dispatch_state, 100) < batch_percent) offer_batch();

      // Control and lane handshakes
      dispatch_enable <= below(dispatch_state, 100) >= stop_percent;
      if (below(dispatch_state, 1000) == 0) cull_mode <= 2'(below(dispatch_state, 3));
      for (int lane = 0; lane < LANES; lane++) ready[lane] = below(dispatch_state, 100) < ready_percent;
      op_ready    <= ready;
      ray_rd_data <= {38'(word(dispatch_state)), {3{word(dispatch_state)}}};
      tri_rd_data <= {5{word(dispatch_state)}};

      // Triangle writes and frees
      tri_cap_valid <= below(dispatch_state, 100) < write_percent;
      tri_cap_slot  <= write_slot(70);
      free_valid    <= below(dispatch_state, 100) < free_percent;
      free_first    <= 6'(below(dispatch_state, 64));
      free_count    <= below(dispatch_state, 8) == 0 ? 5'(below(dispatch_state, 32)) : 5'(1 + below(dispatch_state, 8));
    end

    batch_valid      <= offer_valid;
    batch_slot_valid <= offer_slot_valid;
    batch_warp       <= offer_warp;
    batch_lane       <= offer_lane;
    batch_tag        <= offer_tag;
    batch_first      <= offer_first;
    batch_count      <= offer_count;

    dispatch_cycle++;
    if (dispatch_cycle == run_cycles) begin
      dispatch_draining = 1'b1;
      drain_start       = dispatch_cycle;
    end
  end

  // Dispatcher checks
  bit          dispatch_checking = 1'b0;
  int          dispatch_errors = 0;
  longint      tests_checked = 0;
  longint      moves = 0;
  longint      steps = 0;
  longint      stays = 0;
  longint      moves_to_empty = 0;
  longint      steps_to_empty = 0;
  longint      steps_changing = 0;
  logic        moved_q = 1'b0;
  logic        stepped_q = 1'b0;
  logic [63:0] full_at_issue = '0;
  logic        enable_at_issue = 1'b0;

  int          dispatch_check_errors [string];

  task automatic dispatch_error(input string check, input string message);
    dispatch_errors++;
    dispatch_check_errors[check]++;
    if (dispatch_errors <= SHOWN_ERRORS) $display("ERROR: dispatcher cycle %0d: %s", dispatch_cycle, message);
  endtask

  always @(posedge clk) begin
    logic [5:0] slot;
    logic       full;
    test_t      test;
    string      how;

    slot = dispatcher_unit.current_slot;
    full = dispatcher_unit.current_full;
    how  = moved_q ? "after a move" : stepped_q ? "after a step" : "with the pointer held";

    if (dispatch_checking) begin
      // Compare the early lookup with the registered full bits
      if (full !== slot_full[slot])
        dispatch_error("lookahead", $sformatf("current_full %0b, but slot %0d is %s %s", full, slot,
                                 slot_full[slot] ? "full" : "empty", how));

      // Check each issued test
      if (ray_rd_req) begin
        if (!full_at_issue[tri_rd_slot])
          dispatch_error("empty slot", $sformatf("test issued from empty slot %0d", tri_rd_slot));
        if (!enable_at_issue)
          dispatch_error("stopped", $sformatf("test issued from slot %0d with dispatch_enable low", tri_rd_slot));
        if (expected_tests.size() == 0) begin
          dispatch_error("order", $sformatf("test issued from slot %0d with none outstanding", tri_rd_slot));
        end else begin
          test = expected_tests.pop_front();
          if (ray_rd_id !== test.id || tri_rd_slot !== test.slot)
            dispatch_error("order", $sformatf("test of ray %02h from slot %0d issued, expected ray %02h from slot %0d",
                                     ray_rd_id, tri_rd_slot, test.id, test.slot));
          tests_checked++;
        end
      end

      // Count how the pointer got to the current slot
      if (dispatcher_unit.current_valid && !dispatch_rst) begin
        if (moved_q) begin
          moves++;
          if (!slot_full[slot]) moves_to_empty++;
        end else if (stepped_q) begin
          steps++;
          if (!slot_full[slot]) steps_to_empty++;
          if (slot_full[slot] != slot_full[slot - 6'd1]) steps_changing++;
        end else begin
          stays++;
        end
      end
    end

    // Follow the handshakes
    if (dispatch_rst) begin
      expected_tests.delete();
      dispatch_checking = 1'b1;
    end else if (batch_valid && batch_ready) begin
      batch_taken = 1'b1;
    end
    moved_q         <= dispatcher_unit.move;
    stepped_q       <= !dispatcher_unit.move && dispatcher_unit.issue;
    full_at_issue   <= slot_full;
    enable_at_issue <= dispatch_enable;
  end

  // Finish the drain once every test has issued and both buffers are free
  always @(posedge clk) begin
    if (dispatch_draining && !dispatch_done) begin
      if (expected_tests.size() == 0 && busy == '0 && !ray_rd_req && !batch_valid)
        quiet++;
      else
        quiet = 0;
      if (quiet == QUIET_CYCLES) begin
        dispatch_done = 1'b1;
      end else if (dispatch_cycle - drain_start > DISPATCH_DRAIN_LIMIT) begin
        dispatch_error("drain", $sformatf("%0d tests never issued after %0d drain cycles", expected_tests.size(),
                                 DISPATCH_DRAIN_LIMIT));
        dispatch_done = 1'b1;
      end
    end
  end

  // Watchdog
  always @(posedge clk) begin
    cycle++;
    if (cycle > run_cycles + DISPATCH_DRAIN_LIMIT + 1000)
      stop_fail($sformatf("watchdog: no end after %0d cycles", cycle));
  end

  // Hold a coverage count to its floor
  int coverage_short = 0;

  task automatic need(input string part, input string what, input longint count, input longint floor);
    if (count < floor) begin
      $display("ERROR: %s coverage: %0d %s, at least %0d needed", part, count, what, floor);
      coverage_short++;
    end
  endtask

  initial begin
    longint next_progress;
    int     rarest_density;
    int     rarest_group;

    // Read the run length and the seed
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("seed=%d", seed));
    if (run_cycles < 200000) stop_fail($sformatf("+cycles=%0d is too short for the coverage floors", run_cycles));
    queue_state    = 64'(seed) ^ 64'h9e37_79b9_7f4a_7c15;
    dispatch_state = 64'(seed) ^ 64'hc2b2_ae3d_27d4_eb4f;
    $display("control_units: seed %0d, %0d cycles for each unit", seed, run_cycles);

    // Silence the queue's overflow assertion
    // Pushes to a full queue are driven on purpose, and the scoreboard checks
    // that each one is dropped.
    $assertoff(0, node_queue_unit);

    // Wait for both units, reporting progress
    next_progress = PROGRESS_STEP;
    while (!(queue_done && dispatch_done)) begin
      @(posedge clk);
      if (cycle == next_progress) begin
        $display("control_units: cycle %0d, %0d node entries and %0d tests checked, %0d errors", cycle,
                 entries_checked, tests_checked, queue_errors + dispatch_errors);
        next_progress += PROGRESS_STEP;
      end
    end

    // Check what is left after the drains
    if (queue_model.size() != 0) queue_error("drain", $sformatf("%0d entries never left", queue_model.size()));

    // Report coverage
    rarest_density = 0;
    for (int count = 0; count <= 32; count++)
      if (density_seen[count] < density_seen[rarest_density]) rarest_density = count;
    rarest_group = 0;
    for (int group = 0; group < 8; group++)
      if (group_seen[group] < group_seen[rarest_group]) rarest_group = group;
    $display("control_units: node_queue coverage: %0d empty pops, %0d pushes to a full queue, %0d full cycles",
             empty_pops, full_pushes, full_cycles);
    $display("control_units: node_queue coverage: %0d entries with %0d lanes (rarest density), %0d with lanes %0d to %0d set (rarest group)",
             density_seen[rarest_density], rarest_density, group_seen[rarest_group], 4 * rarest_group,
             4 * rarest_group + 3);
    $display("control_units: dispatcher coverage: %0d moves, %0d steps, %0d held cycles", moves, steps, stays);
    $display("control_units: dispatcher coverage: %0d moves and %0d steps onto an empty slot, %0d steps between slots that differ",
             moves_to_empty, steps_to_empty, steps_changing);
    need("node_queue", "empty pops", empty_pops, 1000);
    need("node_queue", "pushes to a full queue", full_pushes, 1000);
    need("node_queue", "entries of the rarest density", density_seen[rarest_density], 100);
    need("node_queue", "entries with the rarest group of four lanes set", group_seen[rarest_group], 1000);
    need("dispatcher", "moves", moves, 1000);
    need("dispatcher", "steps", steps, 1000);
    need("dispatcher", "held cycles", stays, 1000);
    need("dispatcher", "moves onto an empty slot", moves_to_empty, 100);
    need("dispatcher", "steps onto an empty slot", steps_to_empty, 100);
    need("dispatcher", "steps between slots that differ", steps_changing, 100);

    // Report the errors of each check, then the totals
    foreach (queue_check_errors[check])
      $display("control_units: node_queue check %s, %0d errors", check, queue_check_errors[check]);
    foreach (dispatch_check_errors[check])
      $display("control_units: dispatcher check %s, %0d errors", check, dispatch_check_errors[check]);
    $display("control_units: node_queue %0d cycles, %0d entries checked, %0d errors", run_cycles, entries_checked,
             queue_errors);
    $display("control_units: dispatcher %0d cycles, %0d tests checked, %0d errors", run_cycles, tests_checked,
             dispatch_errors);
    if (queue_errors + dispatch_errors + coverage_short != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
