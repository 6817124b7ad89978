// Node result retire table

module retire #(
  parameter int LANES = 2,
  parameter int TAG_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  alloc_valid,
  output logic                  alloc_ready,
  output logic [TAG_BITS-1:0]   alloc_tag,
  input  logic [2:0]            alloc_warp,
  input  logic [5:0]            alloc_first,
  input  logic [4:0]            alloc_count,
  input  logic                  alloc_eow,
  input  logic [9:0]            alloc_tests,
  input  logic [LANES-1:0]      exit_valid,
  input  logic [LANES-1:0]      exit_hit,
  input  logic [LANES-1:0][TAG_BITS-1:0] exit_tag,
  input  logic                  hit_done_valid,
  input  logic [TAG_BITS-1:0]   hit_done_tag,
  input  logic [63:0]           slot_full,
  output logic                  free_valid,
  output logic [5:0]            free_first,
  output logic [4:0]            free_count,
  output logic                  eow_retire_valid,
  output logic [2:0]            eow_retire_warp,
  output logic                  ev_node_retired
);

  localparam int ENTRIES = 1 << TAG_BITS;

  // Entries by tag
  logic [ENTRIES-1:0]      busy;
  logic [ENTRIES-1:0][9:0] left;
  logic [ENTRIES-1:0][2:0] entry_warp;
  logic [ENTRIES-1:0][5:0] entry_first;
  logic [ENTRIES-1:0][4:0] entry_count;
  logic [ENTRIES-1:0]      entry_eow;
  logic [TAG_BITS-1:0]     head;
  logic [TAG_BITS-1:0]     tail;

  logic allocate;
  logic retire_head;
  logic [6:0]   head_end;
  logic [63:0]  at_or_after_first;
  logic [63:0]  before_end;
  logic [63:0]  head_range;
  logic         head_slots_full;
  logic         head_moved;

  assign alloc_ready = !busy[tail];
  assign alloc_tag = tail;
  assign allocate = alloc_valid && alloc_ready;
  assign retire_head = busy[head] && left[head] == '0 && head_slots_full && !head_moved;

  // Hold the head until its triangles have arrived
  // A node result without tests could otherwise free slots that its late
  // triangles then mark full. The check is registered, so it is skipped for
  // the cycle after the head moves or an empty table takes a new head. The
  // head's slots are marked by comparing every slot with both ends of its
  // range, first..first+count-1, which may wrap past slot 63.
  assign head_end = {1'b0, entry_first[head]} + {2'b0, entry_count[head]};

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      at_or_after_first[slot] = 6'(slot) >= entry_first[head];
      before_end[slot]        = 6'(slot) < head_end[5:0];
    end
  end

  assign head_range = head_end[6] ? (at_or_after_first | before_end) : (at_or_after_first & before_end);

  always_ff @(posedge clk) begin
    head_slots_full <= (head_range & ~slot_full) == 64'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_moved <= 1'b1;
    end else begin
      head_moved <= retire_head || (allocate && !busy[head]);
    end
  end

  // Count the tests finished per tag, misses at lane exit and hits once written
  logic [ENTRIES-1:0][2:0] finished;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      finished[i] = 3'(hit_done_valid && hit_done_tag == TAG_BITS'(i));
      for (int l = 0; l < LANES; l++) begin
        finished[i] += 3'(exit_valid[l] && !exit_hit[l] && exit_tag[l] == TAG_BITS'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      left <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        left[i] <= left[i] - 10'(finished[i]);
      end
      if (retire_head) begin
        busy[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (allocate) begin
        busy[tail] <= 1'b1;
        left[tail] <= alloc_tests;
        tail <= tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_warp[tail] <= alloc_warp;
      entry_first[tail] <= alloc_first;
      entry_count[tail] <= alloc_count;
      entry_eow[tail] <= alloc_eow;
    end
  end

  // Retire in ring order
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      eow_retire_valid <= 1'b0;
      ev_node_retired <= 1'b0;
    end else begin
      free_valid <= retire_head;
      eow_retire_valid <= retire_head && entry_eow[head];
      ev_node_retired <= retire_head;
    end
  end

  always_ff @(posedge clk) begin
    free_first <= entry_first[head];
    free_count <= entry_count[head];
    eow_retire_warp <= entry_warp[head];
  end

endmodule
