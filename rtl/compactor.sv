// Lane compactor

module compactor #(
  parameter int TAG_BITS = 4
) (
  input  logic            clk,
  input  logic            rst,

  // node queue head
  input  logic            nq_valid,
  input  logic [63:0]     nq_data,
  input  logic [5:0]      nq_ones,
  output logic            nq_pop,

  input  logic [7:0]      warp_active,

  // retire allocation
  output logic            alloc_valid,
  input  logic            alloc_ready,
  input  logic [TAG_BITS-1:0] alloc_tag,
  output logic [2:0]      alloc_warp,
  output logic [5:0]      alloc_first,
  output logic [4:0]      alloc_count,
  output logic            alloc_eow,
  output logic [9:0]      alloc_tests,

  // batch to the dispatcher
  output logic            batch_valid,
  input  logic            batch_ready,
  output logic [7:0]      batch_slot_valid,
  output logic [7:0][2:0] batch_warp,
  output logic [7:0][4:0] batch_lane,
  output logic [7:0][TAG_BITS-1:0] batch_tag,
  output logic [7:0][5:0] batch_first,
  output logic [7:0][4:0] batch_count
);

  // head fields
  logic [2:0]  head_warp;
  logic [31:0] head_mask;
  logic [5:0]  head_first;
  logic [4:0]  head_count;
  logic        head_eow;

  assign head_warp  = nq_data[8:6];
  assign head_mask  = nq_data[40:9];
  assign head_first = nq_data[46:41];
  assign head_count = nq_data[51:47];
  assign head_eow   = nq_data[52];

  // The core field was matched at capture and bits 63:53 are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] head_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_unused = {nq_data[63:53], nq_data[5:0]};

  // The head is prepared one cycle ahead to keep the popcount and product off the path to retire.
  logic        head_ready;
  logic        head_empty;
  logic [9:0]  head_tests;
  logic [31:0] remaining;

  // node being placed
  logic        node_open;
  logic [TAG_BITS-1:0] node_tag;

  // batch being filled
  logic [3:0]      fill_used;
  logic [2:0]      fill_nodes;
  logic [7:0][2:0] fill_warp;
  logic [7:0][4:0] fill_lane;
  logic [7:0][TAG_BITS-1:0] fill_tag;
  logic [7:0][5:0] fill_first;
  logic [7:0][4:0] fill_count;

  logic [4:0]  lane;
  logic [31:0] rest;
  logic        last;
  logic        warp_ok;
  logic        room;
  logic        take;
  logic        place;
  logic        more;
  logic        handover;

  // find lowest remaining lane
  always_comb begin
    lane = '0;
    for (int i = 31; i >= 0; i--)
      if (remaining[i])
        lane = 5'(i);
  end

  assign rest = remaining & (remaining - 32'd1);
  assign last = rest == '0;

  // take and place
  assign warp_ok = warp_active[head_warp];
  assign room    = fill_used != 4'd8;

  assign take = head_ready && !node_open && warp_ok && alloc_ready &&
                (head_empty || (room && fill_nodes != 3'd4));

  assign place = room && (node_open || (take && !head_empty));

  // A batch is handed over when no lane can be added to it this cycle, so handover and
  // placement never coincide.
  assign more = node_open ? room
                          : nq_valid && warp_ok && alloc_ready && room && fill_nodes != 3'd4;

  assign handover = fill_used != '0 && !more && (!batch_valid || batch_ready);

  assign nq_pop = (take && head_empty) || (place && last);

  // allocation
  assign alloc_valid = take;
  assign alloc_warp  = head_warp;
  assign alloc_first = head_first;
  assign alloc_count = head_count;
  assign alloc_eow   = head_eow;
  assign alloc_tests = head_tests;

  // control state
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready       <= 1'b0;
      node_open        <= 1'b0;
      fill_used        <= '0;
      fill_nodes       <= '0;
      batch_valid      <= 1'b0;
      batch_slot_valid <= '0;
    end else begin
      if (nq_pop)
        head_ready <= 1'b0;
      else if (nq_valid)
        head_ready <= 1'b1;

      if (place)
        node_open <= !last;

      if (handover) begin
        fill_used  <= '0;
        fill_nodes <= '0;
      end else if (place) begin
        fill_used <= fill_used + 4'd1;
        if (take || fill_used == '0)
          fill_nodes <= fill_nodes + 3'd1;
      end

      if (handover) begin
        batch_valid <= 1'b1;
        for (int s = 0; s < 8; s++)
          batch_slot_valid[s] <= 4'(s) < fill_used;
      end else if (batch_ready) begin
        batch_valid <= 1'b0;
      end
    end
  end

  // head preparation and lane bookkeeping
  always_ff @(posedge clk) begin
    if (!head_ready) begin
      remaining  <= head_mask;
      head_empty <= head_mask == '0 || head_count == '0;
      head_tests <= 10'(nq_ones) * 10'(head_count);
    end else if (place) begin
      remaining <= rest;
    end

    if (take)
      node_tag <= alloc_tag;
  end

  // fill slot
  always_ff @(posedge clk) begin
    if (place) begin
      fill_warp[fill_used[2:0]]  <= head_warp;
      fill_lane[fill_used[2:0]]  <= lane;
      fill_tag[fill_used[2:0]]   <= node_open ? node_tag : alloc_tag;
      fill_first[fill_used[2:0]] <= head_first;
      fill_count[fill_used[2:0]] <= head_count;
    end
  end

  // move filled batch out
  always_ff @(posedge clk) begin
    if (handover) begin
      batch_warp  <= fill_warp;
      batch_lane  <= fill_lane;
      batch_tag   <= fill_tag;
      batch_first <= fill_first;
      batch_count <= fill_count;
    end
  end

endmodule
