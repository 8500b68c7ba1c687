// =============================================================================
// cuero_chunk_planner.sv : splits commands into chunks of the copy engine
// =============================================================================

module cuero_chunk_planner
  import cuero_datapath_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_begin,
  input  logic         job_clear,
  input  logic [31:0]  job_out_limit,
  input  logic         abort_request,
  input  logic         advance,

  // Decoded command queue, head and the entry behind it
  input  logic         command_valid,
  input  command_t     command,
  input  logic         command_next_valid,
  input  command_t     command_next,
  output logic         command_issue,
  output logic         first_retire,
  output command_t     first_update,
  output logic         second_join,
  output logic         second_retire,
  output command_t     second_update,

  // Literal supply
  input  logic [11:0]  lit_available,
  input  logic [4:0]   lit_take,
  input  logic         lit_block_valid,
  input  logic [23:0]  lit_block_count,
  input  logic         lit_block_pop,
  input  logic         keep_error,

  // Chunk plan register (stage 4)
  output logic         chunk_valid,
  output chunk_t       chunk,

  // End token report
  output logic         end_issued,
  output logic [3:0]   end_code,
  output logic [31:0]  end_position,
  output logic [15:0]  plan_position
);

  localparam logic [4:0] LANE_LIMIT = 5'(LANES);

  // ---------------------------------------------------------------------------
  // Commands of this cycle
  // ---------------------------------------------------------------------------
  // The first command is the queue head; the second is the entry behind it
  // and may start in the same chunk.
  command_t     first;
  logic         first_valid;
  logic         first_chunk;
  command_t     second;
  logic         second_valid;

  assign first = command;
  assign first_valid = command_valid;
  assign first_chunk = ~command.started;
  assign second = command_next;
  assign second_valid = command_next_valid;

  // ---------------------------------------------------------------------------
  // Position, limit and literal accounting
  // ---------------------------------------------------------------------------
  logic [31:0]  position;
  logic [31:0]  limit_left;
  logic         limit_enable;
  logic [11:0]  lit_outstanding;
  logic [25:0]  lit_block_used;
  logic         stopped;
  logic         position_large;
  logic [11:0]  lit_credit;
  logic [4:0]   lit_credit_short;
  logic [26:0]  lit_block_room;
  logic [4:0]   lit_room_short;

  // Both are saturated at 31 for the short compares with the chunk's literals
  assign lit_credit = lit_available - lit_outstanding;
  assign lit_credit_short = (lit_credit > 12'd31) ? 5'd31 : lit_credit[4:0];
  assign lit_block_room = {3'd0, lit_block_count} - {lit_block_used[25], lit_block_used};

  always_comb begin
    if (!lit_block_valid || lit_block_room > 27'd31) begin
      lit_room_short = 5'd31;
    end else if (lit_block_room[26]) begin
      lit_room_short = 5'd0;
    end else begin
      lit_room_short = lit_block_room[4:0];
    end
  end

  // ---------------------------------------------------------------------------
  // First command's parts
  // ---------------------------------------------------------------------------
  // A match that opens the chunk may replicate; one that follows literals
  // takes only bytes whose source lies before the chunk, so the chunk ends at
  // the join limit at most.
  logic [4:0]   literal_part;
  logic         literal_whole;
  logic         literal_far;
  logic         match_far;
  logic         match_joins;
  logic [5:0]   first_limit;
  logic [4:0]   first_length;
  logic [4:0]   match_part;
  logic         first_done;
  logic         literal_far_used;
  logic         match_far_used;

  assign literal_part = first.literal_part;
  assign literal_whole = first.literal_whole;
  assign literal_far = first.delta & first.literal_offset_far;
  assign match_far = first.match_offset_far;
  assign literal_far_used = literal_far & (literal_part != 5'd0);
  assign match_joins = literal_whole
                     & ~(literal_far_used & match_far & (first.match_short != 5'd0) & ~first.offset_reused);

  always_comb begin
    if (literal_part == 5'd0) begin
      first_limit = 6'(LANE_LIMIT);
    end else if (first.join_limit > literal_part) begin
      first_limit = 6'(first.join_limit);
    end else begin
      first_limit = 6'(literal_part);
    end
  end

  always_comb begin
    if (!match_joins) begin
      first_length = literal_part;
      first_done = 1'b0;
    end else if (first.first_sum <= first_limit) begin
      first_length = first.first_sum[4:0];
      first_done = 1'b1;
    end else begin
      first_length = first_limit[4:0];
      first_done = 1'b0;
    end
  end

  assign match_part = first_length - literal_part;
  assign match_far_used = match_far & (match_part != 5'd0);

  // ---------------------------------------------------------------------------
  // Second command's parts
  // ---------------------------------------------------------------------------
  // The next command joins with its whole literal run and, if it fits, its
  // whole match; only when it cannot fail its own checks, only when its
  // literal offset is the first command's match offset, and only with far
  // parts at the chunk's far offset.
  logic         second_range_safe;
  logic [6:0]   second_limit_need;
  logic         second_limit_safe;
  logic         second_allowed;
  logic         first_far_used;
  logic         far_is_first_literal;
  logic [4:0]   second_literal;
  logic [5:0]   literal_need;
  logic         second_literal_far;
  logic         second_literal_joins;
  logic         second_match_far;
  logic         second_match_far_fits;
  logic         second_match_joins;
  logic         second_joins;
  logic [4:0]   chunk_length;
  logic [4:0]   literal_total;

  // The range test leaves out the second command's literal run, and the
  // decoder's reach flag compares with the position of the cycle before.
  // Both only refuse a few joins near the job start.
  assign second_range_safe = second.match_reachable | position_large;

  // A second command joins only with its whole literal run, and then its
  // first sum is its whole length unless the match is saturated, so the
  // limit is held against a seven-bit need instead of the full length
  assign second_limit_need = 7'(second.first_sum) + 7'(LANES);
  assign second_limit_safe = ~limit_enable
                           | (limit_left[31:18] != 14'd0)
                           | ((second.match_short != 5'd31)
                              & ((limit_left[17:7] != 11'd0) | (limit_left[6:0] >= second_limit_need)));
  assign second_allowed = second_valid
                        & second.offset_continued
                        & ~second.is_end
                        & ~second.literal_error
                        & second_range_safe
                        & second_limit_safe
                        & first_done
                        & ~abort_request;

  assign first_far_used = literal_far_used | match_far_used;
  assign far_is_first_literal = literal_far_used;
  assign second_literal = second.literal_part;
  assign literal_need = 6'(literal_part) + 6'(second_literal);
  assign second_literal_far = second.delta & first.match_offset_far & (second_literal != 5'd0);

  assign second_literal_joins = second_allowed
                              & ~second.literal_room[6]
                              & (first_length <= second.literal_room[4:0])
                              & (literal_need <= 6'(lit_credit_short))
                              & (literal_need <= 6'(lit_room_short))
                              & (~second_literal_far
                                 | ~first_far_used
                                 | ~far_is_first_literal
                                 | first.offset_reused);

  // The far offset so far is the first command's literal offset, or its match
  // offset (which the second command's literals also use)
  assign second_match_far = second.match_offset_far;
  assign second_match_far_fits = ~second_match_far
                               | (~first_far_used & ~second_literal_far)
                               | (second.offset_reused & ~far_is_first_literal)
                               | (second.offset_reused & first.offset_reused);
  assign second_match_joins = second_literal_joins
                            & (second.match_length != 16'd0)
                            & second_match_far_fits
                            & ~second.match_room[6]
                            & (first_length <= second.match_room[4:0]);

  assign second_joins = second_literal_joins & ((second_literal != 5'd0) | second_match_joins);

  // Lengths of the three join outcomes, added before the join decision
  logic [1:0]       join_kind;
  logic [2:0][4:0]  length_choice;

  assign join_kind = second_match_joins ? 2'd2 : {1'b0, second_joins};
  assign length_choice[0] = first_length;
  assign length_choice[1] = first_length + second_literal;
  assign length_choice[2] = first_length + second.first_sum[4:0];
  assign chunk_length = length_choice[join_kind];
  assign literal_total = second_joins ? literal_need[4:0] : literal_part;

  // ---------------------------------------------------------------------------
  // Checks of the first command
  // ---------------------------------------------------------------------------
  logic [16:0]  match_position;
  logic         range_error;
  logic         limit_error;
  logic         lit_ready;
  logic         lit_block_error;
  logic         literal_starved;
  logic         end_now;
  logic [3:0]   stop_code;

  assign match_position = {1'b0, position[15:0]} + {1'b0, command.literal_length};
  assign range_error = (command.match_length != 16'd0)
                     & ~position_large
                     & (match_position < 17'(command.match_offset));
  assign limit_error = limit_enable
                     & (limit_left[31:17] == 15'd0)
                     & (command.total_length > limit_left[16:0]);
  assign lit_ready = lit_credit_short >= literal_part;
  // The whole rest of the run is held against the block, so that a count
  // known before the command's first chunk stops it before any byte
  assign lit_block_error = lit_block_valid
                         & (lit_block_room[26] ? (first.literal_length != 16'd0)
                                               : (27'(first.literal_length) > lit_block_room));

  // With a keep error on any stream of the decoder's block, the literals
  // may never arrive, because the entropy stage can hold them behind the
  // stream that stopped. A command of a closed block always finds its
  // literals, so only a wait in the open block ends here.
  assign literal_starved = keep_error & ~lit_ready;

  // Error priority of one command: range, literal count, output limit
  always_comb begin
    end_now = 1'b1;
    stop_code = ERROR_NONE;
    if (abort_request) begin
      stop_code = ERROR_NONE;
    end else if (first.is_end) begin
      stop_code = first.error_code;
    end else if (first_chunk && range_error) begin
      stop_code = ERROR_OFFSET_RANGE;
    end else if (first_chunk && command.literal_error) begin
      stop_code = ERROR_LITERAL_COUNT;
    end else if (first_chunk && limit_error) begin
      stop_code = ERROR_OUT_LIMIT;
    end else if (lit_block_error) begin
      stop_code = ERROR_LITERAL_COUNT;
    end else if (literal_starved) begin
      stop_code = ERROR_KEEP;
    end else begin
      end_now = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  logic         issue;
  logic         issue_end;
  logic         issue_chunk;

  assign issue = advance & ~stopped & (abort_request | (first_valid & (end_now | lit_ready)));
  assign issue_end = issue & (abort_request | end_now);
  assign issue_chunk = issue & ~issue_end;
  assign command_issue = issue_chunk;

  assign end_issued = issue_end;
  assign end_code = stop_code;
  assign end_position = position;

  // ---------------------------------------------------------------------------
  // Command in progress
  // ---------------------------------------------------------------------------
  logic [15:0]  literal_left;
  logic [15:0]  match_left;
  logic [4:0]   match_left_short;
  logic [15:0]  literal_rest;
  logic [4:0]   literal_rest_short;
  logic         literal_rest_whole;
  logic [4:0]   literal_next;

  assign literal_left = first.literal_length - 16'(literal_part);
  assign match_left = first.match_length - 16'(match_part);
  assign match_left_short = saturate_short(match_left);

  // Literal part of the next chunk of a long run
  assign literal_rest = first.literal_length - 16'(first.literal_cap);
  assign literal_rest_short = saturate_short(literal_rest);
  assign literal_rest_whole = literal_whole | (literal_rest_short <= first.literal_cap);

  always_comb begin
    if (literal_whole) begin
      literal_next = 5'd0;
    end else if (literal_rest_whole) begin
      literal_next = literal_rest_short;
    end else begin
      literal_next = first.literal_cap;
    end
  end

  assign first_retire = (literal_left == 16'd0) && (match_left == 16'd0);
  assign second_join = second_joins;
  assign second_retire = second_match_joins | (second.match_length == 16'd0);

  // A second command that keeps its match has its whole match left
  always_comb begin
    first_update = first;
    first_update.started = 1'b1;
    first_update.literal_length = literal_left;
    first_update.match_length = match_left;
    first_update.match_short = match_left_short;
    first_update.literal_whole = literal_rest_whole;
    first_update.literal_part = literal_next;
    if (literal_whole) begin
      first_update.first_sum = 6'(match_left_short);
    end else begin
      first_update.first_sum = 6'(literal_next) + 6'(first.match_short);
    end
    second_update = second;
    second_update.started = 1'b1;
    second_update.literal_length = 16'd0;
    second_update.literal_part = 5'd0;
    second_update.literal_whole = 1'b1;
    second_update.first_sum = 6'(second.match_short);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= 1'b1;
    end else if (job_begin) begin
      stopped <= 1'b0;
    end else if (job_clear || issue_end) begin
      stopped <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Position and limit
  // ---------------------------------------------------------------------------
  // Both move by at most LANES, so only their low bits see the chunk length;
  // the high bits take a value prepared from registers.
  logic         position_step;
  logic [5:0]   position_low;
  logic [26:0]  position_high_next;
  logic [5:0]   limit_low;
  logic [26:0]  limit_high_next;

  // The low bits are summed for each join outcome, and the late join
  // decision only selects one
  logic [2:0][5:0] position_choice;
  logic [2:0][5:0] limit_choice;

  always_comb begin
    for (int kind = 0; kind < 3; kind++) begin
      position_choice[kind] = {1'b0, position[4:0]} + {1'b0, length_choice[kind]};
      limit_choice[kind] = {1'b0, limit_left[4:0]} - {1'b0, length_choice[kind]};
    end
  end

  assign position_low = position_choice[join_kind];
  assign position_high_next = position[31:5] + 27'd1;
  assign limit_low = limit_choice[join_kind];
  assign limit_high_next = limit_left[31:5] - 27'd1;
  assign position_large = position[31:16] != 16'd0;
  assign plan_position = position[15:0];

  // Both also step at an end that finds its literals ready, which keeps the
  // checks of the command off their enable. The end report takes the
  // position before that edge, and nothing issues after an end until the
  // next job clears both.
  assign position_step = advance & ~stopped & first_valid & lit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      position <= 32'd0;
      limit_left <= job_out_limit;
      limit_enable <= job_out_limit != 32'd0;
    end else if (position_step) begin
      position[4:0] <= position_low[4:0];
      if (position_low[5]) begin
        position[31:5] <= position_high_next;
      end
      limit_left[4:0] <= limit_low[4:0];
      if (limit_low[5]) begin
        limit_left[31:5] <= limit_high_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Literal counts
  // ---------------------------------------------------------------------------
  // The sums with the chunk's literals are prepared beside the issue decision
  // and selected by it.
  logic [11:0]  outstanding_taken;
  logic [11:0]  outstanding_planned;
  logic [25:0]  block_base;
  logic [25:0]  block_planned;

  assign outstanding_taken = lit_outstanding - 12'(lit_take);
  assign outstanding_planned = outstanding_taken + 12'(literal_total);
  assign block_base = lit_block_pop ? lit_block_used - 26'(lit_block_count) : lit_block_used;
  assign block_planned = block_base + 26'(literal_total);

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      lit_outstanding <= 12'd0;
    end else begin
      lit_outstanding <= issue_chunk ? outstanding_planned : outstanding_taken;
    end
  end

  // Literal bytes planned in the decoder's current block, negative while the
  // planner still works on a block that the decoder has already closed
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      lit_block_used <= 26'd0;
    end else begin
      lit_block_used <= issue_chunk ? block_planned : block_base;
    end
  end

  // ---------------------------------------------------------------------------
  // Far source and near bases
  // ---------------------------------------------------------------------------
  logic [15:0]  first_back;
  logic [15:0]  middle_back;
  logic [15:0]  next_back;
  logic [16:0]  first_before_start;
  logic [16:0]  middle_before_start;
  logic [4:0]   first_zero;
  logic [4:0]   middle_zero;
  logic         second_literal_far_used;
  logic         second_match_far_used;
  logic [3:0]   far_parts;
  logic         far_at_first;
  logic         far_at_middle;

  assign first_back = position[15:0] - first.literal_offset;
  assign middle_back = position[15:0] - first.match_offset;
  assign next_back = position[15:0] - second.match_offset;

  // Delta bytes whose source lies before the job start read zero
  assign first_before_start = {1'b0, first.literal_offset} - {1'b0, position[15:0]};
  assign middle_before_start = {1'b0, first.match_offset} - {1'b0, position[15:0]};

  always_comb begin
    if (position_large || first_before_start[16]) begin
      first_zero = 5'd0;
    end else if (first_before_start > 17'd16) begin
      first_zero = 5'd16;
    end else begin
      first_zero = first_before_start[4:0];
    end
    if (position_large || middle_before_start[16]) begin
      middle_zero = 5'd0;
    end else if (middle_before_start > 17'd16) begin
      middle_zero = 5'd16;
    end else begin
      middle_zero = middle_before_start[4:0];
    end
  end

  assign second_literal_far_used = second_joins & second_literal_far;
  assign second_match_far_used = second_match_joins & second_match_far;
  assign far_parts = {second_match_far_used, second_literal_far_used, match_far_used, literal_far_used};

  // Every far part shares one offset, so the far base follows the first one
  assign far_at_first = literal_far_used;
  assign far_at_middle = match_far_used | second_literal_far_used;

  // ---------------------------------------------------------------------------
  // Chunk plan register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      chunk_valid <= 1'b0;
    end else if (advance) begin
      chunk_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      chunk.is_end <= issue_end;
      chunk.position <= position[15:0];
      chunk.length <= chunk_length;
      chunk.literal_end <= literal_part;
      chunk.match_end <= first_length;
      chunk.next_literal_end <= second_joins ? length_choice[1] : first_length;
      chunk.literal_total <= literal_total;
      chunk.first_delta <= first.delta;
      chunk.next_delta <= second.delta;
      chunk.far_read <= ~issue_end & (far_parts != 4'd0);
      chunk.far_parts <= far_parts;
      chunk.first_base <= first_back[5:0];
      chunk.middle_base <= middle_back[5:0];
      chunk.next_base <= next_back[5:0];
      chunk.replicate <= (literal_part == 5'd0) & (first.match_offset_short < 6'd16);
      chunk.match_period <= first.match_offset[3:0];
      chunk.completes_line <= (5'(position[3:0]) + chunk_length) >= 5'd16;
      if (far_at_first) begin
        chunk.far_source <= first_back;
        chunk.far_rotate <= first.literal_offset[3:0];
        chunk.zero_count <= first_zero;
      end else if (far_at_middle) begin
        chunk.far_source <= middle_back;
        chunk.far_rotate <= first.match_offset[3:0];
        chunk.zero_count <= middle_zero;
      end else begin
        chunk.far_source <= next_back;
        chunk.far_rotate <= second.match_offset[3:0];
        chunk.zero_count <= 5'd0;
      end
    end
  end

endmodule
