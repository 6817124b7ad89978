// Kunene-RTI clock gating testbench

`timescale 1ns / 1ps

module kunene_rti_gating_tb;

  localparam int LANES_PER_LOAD = 32;
  localparam int SETTLE_CYCLES = 16;
  localparam int MAX_GATES = 8;

  kunene_rti_tb bench ();

  // Every test belongs to a node result that retires before its warp drains, so a lane can hold a
  // test only while some load accepted since the last core reset still owes its last result beat.
  // From SETTLE_CYCLES after every load has drained, or after the core reset pin falls, no gated
  // clock may rise unless scan_en is high. The margin covers the reset synchronizer and the busy
  // slot that clears one frame boundary after its test leaves the lane.

  // Gated clocks found by the probes
  int gates = 0;
  string gate_name [MAX_GATES];
  longint gate_edges [MAX_GATES] = '{default: 0};

  function automatic int register_gate(input string name);
    if (gates < MAX_GATES) gate_name[gates] = name;
    gates++;
    return gates - 1;
  endfunction

  // Track outstanding loads at the ports
  longint cycle = 0;
  longint last_owed = 0;
  longint quiet_cycles = 0;
  int launches = 0;
  int drains = 0;
  bit quiet = 1'b0;

  always @(negedge bench.core_clk) begin
    cycle++;
    if (bench.launch_valid === 1'b1 && bench.launch_ready === 1'b1) launches++;
    if (bench.result_valid === 1'b1 && bench.result_ready === 1'b1 && bench.result_last === 1'b1) drains++;
    if (launches > LANES_PER_LOAD * drains) last_owed = cycle;
    if (bench.core_rst_n !== 1'b1) begin
      launches = 0;
      drains = 0;
    end
    quiet = cycle - last_owed > longint'(SETTLE_CYCLES);
    if (quiet) quiet_cycles++;
  end

  // Fail at once, before the inner bench can pass
  task automatic gating_fail(input string message);
    bench.fail(message);
    $display("BENCH FAIL");
    $error("%s", message);
  endtask

  // Check every gated edge
  task automatic gated_edge(input int gate, input logic scan);
    if (gate >= MAX_GATES) return;
    gate_edges[gate]++;
    if (quiet && scan !== 1'b1)
      gating_fail($sformatf("%s: gated clock rose in cycle %0d with no load outstanding for %0d cycles",
                            gate_name[gate], cycle, cycle - last_owed));
  endtask

  // Check that every gate ran during each case, before the inner bench can finish
  longint edges_before [MAX_GATES] = '{default: 0};
  bit case_drained = 1'b0;

  task automatic check_case_edges();
    string counts;
    if (gates == 0) gating_fail("no clock gate found to watch");
    if (gates > MAX_GATES) gating_fail($sformatf("%0d clock gates found, %0d watched", gates, MAX_GATES));
    counts = "";
    for (int gate = 0; gate < gates && gate < MAX_GATES; gate++) begin
      if (bench.case_tests > 0 && gate_edges[gate] == edges_before[gate])
        gating_fail($sformatf("%s: gated clock never rose during case %s with %0d tests",
                              gate_name[gate], bench.case_name, bench.case_tests));
      counts = {counts, $sformatf(" %0d", gate_edges[gate] - edges_before[gate])};
      edges_before[gate] = gate_edges[gate];
    end
    bench.note($sformatf("gating: case %s drained, gated edges%s, %0d quiet cycles checked so far",
                         bench.case_name, counts, quiet_cycles));
  endtask

  always @(negedge bench.core_clk) begin
    if (bench.result_count > 0 && bench.result_received == bench.result_count) begin
      if (!case_drained) check_case_edges();
      case_drained = 1'b1;
    end else begin
      case_drained = 1'b0;
    end
  end

  bind ICGx1_ASAP7_75t_L kunene_rti_gate_probe u_gate_probe (
    .gated_clock(GCLK),
    .test_enable(SE)
  );

endmodule

// Clock gate probe

module kunene_rti_gate_probe (
  input wire gated_clock,
  input wire test_enable
);

  int gate;

  initial gate = kunene_rti_gating_tb.register_gate($sformatf("%m"));

  always @(posedge gated_clock) kunene_rti_gating_tb.gated_edge(gate, test_enable);

endmodule
