// =============================================================================
// cuero_datapath.sv : decoder, copy pipeline, packer and job control
// =============================================================================

module cuero_datapath
  import cuero_datapath_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Command window
  input  logic [55:0]   cmd_window_data,
  input  logic [4:0]    cmd_window_count,
  output logic [2:0]    cmd_take,

  // Offsets
  input  logic [15:0]   ofs_head,
  input  logic          ofs_head_valid,
  output logic          ofs_pop,

  // Literal window
  input  logic [127:0]  lit_window_data,
  input  logic [4:0]    lit_window_count_next,
  input  logic [11:0]   lit_available,
  output logic [4:0]    lit_take,
  output logic [4:0]    lit_take_amount,

  // Block FIFO heads
  input  logic          lit_block_valid,
  input  logic [23:0]   lit_block_count,
  output logic          lit_block_pop,
  input  logic          cmd_block_valid,
  input  logic [23:0]   cmd_block_count,
  output logic          cmd_block_pop,
  input  logic          ofs_block_valid,
  input  logic [23:0]   ofs_block_count,
  output logic          ofs_block_pop,

  // Keep errors
  input  logic          lit_keep_error,
  input  logic          cmd_keep_error,
  input  logic          ofs_keep_error,

  // Units of each stream's open block
  input  logic [23:0]   lit_block_open,
  input  logic [23:0]   cmd_block_open,
  input  logic [23:0]   ofs_block_open,

  // Job commands
  input  logic          job_start,
  input  logic          job_abort,
  input  logic [31:0]   job_out_limit,
  input  logic [1:0]    job_irq_enable,

  // Job status
  output logic          stream_enable,
  output logic          job_flush,
  output logic [1:0]    job_state,
  output logic          job_rejected,
  output logic [3:0]    job_error_code,
  output logic [31:0]   job_error_position,
  output logic          irq,

  // Counter events
  output logic [4:0]    event_out_bytes,
  output logic          event_command,
  output logic          event_block,
  output logic          event_output_stall,
  output logic          event_bank_stall,

  // Output stream
  output logic [127:0]  out_tdata,
  output logic [15:0]   out_tkeep,
  output logic          out_tlast,
  output logic          out_tvalid,
  input  logic          out_tready
);

  // ---------------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------------
  logic         job_begin;
  logic         job_clear;
  logic         abort_request;
  logic         buffers_empty;
  logic         end_issued;
  logic [3:0]   end_code;
  logic [31:0]  end_position;
  logic         last_handshake;

  cuero_job_control u_job_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .job_start          (job_start),
    .job_abort          (job_abort),
    .job_irq_enable     (job_irq_enable),
    .buffers_empty      (buffers_empty),
    .end_issued         (end_issued),
    .end_code           (end_code),
    .end_position       (end_position),
    .last_handshake     (last_handshake),
    .job_begin          (job_begin),
    .job_clear          (job_clear),
    .abort_request      (abort_request),
    .stream_enable      (stream_enable),
    .job_flush          (job_flush),
    .job_state          (job_state),
    .job_rejected       (job_rejected),
    .job_error_code     (job_error_code),
    .job_error_position (job_error_position),
    .irq                (irq)
  );

  // Nothing of the next job held in any stream
  always_ff @(posedge clk) begin
    buffers_empty <= ~(lit_block_valid | cmd_block_valid | ofs_block_valid)
                   & (lit_block_open == 24'd0)
                   & (cmd_block_open == 24'd0)
                   & (ofs_block_open == 24'd0)
                   & ~(lit_keep_error | cmd_keep_error | ofs_keep_error);
  end

  // ---------------------------------------------------------------------------
  // Pipeline advance
  // ---------------------------------------------------------------------------
  // Every stall comes from registered state: output FIFO occupancy, a full
  // write queue under a chunk that completes a line, and the literal window
  // against the literal need of the chunk at stage 10.
  logic         advance;
  logic         packer_full;
  logic         queue_full;
  logic         align_valid;
  logic         align_end;
  logic [11:0]  align_line;
  logic [4:0]   align_literal_total;
  logic [4:0]   order_literal_total;
  logic         align_completes_line;
  logic         align_merge;
  logic         bank_stall;
  logic [4:0]   literal_need_next;
  logic         literal_short;
  logic         literal_stall;
  logic         replay_pending;

  assign align_merge = align_valid & ~align_end;
  assign bank_stall = align_merge & align_completes_line & queue_full;
  assign literal_stall = align_merge & literal_short;
  assign advance = ~(packer_full | bank_stall | literal_stall | replay_pending);
  assign lit_take = (advance & align_merge) ? align_literal_total : 5'd0;
  assign lit_take_amount = align_literal_total;

  // The literal window is compared one cycle ahead, with the next window
  // count and the literal need of the chunk that stage 10 holds next, so the
  // window count stays off the advance net. Needs no reset: the compare
  // counts only while stage 10 holds a chunk.
  assign literal_need_next = advance ? order_literal_total : align_literal_total;

  always_ff @(posedge clk) begin
    literal_short <= lit_window_count_next < literal_need_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_bank_stall <= 1'b0;
    end else begin
      event_bank_stall <= bank_stall;
    end
  end

  // ---------------------------------------------------------------------------
  // Command decoder (stage 3)
  // ---------------------------------------------------------------------------
  logic         command_valid;
  command_t     command;
  logic         command_next_valid;
  command_t     command_next;
  logic         command_issue;
  logic         first_retire;
  command_t     first_update;
  logic         second_join;
  logic         second_retire;
  command_t     second_update;
  logic [15:0]  plan_position;
  logic         block_keep_error;

  cuero_command_decoder #(
    .LANES (LANES)
  ) u_command_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_begin        (job_begin),
    .job_clear        (job_clear),
    .cmd_window_data  (cmd_window_data),
    .cmd_window_count (cmd_window_count),
    .cmd_take         (cmd_take),
    .ofs_head         (ofs_head),
    .ofs_head_valid   (ofs_head_valid),
    .ofs_pop          (ofs_pop),
    .lit_block_valid  (lit_block_valid),
    .lit_block_count  (lit_block_count),
    .lit_block_pop    (lit_block_pop),
    .cmd_block_valid  (cmd_block_valid),
    .cmd_block_count  (cmd_block_count),
    .cmd_block_pop    (cmd_block_pop),
    .ofs_block_valid  (ofs_block_valid),
    .ofs_block_count  (ofs_block_count),
    .ofs_block_pop    (ofs_block_pop),
    .lit_keep_error   (lit_keep_error),
    .cmd_keep_error   (cmd_keep_error),
    .ofs_keep_error   (ofs_keep_error),
    .block_keep_error (block_keep_error),
    .lit_block_open   (lit_block_open),
    .ofs_block_open   (ofs_block_open),
    .command_valid    (command_valid),
    .command          (command),
    .command_next_valid (command_next_valid),
    .command_next     (command_next),
    .command_issue    (command_issue),
    .first_retire     (first_retire),
    .first_update     (first_update),
    .second_join      (second_join),
    .second_retire    (second_retire),
    .second_update    (second_update),
    .planner_end      (end_issued),
    .plan_position    (plan_position),
    .event_command    (event_command),
    .event_block      (event_block)
  );

  // ---------------------------------------------------------------------------
  // Chunk planner (stage 4)
  // ---------------------------------------------------------------------------
  logic         plan_valid;
  chunk_t       plan;

  cuero_chunk_planner #(
    .LANES (LANES)
  ) u_chunk_planner (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_begin       (job_begin),
    .job_clear       (job_clear),
    .job_out_limit   (job_out_limit),
    .abort_request   (abort_request),
    .advance         (advance),
    .command_valid   (command_valid),
    .command         (command),
    .command_next_valid (command_next_valid),
    .command_next    (command_next),
    .command_issue   (command_issue),
    .first_retire    (first_retire),
    .first_update    (first_update),
    .second_join     (second_join),
    .second_retire   (second_retire),
    .second_update   (second_update),
    .lit_available   (lit_available),
    .lit_take        (lit_take),
    .lit_block_valid (lit_block_valid),
    .lit_block_count (lit_block_count),
    .lit_block_pop   (lit_block_pop),
    .keep_error      (block_keep_error),
    .chunk_valid     (plan_valid),
    .chunk           (plan),
    .end_issued      (end_issued),
    .end_code        (end_code),
    .end_position    (end_position),
    .plan_position   (plan_position)
  );

  // ---------------------------------------------------------------------------
  // History (stages 5 to 8)
  // ---------------------------------------------------------------------------
  logic         queue_valid;
  logic [11:0]  queue_tag;
  logic [127:0] queue_data;
  logic         queue_write;
  logic [11:0]  read_far_line;
  logic         select_valid;
  chunk_t       select_chunk;
  logic [127:0] west_line;
  logic [127:0] east_line;

  cuero_history u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_clear    (job_clear),
    .advance      (advance),
    .bank_stall   (bank_stall),
    .replay_pending (replay_pending),
    .plan_valid   (plan_valid),
    .plan         (plan),
    .queue_valid  (queue_valid),
    .queue_tag    (queue_tag),
    .queue_data   (queue_data),
    .queue_write  (queue_write),
    .read_far_line (read_far_line),
    .select_valid (select_valid),
    .select_chunk (select_chunk),
    .west_line    (west_line),
    .east_line    (east_line)
  );

  // ---------------------------------------------------------------------------
  // Forward and align (stages 9 and 10)
  // ---------------------------------------------------------------------------
  logic [7:0]        recent_valid;
  logic [7:0][11:0]  recent_tag;
  logic [7:0][127:0] recent_data;
  logic              order_valid;
  logic              order_end;
  logic [15:0]       lane_active;
  logic [15:0]       lane_literal;
  logic [15:0]       lane_delta;
  logic [15:0]       lane_far;
  logic [15:0]       lane_first_line;
  logic [1:0]        order_row;
  logic [15:0][5:0]  order_near_index;
  logic [15:0][3:0]  lane_near_column;
  logic [3:0]        literal_rotate_first;
  logic [3:0]        literal_rotate_next;
  logic [15:0]       lane_next_literal;
  logic [63:0]       window_write;
  logic [15:0][7:0]  far_data;

  cuero_forward_align u_forward_align (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .job_clear       (job_clear),
    .advance         (advance),
    .read_far_line   (read_far_line),
    .select_valid    (select_valid),
    .select_chunk    (select_chunk),
    .west_line       (west_line),
    .east_line       (east_line),
    .recent_valid    (recent_valid),
    .recent_tag      (recent_tag),
    .recent_data     (recent_data),
    .order_valid     (order_valid),
    .order_end       (order_end),
    .align_valid     (align_valid),
    .align_end            (align_end),
    .align_line           (align_line),
    .align_literal_total (align_literal_total),
    .order_literal_total (order_literal_total),
    .order_row       (order_row),
    .order_near_index (order_near_index),
    .align_completes_line (align_completes_line),
    .lane_active     (lane_active),
    .lane_literal    (lane_literal),
    .lane_delta      (lane_delta),
    .lane_far        (lane_far),
    .lane_first_line (lane_first_line),
    .lane_near_column (lane_near_column),
    .literal_rotate_first (literal_rotate_first),
    .literal_rotate_next (literal_rotate_next),
    .lane_next_literal (lane_next_literal),
    .window_write    (window_write),
    .far_data        (far_data)
  );

  // ---------------------------------------------------------------------------
  // Copy engine (merge, cycle 11)
  // ---------------------------------------------------------------------------
  logic [15:0][7:0]  merge_data;

  cuero_copy_engine u_copy_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .job_clear       (job_clear),
    .advance         (advance),
    .order_row       (order_row),
    .order_near_index (order_near_index),
    .chunk_valid     (align_merge),
    .chunk_line      (align_line),
    .completes_line  (align_completes_line),
    .lane_active     (lane_active),
    .lane_literal    (lane_literal),
    .lane_delta      (lane_delta),
    .lane_far        (lane_far),
    .lane_first_line (lane_first_line),
    .lane_near_column (lane_near_column),
    .literal_rotate_first (literal_rotate_first),
    .literal_rotate_next (literal_rotate_next),
    .lane_next_literal (lane_next_literal),
    .window_write    (window_write),
    .far_data        (far_data),
    .lit_window_data (lit_window_data),
    .merge_data      (merge_data),
    .recent_valid    (recent_valid),
    .recent_tag      (recent_tag),
    .recent_data     (recent_data),
    .queue_valid     (queue_valid),
    .queue_full      (queue_full),
    .queue_tag       (queue_tag),
    .queue_data      (queue_data),
    .queue_write     (queue_write)
  );

  // ---------------------------------------------------------------------------
  // Output packer (output register, cycle 12)
  // ---------------------------------------------------------------------------
  cuero_output_packer u_output_packer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .job_clear            (job_clear),
    .advance              (advance),
    .align_valid          (align_valid),
    .align_end            (align_end),
    .align_completes_line (align_completes_line),
    .lane_active          (lane_active),
    .lane_first_line      (lane_first_line),
    .merge_data           (merge_data),
    .order_valid          (order_valid),
    .order_end            (order_end),
    .out_tdata            (out_tdata),
    .out_tkeep            (out_tkeep),
    .out_tlast            (out_tlast),
    .out_tvalid           (out_tvalid),
    .out_tready           (out_tready),
    .almost_full          (packer_full),
    .last_handshake       (last_handshake),
    .event_out_bytes      (event_out_bytes),
    .event_output_stall   (event_output_stall)
  );

endmodule
