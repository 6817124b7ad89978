// Kunene-RTI clock gating testbench

`timescale 1ns / 1ps

module kunene_rti_gating_tb;

  localparam int LANES_PER_LOAD = 32;
  localparam int SETTLE_CYCLES = 16;
  localparam int MAX_GATES = 12;
  localparam int MAX_PORTS = 10;

  kunene_rti_tb bench ();

  // Expected gates, by path below the block
  typedef enum int {LANE, RAY_BANK, STAGING_BANK, HIT_READ, HIT_WRITE} gate_kind_t;

  string expected_name [MAX_GATES] = '{
    "u_lane0.u_clock_gate",
    "lane1.u_lane1.u_clock_gate",
    "u_ray_store.u_ray_bank0.u_clock_gate",
    "u_ray_store.u_ray_bank1.u_clock_gate",
    "u_ray_store.u_ray_bank2.u_clock_gate",
    "u_ray_store.u_ray_bank3.u_clock_gate",
    "u_tri_staging.u_tri_bank0.u_clock_gate",
    "u_tri_staging.u_tri_bank1.u_clock_gate",
    "u_hit_update.u_hit_bank0.u_read_gate",
    "u_hit_update.u_hit_bank0.u_write_gate",
    "u_hit_update.u_hit_bank1.u_read_gate",
    "u_hit_update.u_hit_bank1.u_write_gate"
  };

  gate_kind_t expected_kind [MAX_GATES] = '{
    LANE, LANE,
    RAY_BANK, RAY_BANK, RAY_BANK, RAY_BANK,
    STAGING_BANK, STAGING_BANK,
    HIT_READ, HIT_WRITE, HIT_READ, HIT_WRITE
  };

  // Every test belongs to a node result that retires before its warp drains, so a lane, a ray bank or a
  // hit bank can be busy only while some load accepted since the last core reset still owes its last
  // result beat. From SETTLE_CYCLES after every load has drained, or after the core reset pin falls, none
  // of their gated clocks may rise unless scan_en is high. The margin covers the reset synchronizer and
  // the busy slot that clears one frame boundary after its test leaves the lane.

  // The staging banks are also written by the triangle stream, which captures whatever the loads do.
  // In quiet cycles they may therefore open for writes only, and their writes never outnumber the beats
  // addressed to this copy at the west port.

  // Trim a probe's path to the path below the block
  // Escapes and their trailing spaces are dropped, so that a flattened netlist gives the same names.
  function automatic string block_path(input string path, input int levels_up);
    string plain;
    string marker;
    int start;
    int stop;
    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ") plain = {plain, path.substr(i, i)};
    marker = "bench.dut.";
    start = 0;
    for (int i = 0; i + marker.len() <= plain.len(); i++)
      if (plain.substr(i, i + marker.len() - 1) == marker) start = i + marker.len();
    stop = plain.len();
    for (int level = 0; level < levels_up; level++) begin
      for (int i = stop - 1; i >= start; i--)
        if (plain[i] == ".") begin
          stop = i;
          break;
        end
    end
    return plain.substr(start, stop - 1);
  endfunction

  // Gates found by the probes
  int gates = 0;
  string gate_name [MAX_GATES];
  gate_kind_t gate_kind [MAX_GATES];
  bit gate_sampled [MAX_GATES] = '{default: 1'b0};
  bit gate_enable [MAX_GATES] = '{default: 1'b0};
  bit gate_scan [MAX_GATES] = '{default: 1'b0};
  bit gate_rose [MAX_GATES] = '{default: 1'b0};
  longint gate_edges [MAX_GATES] = '{default: 0};
  longint gate_closed [MAX_GATES] = '{default: 0};
  int gate_order [MAX_GATES];

  function automatic int register_gate(input string path);
    if (gates < MAX_GATES) gate_name[gates] = block_path(path, 2);
    gates++;
    return gates - 1;
  endfunction

  function automatic void gate_sample(input int gate, input logic enable, input logic scan);
    if (gate >= MAX_GATES) return;
    gate_sampled[gate] = 1'b1;
    gate_enable[gate] = enable === 1'b1;
    gate_scan[gate] = scan === 1'b1;
  endfunction

  function automatic void gated_edge(input int gate);
    if (gate < MAX_GATES) gate_rose[gate] = 1'b1;
  endfunction

  // Macro clock pins found by the probes
  int ports = 0;
  string port_name [MAX_PORTS];
  string port_gate_name [MAX_PORTS];
  int port_gate [MAX_PORTS];
  bit port_sampled [MAX_PORTS] = '{default: 1'b0};
  bit port_enable [MAX_PORTS] = '{default: 1'b0};
  bit port_write [MAX_PORTS] = '{default: 1'b0};
  bit port_scan [MAX_PORTS] = '{default: 1'b0};
  bit port_rose [MAX_PORTS] = '{default: 1'b0};
  longint port_writes [MAX_PORTS] = '{default: 0};

  function automatic int register_port(input string path, input string pin, input string gate);
    if (ports < MAX_PORTS) begin
      port_name[ports] = {block_path(path, 1), ".", pin};
      port_gate_name[ports] = {block_path(path, 2), ".", gate};
    end
    ports++;
    return ports - 1;
  endfunction

  function automatic void port_sample(input int port, input logic enable, input logic write);
    if (port >= MAX_PORTS) return;
    port_sampled[port] = 1'b1;
    port_enable[port] = enable === 1'b1;
    port_write[port] = write === 1'b1;
    port_scan[port] = bench.scan_en === 1'b1;
  endfunction

  function automatic void port_edge(input int port);
    if (port < MAX_PORTS) port_rose[port] = 1'b1;
  endfunction

  // Fail at once, before the inner bench can pass
  bit failed = 1'b0;

  task automatic gating_fail(input string message);
    failed = 1'b1;
    bench.fail(message);
    $display("BENCH FAIL");
    $error("%s", message);
  endtask

  // Match the gates and pins found against the expected set
  task automatic check_gate_set();
    string found;
    if (gates != MAX_GATES || ports != MAX_PORTS) begin
      found = "";
      for (int gate = 0; gate < gates && gate < MAX_GATES; gate++) found = {found, " ", gate_name[gate]};
      gating_fail($sformatf("%0d clock gates and %0d macro clock pins found, %0d and %0d expected:%s",
                            gates, ports, MAX_GATES, MAX_PORTS, found));
      return;
    end
    foreach (expected_name[index]) begin
      int copies;
      copies = 0;
      for (int gate = 0; gate < gates; gate++)
        if (gate_name[gate] == expected_name[index]) begin
          gate_kind[gate] = expected_kind[index];
          gate_order[index] = gate;
          copies++;
        end
      if (copies != 1) begin
        gating_fail($sformatf("clock gate %s found %0d times", expected_name[index], copies));
        return;
      end
    end
    for (int port = 0; port < ports; port++) begin
      port_gate[port] = -1;
      for (int gate = 0; gate < gates; gate++)
        if (gate_name[gate] == port_gate_name[port]) port_gate[port] = gate;
      if (port_gate[port] < 0 || gate_kind[port_gate[port]] == LANE) begin
        gating_fail($sformatf("macro clock pin %s has no gate %s", port_name[port], port_gate_name[port]));
        return;
      end
    end
    for (int gate = 0; gate < gates; gate++) begin
      int pins;
      pins = 0;
      for (int port = 0; port < ports; port++) if (port_gate[port] == gate) pins++;
      if (pins != (gate_kind[gate] == LANE ? 0 : 1)) begin
        gating_fail($sformatf("clock gate %s drives %0d watched macro clock pins", gate_name[gate], pins));
        return;
      end
    end
    bench.note($sformatf("gating: %0d clock gates and %0d macro clock pins found as expected", gates, ports));
  endtask

  // Track outstanding loads and triangle beats at the ports
  longint cycle = 0;
  longint last_owed = 0;
  longint quiet_cycles = 0;
  longint own_beats = 0;
  int launches = 0;
  int drains = 0;
  bit quiet = 1'b0;

  task automatic track_ports();
    if (bench.launch_valid === 1'b1 && bench.launch_ready === 1'b1) launches++;
    if (bench.result_valid === 1'b1 && bench.result_ready === 1'b1 && bench.result_last === 1'b1) drains++;
    if (launches > LANES_PER_LOAD * drains) last_owed = cycle;
    if (bench.core_rst_n !== 1'b1) begin
      launches = 0;
      drains = 0;
    end
    if (bench.tri_in_valid === 1'b1 && bench.tri_in_data[331:326] === bench.core_id) own_beats++;
    quiet = cycle - last_owed > longint'(SETTLE_CYCLES);
    if (quiet) quiet_cycles++;
  endtask

  // Check each macro clock pin in the cycle that just ended
  task automatic check_ports();
    for (int port = 0; port < ports; port++) begin
      int gate;
      string name;
      gate = port_gate[port];
      name = gate_name[gate];

      // Hold the macro pin to its gate's output
      if (port_rose[port] && !gate_rose[gate])
        gating_fail($sformatf("%s: %s rose in cycle %0d and the gate output did not", name, port_name[port], cycle));
      if (!port_rose[port] && gate_rose[gate])
        gating_fail($sformatf("%s: gate output rose in cycle %0d and %s did not", name, cycle, port_name[port]));

      // Catch an access that the gate missed
      if (port_sampled[port] && port_enable[port] && !port_rose[port])
        gating_fail($sformatf("%s: missed an access in cycle %0d, %s enabled and its clock did not rise",
                              name, cycle, port_name[port]));

      // Catch a gate open in an idle cycle
      if (port_sampled[port] && !port_enable[port] && port_rose[port] && !port_scan[port])
        gating_fail($sformatf("%s: gated clock rose in cycle %0d with %s not enabled",
                              name, cycle, port_name[port]));

      // Count closed idle cycles
      if (port_sampled[port] && !port_enable[port] && !port_rose[port] && !port_scan[port]) gate_closed[gate]++;

      // Allow only stream writes into the staging banks in quiet cycles
      if (gate_kind[gate] == STAGING_BANK && port_rose[port]) begin
        if (port_write[port]) port_writes[port]++;
        if (quiet && !port_write[port] && !port_scan[port])
          gating_fail($sformatf("%s: staging read in cycle %0d with no load outstanding for %0d cycles",
                                name, cycle, cycle - last_owed));
        if (port_writes[port] > own_beats)
          gating_fail($sformatf("%s: %0d staging writes by cycle %0d against %0d triangle beats for this copy",
                                name, port_writes[port], cycle, own_beats));
      end

      port_sampled[port] = 1'b0;
      port_rose[port] = 1'b0;
    end
  endtask

  // Check each gate in the cycle that just ended
  task automatic check_gates();
    for (int gate = 0; gate < gates; gate++) begin
      if (gate_rose[gate] && !gate_sampled[gate])
        gating_fail($sformatf("%s: gated clock rose in cycle %0d without a clock edge", gate_name[gate], cycle));
      if (gate_rose[gate]) gate_edges[gate]++;

      // Count the lanes' closed idle cycles by their own enable
      if (gate_kind[gate] == LANE && gate_sampled[gate] && !gate_enable[gate] && !gate_rose[gate] && !gate_scan[gate])
        gate_closed[gate]++;

      // Keep lanes, ray banks and hit banks shut once every load has drained
      if (gate_kind[gate] != STAGING_BANK && gate_rose[gate] && quiet && !gate_scan[gate])
        gating_fail($sformatf("%s: gated clock rose in cycle %0d with no load outstanding for %0d cycles",
                              gate_name[gate], cycle, cycle - last_owed));

      gate_sampled[gate] = 1'b0;
      gate_rose[gate] = 1'b0;
    end
  endtask

  // Check every cycle at the falling edge
  // The quiet flag of the falling edge before the rise applies, as the loads counted there are taken at
  // that rise.
  always @(negedge bench.core_clk) begin
    cycle++;
    if (cycle == 1) check_gate_set();
    if (!failed) begin
      check_ports();
      check_gates();
    end
    track_ports();
  end

  // Check every gate when each case drains, before the inner bench can finish
  longint edges_before [MAX_GATES] = '{default: 0};
  int cases_checked = 0;
  bit case_drained = 1'b0;

  task automatic check_case();
    if (failed) return;
    cases_checked++;
    foreach (gate_order[index]) begin
      int gate;
      gate = gate_order[index];

      // Show a live net in every case with tests
      // A hit bank's write gate opens only for hits, so it is left out.
      if (bench.case_tests > 0 && gate_kind[gate] != HIT_WRITE && gate_edges[gate] == edges_before[gate])
        gating_fail($sformatf("%s: gated clock never rose during case %s with %0d tests",
                              gate_name[gate], bench.case_name, bench.case_tests));
      if (gate_closed[gate] == 0)
        gating_fail($sformatf("%s: no closed idle cycle in run %s by the end of case %s",
                              gate_name[gate], bench.test_name, bench.case_name));
      bench.note($sformatf("gating: %s %0d open edges, %0d closed idle cycles, %0d edges in case %s",
                           gate_name[gate], gate_edges[gate], gate_closed[gate], gate_edges[gate] - edges_before[gate],
                           bench.case_name));
      edges_before[gate] = gate_edges[gate];
    end
    bench.note($sformatf("gating: case %s drained, %0d quiet cycles and %0d triangle beats for this copy so far",
                         bench.case_name, quiet_cycles, own_beats));
  endtask

  always @(negedge bench.core_clk) begin
    if (bench.result_count > 0 && bench.result_received == bench.result_count) begin
      if (!case_drained) check_case();
      case_drained = 1'b1;
    end else begin
      case_drained = 1'b0;
    end
  end

  // Fail a run that ends without a gate check
  // The inner bench has printed its verdict by now, so this line follows it and the run no longer ends
  // in a pass.
  final begin
    if (!failed && bench.error_count == 0 && cases_checked == 0) begin
      $display("%s ERROR run %s ended before any case drained, so no gate was checked", bench.stamp(), bench.test_name);
      $display("BENCH FAIL");
    end
  end

  bind ICGx1_ASAP7_75t_L kunene_rti_gate_probe u_gate_probe (
    .clock       (CLK),
    .enable      (ENA),
    .test_enable (SE),
    .gated_clock (GCLK)
  );

  bind fakeram7_64x256 kunene_rti_macro_probe #(.PIN("clk"), .GATE("u_clock_gate")) u_clock_probe (
    .clock  (clk),
    .enable (ce_in),
    .write  (we_in)
  );

  bind fakeregfile_128x64 kunene_rti_macro_probe #(.PIN("rclk"), .GATE("u_read_gate")) u_read_probe (
    .clock  (rclk),
    .enable (ren_in),
    .write  (1'b0)
  );

  bind fakeregfile_128x64 kunene_rti_macro_probe #(.PIN("wclk"), .GATE("u_write_gate")) u_write_probe (
    .clock  (wclk),
    .enable (wen_in),
    .write  (1'b1)
  );

endmodule

// Clock gate probe

module kunene_rti_gate_probe (
  input wire clock,
  input wire enable,
  input wire test_enable,
  input wire gated_clock
);

  int gate;

  initial gate = kunene_rti_gating_tb.register_gate($sformatf("%m"));

  always @(posedge clock) kunene_rti_gating_tb.gate_sample(gate, enable, test_enable);

  always @(posedge gated_clock) kunene_rti_gating_tb.gated_edge(gate);

endmodule

// Macro clock pin probe

module kunene_rti_macro_probe #(
  parameter string PIN = "",
  parameter string GATE = ""
) (
  input wire clock,
  input wire enable,
  input wire write
);

  int port;

  initial port = kunene_rti_gating_tb.register_port($sformatf("%m"), PIN, GATE);

  always @(posedge kunene_rti_gating_tb.bench.core_clk) kunene_rti_gating_tb.port_sample(port, enable, write);

  always @(posedge clock) kunene_rti_gating_tb.port_edge(port);

endmodule
