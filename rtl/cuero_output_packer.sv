// =============================================================================
// cuero_output_packer.sv : output beats by byte position, output FIFO
// =============================================================================

module cuero_output_packer
  import cuero_datapath_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               job_clear,
  input  logic               advance,

  // Merging chunk (stage 10) and the chunk behind it (stage 9)
  input  logic               align_valid,
  input  logic               align_end,
  input  logic               align_completes_line,
  input  logic [15:0]        lane_active,
  input  logic [15:0]        lane_first_line,
  input  logic [15:0][7:0]   merge_data,
  input  logic               order_valid,
  input  logic               order_end,

  // Output stream
  output logic [127:0]       out_tdata,
  output logic [15:0]        out_tkeep,
  output logic               out_tlast,
  output logic               out_tvalid,
  input  logic               out_tready,

  // Status
  output logic               almost_full,
  output logic               last_handshake,
  output logic [4:0]         event_out_bytes,
  output logic               event_output_stall
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [4:0]   bytes;
  } beat_t;

  function automatic logic [4:0] byte_count(input logic [15:0] keep);
    byte_count = 5'd0;
    for (int lane = 0; lane < 16; lane++) begin
      byte_count = byte_count + 5'(keep[lane]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Merge output register
  // ---------------------------------------------------------------------------
  // The packer works one cycle behind the merge, so the merged bytes reach it
  // from a register of their own and not through the merge loop.
  logic             merge;
  logic             finish;
  logic             follows;
  logic             end_follows;
  logic             completes_line;
  logic [15:0]      first_lanes;
  logic [15:0]      second_lanes;
  logic [15:0][7:0] chunk_data;
  logic             chunk_enable;
  logic             chunk_clk;

  assign chunk_enable = advance & align_valid & ~align_end;

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      merge <= 1'b0;
      finish <= 1'b0;
    end else begin
      merge <= chunk_enable;
      finish <= advance & align_valid & align_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      follows <= order_valid & ~order_end;
      end_follows <= order_valid & order_end;
      completes_line <= align_completes_line;
      first_lanes <= lane_active & lane_first_line;
      second_lanes <= lane_active & ~lane_first_line;
    end
  end

  cuero_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_enable),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_data <= merge_data;
  end

  // Beats that the registered chunk will push, at most, for the FIFO limit
  logic [1:0]       incoming_count;
  logic             incoming_split;

  assign incoming_split = align_completes_line & ((lane_active & ~lane_first_line) != 16'd0)
                        & ~(order_valid & ~order_end);

  always_comb begin
    if (!(advance && align_valid)) begin
      incoming_count = 2'd0;
    end else if (incoming_split && !align_end) begin
      incoming_count = 2'd2;
    end else begin
      incoming_count = 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Open line
  // ---------------------------------------------------------------------------
  logic [15:0][7:0] partial_data;
  logic [15:0]      partial_keep;
  logic             last_attached;
  logic [15:0][7:0] line_data;
  logic [15:0]      line_keep;

  assign line_keep = partial_keep | first_lanes;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      line_data[lane] = first_lanes[lane] ? chunk_data[lane] : partial_data[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Beats of this cycle
  // ---------------------------------------------------------------------------
  // A line leaves when it is full, when no chunk merges behind it, or with
  // the job end; a job end that finds its last byte already presented gets a
  // beat of its own with no byte.
  logic [1:0]       push_count;
  beat_t            first_beat;
  beat_t            second_beat;
  logic             keep_partial;
  logic [15:0][7:0] next_partial_data;
  logic [15:0]      next_partial_keep;
  logic             attach_last;
  logic [2:0]       count;

  always_comb begin
    push_count = 2'd0;
    first_beat = '0;
    second_beat = '0;
    keep_partial = 1'b0;
    next_partial_data = chunk_data;
    next_partial_keep = '0;
    attach_last = 1'b0;
    first_beat.data = line_data;
    first_beat.keep = line_keep;
    first_beat.bytes = byte_count(line_keep);
    second_beat.data = chunk_data;
    second_beat.keep = second_lanes;
    second_beat.bytes = byte_count(second_lanes);
    second_beat.last = end_follows;
    if (merge) begin
      if (completes_line) begin
        push_count = 2'd1;
        first_beat.last = end_follows & (second_lanes == 16'd0);
        if (second_lanes != 16'd0) begin
          if (follows) begin
            keep_partial = 1'b1;
            next_partial_keep = second_lanes;
          end else begin
            push_count = 2'd2;
          end
        end
      end else if (follows) begin
        keep_partial = 1'b1;
        next_partial_data = line_data;
        next_partial_keep = line_keep;
      end else begin
        push_count = 2'd1;
        first_beat.last = end_follows;
      end
    end else if (finish && !last_attached) begin
      if (count >= 3'd2) begin
        attach_last = 1'b1;
      end else begin
        push_count = 2'd1;
        first_beat = '0;
        first_beat.last = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      partial_keep <= '0;
      last_attached <= 1'b0;
    end else if (merge) begin
      partial_keep <= next_partial_keep;
      last_attached <= end_follows;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_partial) begin
      partial_data <= next_partial_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Output FIFO, entry 0 drives the port
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0][15:0]  entry_keep;
  logic [DEPTH-1:0][4:0]   entry_bytes;
  logic [DEPTH-1:0]        entry_last;
  logic                    head_valid;
  logic                    pop;
  logic [2:0]              write_index;
  logic [2:0]              next_count;
  logic [DEPTH-1:0]        next_last;
  logic                    fifo_enable;
  logic                    fifo_clk;

  logic [2:0]              count_held;
  logic [2:0]              count_popped;

  // out_tready arrives late, so it only picks one of two prepared counts
  assign pop = head_valid & out_tready;
  assign write_index = count - 3'(pop);
  assign count_held = count + 3'(push_count);
  assign count_popped = count_held - 3'd1;
  assign next_count = pop ? count_popped : count_held;

  // The FIFO holds every beat of a chunk that merges while almost_full is low
  logic [3:0]              limit_held;
  logic [3:0]              limit_popped;

  assign limit_held = 4'(count_held) + 4'(incoming_count);
  assign limit_popped = 4'(count_popped) + 4'(incoming_count);
  assign fifo_enable = pop | (push_count != 2'd0) | ~rst_n;

  // Last flags move with their beats; the job end may mark the newest beat
  // behind the head
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (index + int'(pop) < DEPTH) begin
        next_last[index] = entry_last[index + int'(pop)];
        if (attach_last && 3'(index + int'(pop)) == 3'(count - 3'd1)) begin
          next_last[index] = 1'b1;
        end
      end else begin
        next_last[index] = 1'b0;
      end
      if (push_count != 2'd0 && 3'(index) == write_index) begin
        next_last[index] = first_beat.last;
      end
      if (push_count == 2'd2 && 3'(index) == write_index + 3'd1) begin
        next_last[index] = second_beat.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      count <= 3'd0;
      head_valid <= 1'b0;
      almost_full <= 1'b0;
      entry_last <= '0;
    end else begin
      count <= next_count;
      head_valid <= pop ? (count_popped != 3'd0) : (count_held != 3'd0);
      almost_full <= pop ? (limit_popped >= 4'(DEPTH - 1)) : (limit_held >= 4'(DEPTH - 1));
      entry_last <= next_last;
    end
  end

  cuero_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_enable),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  // Each entry's next value is prepared both for a pop and for no pop, and
  // out_tready picks one, because it arrives late in the cycle
  beat_t [DEPTH-1:0] entry_held;
  beat_t [DEPTH-1:0] entry_popped;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_held[index].data = entry_data[index];
      entry_held[index].keep = entry_keep[index];
      entry_held[index].bytes = entry_bytes[index];
      entry_held[index].last = 1'b0;
      if (push_count != 2'd0 && 3'(index) == count) begin
        entry_held[index] = first_beat;
      end else if (push_count == 2'd2 && 3'(index) == count + 3'd1) begin
        entry_held[index] = second_beat;
      end
      if (index + 1 < DEPTH) begin
        entry_popped[index].data = entry_data[index + 1];
        entry_popped[index].keep = entry_keep[index + 1];
        entry_popped[index].bytes = entry_bytes[index + 1];
      end else begin
        entry_popped[index].data = entry_data[index];
        entry_popped[index].keep = entry_keep[index];
        entry_popped[index].bytes = entry_bytes[index];
      end
      entry_popped[index].last = 1'b0;
      if (push_count != 2'd0 && 3'(index) == count - 3'd1) begin
        entry_popped[index] = first_beat;
      end else if (push_count == 2'd2 && 3'(index) == count) begin
        entry_popped[index] = second_beat;
      end
    end
  end

  // Keeps are reset so that the port shows no unknown control after reset
  always_ff @(posedge fifo_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (!rst_n) begin
        entry_keep[index] <= '0;
      end else begin
        entry_keep[index] <= pop ? entry_popped[index].keep : entry_held[index].keep;
      end
    end
  end

  always_ff @(posedge fifo_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_data[index] <= pop ? entry_popped[index].data : entry_held[index].data;
      entry_bytes[index] <= pop ? entry_popped[index].bytes : entry_held[index].bytes;
    end
  end

  assign out_tdata = entry_data[0];
  assign out_tkeep = entry_keep[0];
  assign out_tlast = entry_last[0];
  assign out_tvalid = head_valid & rst_n;
  assign last_handshake = pop & entry_last[0];

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_out_bytes <= 5'd0;
      event_output_stall <= 1'b0;
    end else begin
      event_out_bytes <= pop ? entry_bytes[0] : 5'd0;
      event_output_stall <= head_valid & ~out_tready;
    end
  end

endmodule
