// Control unit testbench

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
  function automatic logic [31:0] lane_mask(inout logic [63:0] state);
    logic [31:0] mask;
    int          need;
    int          start;
    int          length;
    int          group;

    mask = '0;
    case (below(state, 4))
      0: begin
        need = below(state, 33);
        for (int lane = 0; lane < 32; lane++) begin
          if (below(state, 32 - lane) < need) begin
            mask[lane] = 1'b1;
            need--;
          end
        end
      end
      1: begin
        start  = below(state, 32);
        length = 1 + below(state, 32 - start);
        for (int lane = start; lane < start + length; lane++) mask[lane] = 1'b1;
      end
      2: begin
        group = below(state, 8);
        mask  = 32'(word(state)) & 32'(word(state));
        mask |= 32'hf << (4 * group);
      end
      default: mask = 32'(word(state));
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
      data[40:9]     = lane_mask(queue_state);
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

  // Compactor under test
  localparam int TAGS = 16;

  logic             compact_rst = 1'b1;
  logic             head_valid = 1'b0;
  logic [63:0]      head_data = '0;
  logic [5:0]       head_ones = '0;
  logic             head_pop;
  logic [7:0]       active_warps = '0;
  logic             alloc_valid;
  logic             alloc_ready = 1'b0;
  logic [3:0]       alloc_tag = '0;
  logic [2:0]       alloc_warp;
  logic [5:0]       alloc_first;
  logic [4:0]       alloc_count;
  logic             alloc_eow;
  logic [9:0]       alloc_tests;
  logic             packed_valid;
  logic             packed_ready = 1'b0;
  logic [7:0]       packed_slot_valid;
  logic [7:0][2:0]  packed_warp;
  logic [7:0][4:0]  packed_lane;
  logic [7:0][3:0]  packed_tag;
  logic [7:0][5:0]  packed_first;
  logic [7:0][4:0]  packed_count;

  compactor compactor_unit (
    .clk              (clk),
    .rst              (compact_rst),
    .nq_valid         (head_valid),
    .nq_data          (head_data),
    .nq_ones          (head_ones),
    .nq_pop           (head_pop),
    .warp_active      (active_warps),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_tag        (alloc_tag),
    .alloc_warp       (alloc_warp),
    .alloc_first      (alloc_first),
    .alloc_count      (alloc_count),
    .alloc_eow        (alloc_eow),
    .alloc_tests      (alloc_tests),
    .batch_valid      (packed_valid),
    .batch_ready      (packed_ready),
    .batch_slot_valid (packed_slot_valid),
    .batch_warp       (packed_warp),
    .batch_lane       (packed_lane),
    .batch_tag        (packed_tag),
    .batch_first      (packed_first),
    .batch_count      (packed_count)
  );

  // Node results queued for the compactor
  typedef struct packed {
    logic [2:0]  warp;
    logic [31:0] mask;
    logic [5:0]  first;
    logic [4:0]  count;
    logic        eow;
    int          number;
  } node_t;

  // Node results taken whose lanes are not all packed
  typedef struct packed {
    node_t       node;
    logic [3:0]  tag;
    logic [31:0] remaining;
  } flight_t;

  node_t       node_results [$];
  flight_t     in_flight [$];
  bit          head_taken = 1'b0;
  bit          head_waited = 1'b0;
  int          node_number = 0;

  // Retire table model
  // Tags are handed out and retired in ring order, as the retire table does.
  // A tag retires a random delay after the last lane of its node result is
  // packed, or after the take for a node result without tests.
  bit          tag_busy [TAGS];
  longint      tag_due [TAGS];
  int          tag_tail = 0;
  int          tag_head = 0;

  // Compactor stimulus state
  logic [63:0] compact_state;
  logic [63:0] node_state;
  longint      compact_cycle = 0;
  longint      compact_edge = 0;
  int          compact_reset_left = RESET_CYCLES;
  int          compact_phase_left = 0;
  int          node_percent = 50;
  int          active_percent = 50;
  int          flip_percent = 5;
  int          unpack_percent = 50;
  int          retire_scale = 8;
  bit          compact_draining = 1'b0;
  bit          compact_done = 1'b0;
  int          compact_quiet = 0;
  longint      compact_drain_start = 0;

  // Build a node result
  // About one in twenty carries no triangles. Half have one to three
  // lanes, so that batches fill with four node results, and the others take
  // the node queue's four kinds of lane mask, 0 lanes included.
  function automatic node_t next_node();
    node_t node;
    node.warp  = 3'(below(node_state, 8));
    node.first = 6'(below(node_state, 64));
    node.count = below(node_state, 20) == 0 ? 5'd0 : 5'(1 + below(node_state, 16));
    node.eow   = below(node_state, 8) == 0;
    if (below(node_state, 2) == 0) begin
      node.mask = '0;
      for (int lane = below(node_state, 3); lane < 3; lane++) node.mask[below(node_state, 32)] = 1'b1;
    end else begin
      node.mask = lane_mask(node_state);
    end
    node.number = node_number++;
    return node;
  endfunction

  task automatic compact_reset_model();
    node_results.delete();
    in_flight.delete();
    head_taken  = 1'b0;
    head_waited = 1'b0;
    for (int tag = 0; tag < TAGS; tag++) tag_busy[tag] = 1'b0;
    tag_tail = 0;
    tag_head = 0;
  endtask

  // Drive the compactor's reset, warp_active and batch_ready
  // The queue head and the retire allocation are registered outputs of their
  // units, so the model step below drives them at the edge.
  always @(negedge clk) begin
    if (!compact_draining && compact_cycle > 0 && compact_cycle % (run_cycles / 4) == 0 && compact_cycle < run_cycles)
      compact_reset_left = RESET_CYCLES + below(compact_state, 4);

    if (compact_reset_left > 0) begin
      compact_reset_left--;
      compact_rst  <= 1'b1;
      packed_ready <= 1'b0;
      active_warps <= 8'(below(compact_state, 256));
    end else begin
      compact_rst <= 1'b0;

      // Change the rates now and then
      if (compact_phase_left == 0) begin
        node_percent       = RATES[below(compact_state, 5)];
        active_percent     = RATES[1 + below(compact_state, 4)];
        flip_percent       = 1 + below(compact_state, 10);
        unpack_percent     = RATES[below(compact_state, 5)];
        retire_scale       = below(compact_state, 3) == 0 ? 0 : below(compact_state, 2) == 0 ? 8 : 60;
        compact_phase_left = 200 + below(compact_state, 800);
      end
      compact_phase_left--;
      if (compact_draining) begin
        active_percent = 100;
        flip_percent   = 100;
        unpack_percent = 100;
        retire_scale   = 4;
      end

      // Redraw some warp_active bits
      for (int warp = 0; warp < 8; warp++)
        if (below(compact_state, 100) < flip_percent)
          active_warps[warp] <= below(compact_state, 100) < active_percent;

      // Take batches at random, as the dispatcher frees its next-slot register
      packed_ready <= packed_valid && below(compact_state, 100) < unpack_percent;
    end

    compact_cycle++;
    if (compact_cycle == run_cycles) begin
      compact_draining    = 1'b1;
      compact_drain_start = compact_cycle;
    end
  end

  // Compactor checks
  bit               compact_checking = 1'b0;
  int               compact_errors = 0;
  int               compact_check_errors [string];
  longint           nodes_taken = 0;
  longint           lanes_checked = 0;
  longint           empty_takes = 0;
  longint           inactive_waits = 0;
  longint           takes_on_rise = 0;
  longint           batches_checked = 0;
  longint           full_batches = 0;
  longint           four_node_batches = 0;
  longint           split_nodes = 0;
  logic [7:0]       active_before = '0;
  bit               packed_held = 1'b0;
  logic [7:0]       held_slot_valid;
  logic [7:0][2:0]  held_warp;
  logic [7:0][4:0]  held_lane;
  logic [7:0][3:0]  held_tag;
  logic [7:0][5:0]  held_first;
  logic [7:0][4:0]  held_count;

  task automatic compact_error(input string check, input string message);
    compact_errors++;
    compact_check_errors[check]++;
    if (compact_errors <= SHOWN_ERRORS) $display("ERROR: compactor edge %0d: %s", compact_edge, message);
  endtask

  function automatic string node_name(input node_t node);
    return $sformatf("node result %0d of warp %0d", node.number, node.warp);
  endfunction

  // Check a batch slot against the oldest node result with lanes left
  function automatic string slot_name(input int slot);
    return $sformatf("slot %0d (warp %0d lane %0d tag %0d first %0d count %0d)", slot, packed_warp[slot],
                     packed_lane[slot], packed_tag[slot], packed_first[slot], packed_count[slot]);
  endfunction

  task automatic check_slot(input int slot, inout int nodes, inout int last_number);
    flight_t oldest;

    if (in_flight.size() == 0) begin
      compact_error("order", $sformatf("%s packed with no lanes left of any node result taken", slot_name(slot)));
      return;
    end
    oldest = in_flight[0];
    if (packed_tag[slot] !== oldest.tag || packed_warp[slot] !== oldest.node.warp ||
        packed_first[slot] !== oldest.node.first || packed_count[slot] !== oldest.node.count) begin
      compact_error("order", $sformatf("%s packed, expected a lane of %s with tag %0d first %0d count %0d",
                                       slot_name(slot), node_name(oldest.node), oldest.tag, oldest.node.first,
                                       oldest.node.count));
      return;
    end
    if (!oldest.remaining[packed_lane[slot]]) begin
      compact_error("lane", $sformatf("%s packed, but lane %0d of %s is %s", slot_name(slot), packed_lane[slot],
                                      node_name(oldest.node),
                                      oldest.node.mask[packed_lane[slot]] ? "packed already" : "not active"));
      return;
    end
    lanes_checked++;
    if (oldest.node.number != last_number) begin
      nodes++;
      if (slot == 0 && oldest.remaining != oldest.node.mask) split_nodes++;
      last_number = oldest.node.number;
    end
    in_flight[0].remaining[packed_lane[slot]] = 1'b0;
    if (in_flight[0].remaining == '0) begin
      tag_due[oldest.tag] = compact_edge + longint'(below(node_state, retire_scale + 1));
      void'(in_flight.pop_front());
    end
  endtask

  // Check the take of the head against the queue and warp_active
  task automatic check_take();
    node_t   head;
    flight_t taken;

    if (node_results.size() == 0) begin
      compact_error("take", "node result taken with the queue empty");
    end else if (head_taken) begin
      compact_error("take", $sformatf("%s taken twice", node_name(node_results[0])));
    end else begin
      head = node_results[0];
      if (!active_warps[head.warp])
        compact_error("warp", $sformatf("%s taken with the warp not active (warp_active %08b)", node_name(head),
                                        active_warps));
      if (alloc_warp !== head.warp || alloc_first !== head.first || alloc_count !== head.count ||
          alloc_eow !== head.eow)
        compact_error("alloc", $sformatf("%s allocated as warp %0d first %0d count %0d eow %0b, expected first %0d count %0d eow %0b",
                                         node_name(head), alloc_warp, alloc_first, alloc_count, alloc_eow,
                                         head.first, head.count, head.eow));
      if (int'(alloc_tests) != $countones(head.mask) * int'(head.count))
        compact_error("alloc", $sformatf("%s allocated with %0d tests, expected %0d", node_name(head), alloc_tests,
                                         $countones(head.mask) * int'(head.count)));
      if (head_waited && active_warps[head.warp] && !active_before[head.warp]) takes_on_rise++;
      head_taken = 1'b1;
      nodes_taken++;
      tag_busy[alloc_tag] = 1'b1;
      tag_tail = (tag_tail + 1) % TAGS;
      if (head.mask == '0 || head.count == '0) begin
        empty_takes++;
        tag_due[alloc_tag] = compact_edge + longint'(below(node_state, retire_scale + 1));
      end else begin
        taken.node      = head;
        taken.tag       = alloc_tag;
        taken.remaining = head.mask;
        in_flight.push_back(taken);
        tag_due[alloc_tag] = -1;
      end
    end
  endtask

  // Free the head, which must have been taken
  task automatic check_pop();
    if (node_results.size() == 0) begin
      compact_error("pop", "nq_pop with the queue empty");
    end else begin
      if (!head_taken)
        compact_error("pop", $sformatf("%s popped before it was taken", node_name(node_results[0])));
      void'(node_results.pop_front());
      head_taken  = 1'b0;
      head_waited = 1'b0;
    end
  endtask

  // Check a batch taken, slot by slot
  task automatic check_batch();
    int slots;
    int nodes;
    int last_number;

    slots = 0;
    while (slots < 8 && packed_slot_valid[slots]) slots++;
    if (slots == 0 || packed_slot_valid != 8'((1 << slots) - 1)) begin
      compact_error("shape", $sformatf("batch with slot valid bits %08b", packed_slot_valid));
    end else begin
      nodes = 0;
      last_number = -1;
      for (int slot = 0; slot < slots; slot++) check_slot(slot, nodes, last_number);
      if (nodes > 4) compact_error("nodes", $sformatf("batch holds lanes of %0d node results", nodes));
      batches_checked++;
      if (slots == 8) full_batches++;
      if (nodes == 4) four_node_batches++;
    end
  endtask

  // Step the compactor's models at each edge
  always @(posedge clk) begin
    node_t head;

    compact_edge++;
    if (compact_rst) begin
      compact_reset_model();
      packed_held = 1'b0;
      compact_checking = 1'b1;
    end else if (compact_checking) begin
      if (alloc_valid && alloc_ready) begin
        check_take();
      end else if (node_results.size() > 0 && !head_taken && !active_warps[node_results[0].warp]) begin
        inactive_waits++;
        head_waited = 1'b1;
      end
      if (head_pop) check_pop();

      // A batch stays unchanged until it is taken
      if (packed_held && (packed_valid !== 1'b1 || packed_slot_valid !== held_slot_valid ||
                          packed_warp !== held_warp || packed_lane !== held_lane || packed_tag !== held_tag ||
                          packed_first !== held_first || packed_count !== held_count))
        compact_error("hold", "batch changed or withdrawn before batch_ready");
      packed_held     = packed_valid && !packed_ready;
      held_slot_valid = packed_slot_valid;
      held_warp       = packed_warp;
      held_lane       = packed_lane;
      held_tag        = packed_tag;
      held_first      = packed_first;
      held_count      = packed_count;
      if (packed_valid && packed_ready) check_batch();
    end
    active_before = active_warps;

    // Retire the oldest tag once it is due
    if (!compact_rst && tag_busy[tag_head] && tag_due[tag_head] >= 0 && tag_due[tag_head] <= compact_edge) begin
      tag_busy[tag_head] = 1'b0;
      tag_head = (tag_head + 1) % TAGS;
    end
    alloc_ready <= !tag_busy[tag_tail];
    alloc_tag   <= 4'(tag_tail);

    // Queue node results and present the head, as the node queue does after its edge
    if (!compact_rst && !compact_draining && node_results.size() < DEPTH && below(node_state, 100) < node_percent)
      node_results.push_back(next_node());
    head_valid <= node_results.size() > 0;
    if (node_results.size() > 0) begin
      head = node_results[0];
      head_data <= {11'd0, head.eow, head.count, head.first, head.mask, head.warp, 6'd0};
      head_ones <= 6'($countones(head.mask));
    end
  end

  // Finish the drain once every node result has left the queue and been packed
  always @(posedge clk) begin
    if (compact_draining && !compact_done) begin
      if (node_results.size() == 0 && in_flight.size() == 0 && !packed_valid)
        compact_quiet++;
      else
        compact_quiet = 0;
      if (compact_quiet == QUIET_CYCLES) begin
        compact_done = 1'b1;
      end else if (compact_cycle - compact_drain_start > DISPATCH_DRAIN_LIMIT) begin
        compact_error("drain", $sformatf("%0d node results queued and %0d with lanes left after %0d drain cycles",
                                         node_results.size(), in_flight.size(), DISPATCH_DRAIN_LIMIT));
        compact_done = 1'b1;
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

  // Ray store under test
  logic         store_rst = 1'b1;
  logic         launch_valid = 1'b0;
  logic         launch_ready;
  logic [255:0] launch_data = '0;
  logic         store_rd_req = 1'b0;
  logic [7:0]   store_rd_id = '0;
  logic         store_rd_valid;
  logic [229:0] store_rd_data;
  logic [7:0]   warp_active;
  logic         eow_retire_valid = 1'b0;
  logic [2:0]   eow_retire_warp = '0;
  logic         drain_done_valid = 1'b0;
  logic [2:0]   drain_done_warp = '0;
  logic         launch_clear_valid;
  logic [7:0]   launch_clear_id;
  logic         ev_launch;

  ray_store ray_store_unit (
    .clk                (clk),
    .rst                (store_rst),
    .scan_en            (1'b0),
    .launch_valid       (launch_valid),
    .launch_ready       (launch_ready),
    .launch_data        (launch_data),
    .ray_rd_req         (store_rd_req),
    .ray_rd_id          (store_rd_id),
    .ray_rd_valid       (store_rd_valid),
    .ray_rd_data        (store_rd_data),
    .warp_active        (warp_active),
    .eow_retire_valid   (eow_retire_valid),
    .eow_retire_warp    (eow_retire_warp),
    .drain_done_valid   (drain_done_valid),
    .drain_done_warp    (drain_done_warp),
    .launch_clear_valid (launch_clear_valid),
    .launch_clear_id    (launch_clear_id),
    .ev_launch          (ev_launch)
  );

  // Sample the ray store's inputs and launch_ready at each edge
  longint       store_edge = 0;
  logic         sampled_rst = 1'b1;
  logic         sampled_valid = 1'b0;
  logic         sampled_ready = 1'b0;
  logic [255:0] sampled_data = '0;
  logic         sampled_read = 1'b0;
  logic [7:0]   sampled_read_id = '0;
  logic         sampled_eow = 1'b0;
  logic [2:0]   sampled_eow_warp = '0;
  logic         sampled_drain = 1'b0;
  logic [2:0]   sampled_drain_warp = '0;

  always @(posedge clk) begin
    store_edge++;
    sampled_rst        = store_rst;
    sampled_valid      = launch_valid;
    sampled_ready      = launch_ready;
    sampled_data       = launch_data;
    sampled_read       = store_rd_req;
    sampled_read_id    = store_rd_id;
    sampled_eow        = eow_retire_valid;
    sampled_eow_warp   = eow_retire_warp;
    sampled_drain      = drain_done_valid;
    sampled_drain_warp = drain_done_warp;
  end

  // Ray store model
  // The model steps once for each edge at the falling edge after it, where
  // launch_clear_valid shows whether the edge wrote a launch. A read occupies
  // its bank at the edge after the one that samples the request.
  typedef enum {EMPTY, LOADING, ACTIVE, DRAINING} warp_mode_t;

  typedef struct packed {
    logic [229:0] ray;
    logic [2:0]   warp;
    logic [4:0]   lane;
    longint       taken;
    bit           held;
  } launch_t;

  launch_t      pending [$];
  warp_mode_t   warp_mode [8];
  int           warp_written [8];
  logic [229:0] row_ray [256];
  bit           row_known [256];
  bit           read_due [3];
  logic [7:0]   read_due_id [3];
  bit           read_due_known [3];
  logic [229:0] read_due_ray [3];
  longint       active_edge [8];
  longint       eow_edge [8];

  int           store_errors = 0;
  int           store_check_errors [string];
  longint       launches_checked = 0;
  longint       launches_taken = 0;
  longint       reads_checked = 0;
  longint       held_at_take = 0;
  longint       held_by_load_end = 0;
  longint       held_after_take = 0;
  longint       held_cycles = 0;
  longint       taken_at_drain_end = 0;
  longint       bank_waits = 0;
  longint       pairs_pending = 0;
  longint       eow_first_edge = 0;
  longint       drain_first_edge = 0;
  longint       loads_completed = 0;
  longint       store_resets = 0;

  task automatic store_error(input string check, input string message);
    store_errors++;
    store_check_errors[check]++;
    if (store_errors <= SHOWN_ERRORS) $display("ERROR: ray_store edge %0d: %s", store_edge, message);
  endtask

  function automatic string launch_name(input launch_t launch);
    return $sformatf("launch of warp %0d lane %0d", launch.warp, launch.lane);
  endfunction

  function automatic bit holds(input warp_mode_t mode);
    return mode == ACTIVE || mode == DRAINING;
  endfunction

  // Directed order
  // Warp 2 loads, warp 5 loads 31 lanes, then warp 2 is relaunched while
  // active and warp 5's last lane is offered in the next cycle.
  bit          directed = 1'b1;
  longint      directed_held = -1;
  longint      directed_drain = -1;
  longint      directed_last_taken = -1;
  longint      directed_last_written = -1;
  longint      directed_active = -1;
  logic [7:0]  directed_order [$];

  task automatic store_reset_model();
    foreach (pending[index]) row_known[{pending[index].warp, pending[index].lane}] = 1'b0;
    pending.delete();
    for (int warp = 0; warp < 8; warp++) begin
      warp_mode[warp]    = EMPTY;
      warp_written[warp] = 0;
    end
    for (int stage = 0; stage < 3; stage++) read_due[stage] = 1'b0;
  endtask

  task automatic store_step();
    warp_mode_t old_mode [8];
    launch_t    head;
    launch_t    incoming;
    bit         open;
    bit         busy;
    bit         expected_write;
    bit         expected_ready;
    int         held_index;
    logic [7:0] id;

    if (sampled_rst) begin
      // A launch pending at a reset edge may still reach its row
      store_reset_model();
      if (launch_clear_valid)
        store_error("reset", $sformatf("launch_clear_valid high after a reset edge, id %02h", launch_clear_id));
      if (launch_ready) store_error("ready", "launch_ready high with rst high");
    end else begin
      old_mode = warp_mode;

      // Find the launches held after the edge before
      held_index = -1;
      foreach (pending[index])
        if (held_index < 0 && holds(old_mode[pending[index].warp])) held_index = index;

      // Expect the head to be written unless held or its bank is read
      expected_write = 1'b0;
      open = 1'b0;
      busy = 1'b0;
      if (pending.size() > 0) begin
        head = pending[0];
        open = !holds(old_mode[head.warp]);
        busy = read_due[0] && read_due_id[0][1:0] == head.lane[1:0];
        expected_write = open && !busy;
      end

      // Check the write that the edge made
      if (launch_clear_valid) begin
        if (pending.size() == 0) begin
          store_error("write", $sformatf("launch_clear_valid high with no launch pending, id %02h", launch_clear_id));
        end else begin
          if (launch_clear_id !== {head.warp, head.lane})
            store_error("order", $sformatf("id %02h written, expected the oldest pending %s taken at edge %0d",
                                           launch_clear_id, launch_name(head), head.taken));
          else
            launches_checked++;
          if (!open)
            store_error("held", $sformatf("%s written while warp %0d is %s", launch_name(head), head.warp,
                                          old_mode[head.warp].name()));
          else if (busy)
            store_error("bank", $sformatf("%s written while a read holds bank %0d", launch_name(head),
                                          head.lane[1:0]));
          void'(pending.pop_front());
          id = {head.warp, head.lane};
          row_ray[id]   = head.ray;
          row_known[id] = 1'b1;
          if (open) begin
            if (warp_mode[head.warp] == EMPTY) begin
              warp_mode[head.warp]    = LOADING;
              warp_written[head.warp] = 0;
            end
            warp_written[head.warp]++;
            if (warp_written[head.warp] == 32) begin
              warp_mode[head.warp]   = ACTIVE;
              active_edge[head.warp] = store_edge;
              loads_completed++;
              if (directed && head.warp == 3'd5) directed_active = store_edge;
            end
          end
          if (directed && id == 8'hbf) directed_last_written = store_edge;
        end
      end else if (expected_write) begin
        store_error("write", $sformatf("%s taken at edge %0d not written with warp %0d %s and bank %0d free",
                                       launch_name(head), head.taken, head.warp, old_mode[head.warp].name(),
                                       head.lane[1:0]));
      end else if (pending.size() > 0 && open && busy) begin
        bank_waits++;
      end

      // Step the warps that retire and drain
      if (sampled_eow) begin
        if (old_mode[sampled_eow_warp] != ACTIVE) stop_fail("ray_store bench pulsed eow_retire for an idle warp");
        warp_mode[sampled_eow_warp] = DRAINING;
        eow_edge[sampled_eow_warp]  = store_edge;
        if (store_edge == active_edge[sampled_eow_warp] + 1) eow_first_edge++;
      end
      if (sampled_drain) begin
        if (old_mode[sampled_drain_warp] != DRAINING) stop_fail("ray_store bench pulsed drain_done for a warp not draining");
        warp_mode[sampled_drain_warp] = EMPTY;
        if (store_edge == eow_edge[sampled_drain_warp] + 1) drain_first_edge++;
        if (directed && sampled_drain_warp == 3'd2) directed_drain = store_edge;
      end

      // Take the launch that the edge accepted
      if (sampled_valid && sampled_ready) begin
        incoming.ray   = sampled_data[229:0];
        incoming.warp  = sampled_data[232:230];
        incoming.lane  = sampled_data[237:233];
        incoming.taken = store_edge;
        incoming.held  = 1'b0;
        if (held_index >= 0)
          store_error("behind held", $sformatf("%s taken at edge %0d behind a held %s taken at edge %0d",
                                               launch_name(incoming), store_edge, launch_name(pending[held_index]),
                                               pending[held_index].taken));
        else if (pending.size() + (launch_clear_valid ? 1 : 0) >= 2)
          store_error("full", $sformatf("%s taken at edge %0d with two launches pending", launch_name(incoming),
                                        store_edge));
        if (sampled_drain && incoming.warp == sampled_drain_warp) taken_at_drain_end++;
        if (directed && incoming.warp == 3'd2 && incoming.lane == 5'd0 && directed_held < 0 &&
            directed_order.size() < 2)
          directed_held = store_edge;
        if (directed && incoming.warp == 3'd5 && incoming.lane == 5'd31) directed_last_taken = store_edge;
        pending.push_back(incoming);
        launches_taken++;
      end
    end

    // Follow the reads, which return three cycles after the request
    read_due[2]       = read_due[1];
    read_due_id[2]    = read_due_id[1];
    read_due_known[2] = read_due_known[1];
    read_due_ray[2]   = read_due_ray[1];
    read_due[1]       = read_due[0];
    read_due_id[1]    = read_due_id[0];
    read_due_known[1] = read_due_known[0];
    read_due_ray[1]   = read_due_ray[0];
    read_due[0]       = sampled_read && !sampled_rst;
    read_due_id[0]    = sampled_read_id;
    read_due_known[0] = row_known[sampled_read_id];
    read_due_ray[0]   = row_ray[sampled_read_id];
    if (sampled_rst) for (int stage = 0; stage < 3; stage++) read_due[stage] = 1'b0;

    if (store_rd_valid !== read_due[2]) begin
      store_error("read", $sformatf("ray_rd_valid %0b, expected %0b", store_rd_valid, read_due[2]));
    end else if (read_due[2] && read_due_known[2]) begin
      if (store_rd_data !== read_due_ray[2])
        store_error("read", $sformatf("ray %02h read back as %058h, written as %058h", read_due_id[2],
                                      store_rd_data, read_due_ray[2]));
      reads_checked++;
    end

    // Mark the launches held after this edge
    // A pending launch counts as held while its warp is active or draining.
    // That includes a launch taken while its load's last launch still waited
    // for a read of its bank, which the load makes active only later.
    held_index = -1;
    foreach (pending[index]) begin
      if (holds(warp_mode[pending[index].warp])) begin
        if (held_index < 0) held_index = index;
        if (!pending[index].held) begin
          pending[index].held = 1'b1;
          if (pending[index].taken != store_edge) held_after_take++;
          else if (holds(old_mode[pending[index].warp])) held_at_take++;
          else held_by_load_end++;
        end
      end
    end
    if (held_index >= 0) held_cycles++;
    if (pending.size() == 2) pairs_pending++;

    // Check launch_ready and warp_active after this edge
    expected_ready = !sampled_rst && pending.size() < 2 && held_index < 0;
    if (launch_ready !== expected_ready) begin
      if (held_index >= 0)
        store_error("ready", $sformatf("launch_ready high after edge %0d with a %s held", store_edge,
                                       launch_name(pending[held_index])));
      else
        store_error("ready", $sformatf("launch_ready %0b after edge %0d, expected %0b with %0d pending",
                                       launch_ready, store_edge, expected_ready, pending.size()));
    end
    for (int warp = 0; warp < 8; warp++) begin
      if (warp_active[warp] !== (warp_mode[warp] == ACTIVE))
        store_error("active", $sformatf("warp_active[%0d] %0b after edge %0d with the warp %s", warp,
                                        warp_active[warp], store_edge, warp_mode[warp].name()));
    end
  endtask

  // Ray store stimulus state
  logic [63:0] store_state;
  longint      store_cycle = 0;
  int          store_reset_left = RESET_CYCLES;
  int          store_phase_left = 0;
  int          offer_percent = 50;
  int          read_percent = 25;
  int          aim_percent = 40;
  int          relaunch_weight = 1;
  int          eow_scale = 4;
  int          drain_scale = 4;
  bit          store_draining = 1'b0;
  bit          store_done = 1'b0;
  bit          launch_offered = 1'b0;
  int          store_quiet = 0;
  longint      store_drain_start = 0;
  int          load_order [8][32];
  int          load_next [8];
  longint      eow_due [8];
  longint      drain_due [8];
  logic [7:0]  last_written_id = '0;
  int          last_offer_warp = -1;

  // Start a load in random lane order
  task automatic start_load(input int warp);
    int other;
    int swap;
    for (int lane = 0; lane < 32; lane++) load_order[warp][lane] = lane;
    for (int lane = 31; lane > 0; lane--) begin
      other = below(store_state, lane + 1);
      swap  = load_order[warp][lane];
      load_order[warp][lane]  = load_order[warp][other];
      load_order[warp][other] = swap;
    end
    load_next[warp] = 0;
  endtask

  // Offer one launch
  task automatic offer_launch(input int warp, input int lane);
    logic [255:0] data;
    data          = {word(store_state), word(store_state), word(store_state), word(store_state)};
    data[232:230] = 3'(warp);
    data[237:233] = 5'(lane);
    launch_data    <= data;
    launch_valid   <= 1'b1;
    launch_offered = 1'b1;
    last_offer_warp = warp;
  endtask

  // Pick the warp of the next launch
  // Loads in progress come first, then new loads into empty warps. The
  // relaunch weight sets how often a new load goes to a warp that is still
  // loading, active or draining.
  function automatic int pick_warp();
    int weight [8];
    int total;
    int draw;
    total = 0;
    for (int warp = 0; warp < 8; warp++) begin
      if (load_next[warp] < 32) weight[warp] = 6;
      else if (warp_mode[warp] == EMPTY) weight[warp] = 3;
      else weight[warp] = relaunch_weight;
      total += weight[warp];
    end
    if (total == 0) return -1;
    draw = below(store_state, total);
    for (int warp = 0; warp < 8; warp++) begin
      if (draw < weight[warp]) return warp;
      draw -= weight[warp];
    end
    return -1;
  endfunction

  function automatic longint delay(input int scale);
    return scale == 0 ? 0 : longint'(below(store_state, scale + 1));
  endfunction

  task automatic store_clear_stimulus();
    launch_offered = 1'b0;
    for (int warp = 0; warp < 8; warp++) begin
      load_next[warp] = 32;
      eow_due[warp]   = -1;
      drain_due[warp] = -1;
    end
  endtask

  // Drive the ray store
  // The model steps first, so the stimulus for the next edge sees the warps
  // as they stand after the edge just passed.
  always @(negedge clk) begin
    int     warp;
    int     aim;
    bit     reads_allowed;
    longint quarter;

    store_step();
    if (launch_clear_valid) last_written_id = launch_clear_id;
    if (sampled_valid && sampled_ready) launch_offered = 1'b0;

    quarter = run_cycles / 4;
    if (!store_draining && store_cycle > 0 && store_cycle % quarter == 0 && store_cycle < run_cycles) begin
      store_reset_left = RESET_CYCLES + below(store_state, 4);
      store_resets++;
    end

    // Schedule the end of each active and draining warp
    for (int index = 0; index < 8; index++) begin
      if (warp_mode[index] == ACTIVE && eow_due[index] < 0) eow_due[index] = store_edge + 1 + delay(eow_scale);
      if (warp_mode[index] == DRAINING && drain_due[index] < 0)
        drain_due[index] = store_edge + 1 + delay(drain_scale);
      if (warp_mode[index] != ACTIVE) eow_due[index] = -1;
      if (warp_mode[index] != DRAINING) drain_due[index] = -1;
    end

    if (store_reset_left > 0) begin
      store_reset_left--;
      store_clear_stimulus();
      store_rst        <= 1'b1;
      launch_valid     <= below(store_state, 2) == 0;
      launch_data      <= {word(store_state), word(store_state), word(store_state), word(store_state)};
      store_rd_req     <= 1'b0;
      eow_retire_valid <= 1'b0;
      drain_done_valid <= 1'b0;
    end else begin
      store_rst <= 1'b0;

      // Change the rates now and then
      if (store_phase_left == 0) begin
        offer_percent    = RATES[below(store_state, 5)];
        read_percent     = below(store_state, 4) == 0 ? 0 : RATES[below(store_state, 5)];
        aim_percent      = 20 * below(store_state, 4);
        relaunch_weight  = below(store_state, 4);
        eow_scale        = below(store_state, 3) == 0 ? 0 : below(store_state, 2) == 0 ? 8 : 200;
        drain_scale      = below(store_state, 3) == 0 ? 0 : below(store_state, 2) == 0 ? 8 : 200;
        store_phase_left = 200 + below(store_state, 800);
      end
      store_phase_left--;
      if (store_draining) begin
        eow_scale   = 4;
        drain_scale = 4;
      end

      // End warps that are due, one of each kind for each edge
      eow_retire_valid <= 1'b0;
      drain_done_valid <= 1'b0;
      if (!directed) begin
        warp = -1;
        for (int index = 0; index < 8; index++)
          if (warp < 0 && eow_due[index] >= 0 && eow_due[index] <= store_edge + 1) warp = index;
        if (warp >= 0) begin
          eow_retire_valid <= 1'b1;
          eow_retire_warp  <= 3'(warp);
          eow_due[warp] = -2;
        end

        // Offer a relaunch now and then that meets the end of the drain
        warp = -1;
        for (int index = 0; index < 8; index++)
          if (warp < 0 && drain_due[index] >= 0 && drain_due[index] <= store_edge + 1) warp = index;
        if (warp >= 0) begin
          drain_done_valid <= 1'b1;
          drain_done_warp  <= 3'(warp);
          drain_due[warp] = -2;
          if (!launch_offered && !store_draining && below(store_state, 2) == 0) begin
            if (load_next[warp] >= 32) start_load(warp);
            offer_launch(warp, load_order[warp][load_next[warp]]);
            load_next[warp]++;
          end
        end
      end else begin
        if (directed_held >= 0 && warp_mode[2] == ACTIVE && store_edge == directed_held + 16) begin
          eow_retire_valid <= 1'b1;
          eow_retire_warp  <= 3'd2;
        end
        if (warp_mode[2] == DRAINING && store_edge == eow_edge[2] + 16) begin
          drain_done_valid <= 1'b1;
          drain_done_warp  <= 3'd2;
        end
      end

      // Launches
      if (!launch_offered) begin
        launch_valid <= 1'b0;
        if (directed) begin
          if (directed_order.size() > 0) begin
            offer_launch(int'(directed_order[0][7:5]), int'(directed_order[0][4:0]));
            void'(directed_order.pop_front());
          end
        end else if (!store_draining && below(store_state, 100) < offer_percent) begin
          // Follow a load's last launch with a relaunch now and then
          if (last_offer_warp >= 0 && load_next[last_offer_warp] == 32 && below(store_state, 4) == 0)
            warp = last_offer_warp;
          else
            warp = pick_warp();
          if (warp >= 0) begin
            if (load_next[warp] >= 32) start_load(warp);
            offer_launch(warp, load_order[warp][load_next[warp]]);
            load_next[warp]++;
          end
        end
      end

      // Reads, aimed now and then at the bank of the oldest pending launch
      // or at the row written last
      reads_allowed = !directed && !store_draining && store_cycle % quarter < quarter - 5;
      store_rd_req <= reads_allowed && below(store_state, 100) < read_percent;
      aim = below(store_state, 100);
      if (aim < aim_percent && pending.size() > 0)
        store_rd_id <= {3'(below(store_state, 8)), 3'(below(store_state, 8)), pending[0].lane[1:0]};
      else if (aim < aim_percent + 20)
        store_rd_id <= last_written_id;
      else
        store_rd_id <= 8'(below(store_state, 256));
    end

    // Leave the directed order once warp 5 is active
    if (directed && (directed_active >= 0 ||
                     (directed_drain >= 0 && store_edge > directed_drain + 500))) begin
      if (directed_held < 0)
        store_error("directed", "the relaunch of warp 2 was never taken");
      else if (directed_drain < 0)
        store_error("directed", "the drain of warp 2 never ended");
      else if (directed_last_taken <= directed_drain)
        store_error("directed", $sformatf("warp 5 lane 31 taken at edge %0d, not after the drain of warp 2 ended at edge %0d",
                                          directed_last_taken, directed_drain));
      else if (directed_active < 0)
        store_error("directed", $sformatf("warp 5 not active 500 edges after the drain of warp 2 ended at edge %0d",
                                          directed_drain));
      $display("control_units: ray_store directed: warp 2 lane 0 taken at edge %0d, drain of warp 2 ended at edge %0d, warp 5 lane 31 taken at edge %0d and written at edge %0d, warp 5 active at edge %0d",
               directed_held, directed_drain, directed_last_taken, directed_last_written, directed_active);
      directed = 1'b0;
      load_next[2] = 32;
      if (warp_mode[2] == LOADING) begin
        start_load(2);
        for (int index = 1; index < 32; index++) begin
          if (load_order[2][index] == 0) begin
            load_order[2][index] = load_order[2][0];
            load_order[2][0]     = 0;
          end
        end
        load_next[2] = 1;
      end
    end

    // Drain: finish the offered launch and end every warp
    if (store_draining && !store_done) begin
      if (pending.size() == 0 && !launch_offered) store_quiet++;
      else store_quiet = 0;
      if (store_quiet == QUIET_CYCLES) begin
        store_done = 1'b1;
      end else if (store_cycle - store_drain_start > DISPATCH_DRAIN_LIMIT) begin
        store_error("drain", $sformatf("%0d launches never written after %0d drain cycles", pending.size(),
                                       DISPATCH_DRAIN_LIMIT));
        store_done = 1'b1;
      end
    end

    store_cycle++;
    if (store_cycle == run_cycles) begin
      store_draining    = 1'b1;
      store_drain_start = store_cycle;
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
    store_state    = 64'(seed) ^ 64'h1656_67b1_9e37_79f9;
    compact_state  = 64'(seed) ^ 64'h27d4_eb2f_1656_67c5;
    node_state     = 64'(seed) ^ 64'h85eb_ca77_c2b2_ae63;
    for (int lane = 0; lane < 32; lane++) directed_order.push_back({3'd2, 5'(lane)});
    for (int lane = 0; lane < 31; lane++) directed_order.push_back({3'd5, 5'(lane)});
    directed_order.push_back({3'd2, 5'd0});
    directed_order.push_back({3'd5, 5'd31});
    $display("control_units: seed %0d, %0d cycles for each unit", seed, run_cycles);

    // Silence the queue's overflow assertion
    // Pushes to a full queue are driven on purpose, and the scoreboard checks
    // that each one is dropped.
    $assertoff(0, node_queue_unit);

    // Wait for every unit, reporting progress
    next_progress = PROGRESS_STEP;
    while (!(queue_done && compact_done && dispatch_done && store_done)) begin
      @(posedge clk);
      if (cycle == next_progress) begin
        $display("control_units: cycle %0d, %0d node entries, %0d lanes, %0d tests and %0d launches checked, %0d errors",
                 cycle, entries_checked, lanes_checked, tests_checked, launches_checked,
                 queue_errors + compact_errors + dispatch_errors + store_errors);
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
    $display("control_units: compactor coverage: %0d node results taken, %0d of them without tests, %0d batches checked",
             nodes_taken, empty_takes, batches_checked);
    $display("control_units: compactor coverage: %0d edges the head waited for its warp, %0d node results taken at the first edge their warp was active",
             inactive_waits, takes_on_rise);
    $display("control_units: compactor coverage: %0d batches of eight lanes, %0d of four node results, %0d node results split between batches",
             full_batches, four_node_batches, split_nodes);
    need("compactor", "node results without tests", empty_takes, 100);
    need("compactor", "edges the head waited for its warp", inactive_waits, 10000);
    need("compactor", "node results taken at the first edge their warp was active", takes_on_rise, 100);
    need("compactor", "batches of eight lanes", full_batches, 1000);
    need("compactor", "batches of four node results", four_node_batches, 100);
    need("compactor", "node results split between batches", split_nodes, 1000);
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
    $display("control_units: ray_store coverage: %0d launches taken, %0d loads completed, %0d reads checked, %0d edges with two launches pending",
             launches_taken, loads_completed, reads_checked, pairs_pending);
    $display("control_units: ray_store coverage: %0d launches held when taken, %0d held by the write of their load's last launch at the same edge, %0d held after they were taken",
             held_at_take, held_by_load_end, held_after_take);
    $display("control_units: ray_store coverage: %0d edges with a launch held, %0d launches taken at the end of their warp's drain, %0d edges a launch waited for a read of its bank",
             held_cycles, taken_at_drain_end, bank_waits);
    $display("control_units: ray_store coverage: %0d eow_retire and %0d drain_done pulses at the first edge allowed, %0d resets",
             eow_first_edge, drain_first_edge, store_resets);
    need("ray_store", "loads completed", loads_completed, 1000);
    need("ray_store", "reads checked", reads_checked, 10000);
    need("ray_store", "edges with two launches pending", pairs_pending, 1000);
    need("ray_store", "launches held when taken", held_at_take, 100);
    need("ray_store", "launches held by the write of their load's last launch", held_by_load_end, 100);
    need("ray_store", "launches held after they were taken", held_after_take, 10);
    need("ray_store", "launches taken at the end of their warp's drain", taken_at_drain_end, 100);
    need("ray_store", "edges a launch waited for a read of its bank", bank_waits, 1000);
    need("ray_store", "eow_retire pulses at the first edge allowed", eow_first_edge, 100);
    need("ray_store", "drain_done pulses at the first edge allowed", drain_first_edge, 100);

    // Report the errors of each check, then the totals
    foreach (queue_check_errors[check])
      $display("control_units: node_queue check %s, %0d errors", check, queue_check_errors[check]);
    foreach (compact_check_errors[check])
      $display("control_units: compactor check %s, %0d errors", check, compact_check_errors[check]);
    foreach (dispatch_check_errors[check])
      $display("control_units: dispatcher check %s, %0d errors", check, dispatch_check_errors[check]);
    foreach (store_check_errors[check])
      $display("control_units: ray_store check %s, %0d errors", check, store_check_errors[check]);
    $display("control_units: node_queue %0d cycles, %0d entries checked, %0d errors", run_cycles, entries_checked,
             queue_errors);
    $display("control_units: compactor %0d cycles, %0d lanes checked, %0d errors", run_cycles, lanes_checked,
             compact_errors);
    $display("control_units: dispatcher %0d cycles, %0d tests checked, %0d errors", run_cycles, tests_checked,
             dispatch_errors);
    $display("control_units: ray_store %0d cycles, %0d launches checked, %0d errors", run_cycles, launches_checked,
             store_errors);
    if (queue_errors + compact_errors + dispatch_errors + store_errors + coverage_short != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
