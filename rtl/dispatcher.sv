// Test dispatcher

module dispatcher #(
  parameter int LANES = 2,
  parameter int TAG_BITS = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  // batch from the compactor
  input  logic                    batch_valid,
  output logic                    batch_ready,
  input  logic [7:0]              batch_slot_valid,
  input  logic [7:0][2:0]         batch_warp,
  input  logic [7:0][4:0]         batch_lane,
  input  logic [7:0][TAG_BITS-1:0] batch_tag,
  input  logic [7:0][5:0]         batch_first,
  input  logic [7:0][4:0]         batch_count,

  // control
  input  logic                    dispatch_enable,
  input  logic [1:0]              cull_mode,
  output logic [1:0]              op_cull_mode,

  // ray read port
  output logic                    ray_rd_req,
  output logic [7:0]              ray_rd_id,
  input  logic                    ray_rd_valid,
  input  logic [229:0]            ray_rd_data,

  // triangle read port
  output logic                    tri_rd_req,
  output logic [5:0]              tri_rd_slot,
  input  logic                    tri_rd_grant,
  input  logic                    tri_rd_valid,
  input  logic [319:0]            tri_rd_data,
  input  logic [63:0]             slot_full_next,

  // lane operands
  output logic [LANES-1:0]        op_valid,
  input  logic [LANES-1:0]        op_ready,
  output logic [LANES-1:0][229:0] op_ray,
  output logic [LANES-1:0][319:0] op_tri,
  output logic [LANES-1:0][7:0]   op_id,
  output logic [LANES-1:0][TAG_BITS-1:0] op_tag,

  // operand buffers holding an issued test
  output logic [LANES-1:0]        busy
);

  // batch slot pointer
  logic [2:0] slot_index;

  // next slot, read from the batch
  logic       next_valid;
  logic [7:0] next_id;
  logic [TAG_BITS-1:0] next_tag;
  logic [5:0] next_first;
  logic [4:0] next_count;

  // slot being issued
  logic       current_valid;
  logic [7:0] current_id;
  logic [TAG_BITS-1:0] current_tag;
  logic [5:0] current_slot;
  logic [4:0] current_left;

  // Each read's lane is delayed by the read latency, so returning data needs no tag.
  logic [1:0]      ray_lane;
  logic [1:0]      tri_lane;
  logic [2:0][1:0] ray_lane_pipe;
  logic [2:0][1:0] tri_lane_pipe;

  // operand buffers
  logic [LANES-1:0] ray_loaded;
  logic [LANES-1:0] tri_loaded;

  logic             fetch;
  logic             slot_present;
  logic             slot_last;
  logic             load_next;
  logic [LANES-1:0] take;
  logic [LANES-1:0] free;
  logic [1:0]       pick;
  logic             issue;
  logic             current_done;
  logic             move;

  // Release the batch as soon as its last slot is copied into the next-slot register, so the
  // following batch arrives while that slot is still issuing.
  assign fetch        = batch_valid && !next_valid;
  assign slot_present = batch_slot_valid[slot_index];
  assign slot_last    = slot_index == 3'd7 || !batch_slot_valid[slot_index + 3'd1];
  assign batch_ready  = fetch && (slot_last || !slot_present);
  assign load_next    = fetch && slot_present && batch_count[slot_index] != '0;

  // pick lowest free buffer
  assign take = op_valid & op_ready;
  assign free = ~busy | take;

  always_comb begin
    pick = '0;
    for (int l = LANES - 1; l >= 0; l--)
      if (free[l])
        pick = 2'(l);
  end

  // Look up the current slot's full bit a cycle early
  // The full bits lie across the die, so each slot that the pointer can move to is looked up in the
  // full bits as they will be after the edge, and the registered move picks the right one.
  logic full_if_stay, full_if_step, full_if_move;
  logic stepped, moved;
  logic current_full;

  always_ff @(posedge clk) begin
    full_if_stay <= slot_full_next[current_slot];
    full_if_step <= slot_full_next[current_slot + 6'd1];
    full_if_move <= slot_full_next[next_first];
    stepped      <= !move && issue;
    moved        <= move;
  end

  assign current_full = moved ? full_if_move : stepped ? full_if_step : full_if_stay;

  // A denied triangle read is held and retried, and no test issues until it is granted.
  assign issue = current_valid && dispatch_enable && current_full && (|free) &&
                 (!tri_rd_req || tri_rd_grant);

  assign current_done = issue && current_left == 5'd1;
  assign move         = next_valid && (!current_valid || current_done);

  // slot and request control
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_index    <= '0;
      next_valid    <= 1'b0;
      current_valid <= 1'b0;
      ray_rd_req    <= 1'b0;
      tri_rd_req    <= 1'b0;
      ray_lane      <= '0;
      tri_lane      <= '0;
      ray_lane_pipe <= '0;
      tri_lane_pipe <= '0;
      op_cull_mode  <= '0;
    end else begin
      if (fetch)
        slot_index <= batch_ready ? 3'd0 : slot_index + 3'd1;

      if (load_next)
        next_valid <= 1'b1;
      else if (move)
        next_valid <= 1'b0;

      if (move)
        current_valid <= 1'b1;
      else if (current_done)
        current_valid <= 1'b0;

      ray_rd_req <= issue;
      if (issue) begin
        ray_lane   <= pick;
        tri_rd_req <= 1'b1;
        tri_lane   <= pick;
      end else if (tri_rd_grant) begin
        tri_rd_req <= 1'b0;
      end

      ray_lane_pipe <= {ray_lane_pipe[1:0], ray_lane};
      tri_lane_pipe <= {tri_lane_pipe[1:0], tri_lane};

      op_cull_mode <= cull_mode;
    end
  end

  // slot fields
  always_ff @(posedge clk) begin
    if (load_next) begin
      next_id    <= {batch_warp[slot_index], batch_lane[slot_index]};
      next_tag   <= batch_tag[slot_index];
      next_first <= batch_first[slot_index];
      next_count <= batch_count[slot_index];
    end

    if (move) begin
      current_id   <= next_id;
      current_tag  <= next_tag;
      current_slot <= next_first;
      current_left <= next_count;
    end else if (issue) begin
      current_slot <= current_slot + 6'd1;
      current_left <= current_left - 5'd1;
    end

    if (issue) begin
      ray_rd_id   <= current_id;
      tri_rd_slot <= current_slot;
    end
  end

  // buffer state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= '0;
      ray_loaded <= '0;
      tri_loaded <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (issue && pick == 2'(l)) begin
          busy[l]       <= 1'b1;
          ray_loaded[l] <= 1'b0;
          tri_loaded[l] <= 1'b0;
        end else begin
          if (take[l]) begin
            busy[l]       <= 1'b0;
            ray_loaded[l] <= 1'b0;
            tri_loaded[l] <= 1'b0;
          end
          if (ray_rd_valid && ray_lane_pipe[2] == 2'(l))
            ray_loaded[l] <= 1'b1;
          if (tri_rd_valid && tri_lane_pipe[2] == 2'(l))
            tri_loaded[l] <= 1'b1;
        end
      end
    end
  end

  assign op_valid = ray_loaded & tri_loaded;

  // buffer data
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (issue && pick == 2'(l)) begin
        op_id[l]  <= current_id;
        op_tag[l] <= current_tag;
      end
      if (ray_rd_valid && ray_lane_pipe[2] == 2'(l))
        op_ray[l] <= ray_rd_data;
      if (tri_rd_valid && tri_lane_pipe[2] == 2'(l))
        op_tri[l] <= tri_rd_data;
    end
  end

endmodule
