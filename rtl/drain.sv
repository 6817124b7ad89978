// Warp result drain

module drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         eow_retire_valid,
  input  logic [2:0]   eow_retire_warp,
  output logic         drain_rd_req,
  output logic [3:0]   drain_rd_row,
  output logic [2:0]   drain_rd_warp,
  input  logic         drain_rd_grant,
  input  logic         drain_rd_valid,
  input  logic [127:0] drain_rd_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,
  output logic [2:0]   result_warp,
  output logic         result_last,
  output logic         drain_done_valid,
  output logic [2:0]   drain_done_warp
);

  // Warp queue with separate read and return pointers
  logic [7:0][2:0] queue_warp;
  logic [3:0]      push_ptr;
  logic [3:0]      read_ptr;
  logic [3:0]      return_ptr;
  logic [3:0]      read_row;
  logic [3:0]      return_row;

  always_ff @(posedge clk) begin
    if (eow_retire_valid) begin
      queue_warp[push_ptr[2:0]] <= eow_retire_warp;
    end
  end

  // Start a beat only while the output stage has room for it
  logic [1:0] beats_owed;
  logic       read_taken;
  logic       beat_done;
  logic       beat_sent;

  assign drain_rd_req = read_ptr != push_ptr && (read_row[0] || beats_owed != 2'd2);
  assign drain_rd_row = read_row;
  assign drain_rd_warp = queue_warp[read_ptr[2:0]];
  assign read_taken = drain_rd_req && drain_rd_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr <= '0;
      read_ptr <= '0;
      return_ptr <= '0;
      read_row <= '0;
      return_row <= '0;
      beats_owed <= '0;
    end else begin
      if (eow_retire_valid) begin
        push_ptr <= push_ptr + 4'd1;
      end
      if (read_taken) begin
        read_row <= read_row + 4'd1;
      end
      if (read_taken && read_row == 4'd15) begin
        read_ptr <= read_ptr + 4'd1;
      end
      if (drain_rd_valid) begin
        return_row <= return_row + 4'd1;
      end
      if (drain_rd_valid && return_row == 4'd15) begin
        return_ptr <= return_ptr + 4'd1;
      end
      beats_owed <= beats_owed + 2'(read_taken && !read_row[0]) - 2'(beat_sent);
    end
  end

  // Assemble four records in the skid register, the even row in the lower
  // half. At most two beats are owed, so a row never lands on a full skid
  // register that is not moving to the output in the same cycle.
  logic         skid_full;
  logic [255:0] skid_data;
  logic [2:0]   skid_warp;
  logic         skid_last;
  logic         out_valid;
  logic [255:0] out_data;
  logic [2:0]   out_warp;
  logic         out_last;
  logic         out_load;
  logic         skid_move;

  assign beat_done = drain_rd_valid && return_row[0];
  assign beat_sent = out_valid && result_ready;
  assign out_load = !out_valid || beat_sent;
  assign skid_move = out_load && skid_full;

  always_ff @(posedge clk) begin
    if (drain_rd_valid && !return_row[0]) begin
      skid_data[127:0] <= drain_rd_data;
    end
    if (beat_done) begin
      skid_data[255:128] <= drain_rd_data;
      skid_warp <= queue_warp[return_ptr[2:0]];
      skid_last <= return_row == 4'd15;
    end
  end

  // Move a whole beat to the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_full <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      skid_full <= (skid_full && !skid_move) || beat_done;
      if (out_load) begin
        out_valid <= skid_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_move) begin
      out_data <= skid_data;
      out_warp <= skid_warp;
      out_last <= skid_last;
    end
  end

  assign result_valid = out_valid && !rst;
  assign result_data = out_data;
  assign result_warp = out_warp;
  assign result_last = out_last;

  // Report the warp empty after its last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_done_valid <= 1'b0;
    end else begin
      drain_done_valid <= beat_sent && out_last;
    end
  end

  always_ff @(posedge clk) begin
    drain_done_warp <= out_warp;
  end

endmodule
