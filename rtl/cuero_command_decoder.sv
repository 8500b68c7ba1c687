// =============================================================================
// cuero_command_decoder.sv : block headers, commands and format checks
// =============================================================================

module cuero_command_decoder
  import cuero_datapath_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          job_begin,
  input  logic          job_clear,

  // Command window
  input  logic [55:0]   cmd_window_data,
  input  logic [4:0]    cmd_window_count,
  output logic [2:0]    cmd_take,

  // Offsets
  input  logic [15:0]   ofs_head,
  input  logic          ofs_head_valid,
  output logic          ofs_pop,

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
  output logic          block_keep_error,

  // Units of each stream's open block
  input  logic [23:0]   lit_block_open,
  input  logic [23:0]   ofs_block_open,

  // Decoded command queue (stage 3)
  output logic          command_valid,
  output command_t      command,
  output logic          command_next_valid,
  output command_t      command_next,
  input  logic          command_issue,
  input  logic          first_retire,
  input  command_t      first_update,
  input  logic          second_join,
  input  logic          second_retire,
  input  command_t      second_update,
  input  logic          planner_end,
  input  logic [15:0]   plan_position,

  // Events
  output logic          event_command,
  output logic          event_block
);

  typedef enum logic [1:0] {
    STATE_STOPPED = 2'd0,
    STATE_HEADER  = 2'd1,
    STATE_COMMAND = 2'd2
  } state_t;

  // ---------------------------------------------------------------------------
  // Decoder state
  // ---------------------------------------------------------------------------
  state_t       state;
  logic         block_delta;
  logic         block_last;
  logic [15:0]  last_offset;
  logic         offset_loaded;
  logic [23:0]  cmd_used;
  logic [23:0]  lit_used;
  logic [23:0]  ofs_used;
  logic [2:0]   queue_valid;
  command_t [2:0] queue_entry;

  // ---------------------------------------------------------------------------
  // Bytes of the current block in the window
  // ---------------------------------------------------------------------------
  logic [6:0][7:0] window_bytes;
  logic [23:0]  cmd_left;
  logic         block_bounded;
  logic         block_end;
  logic [4:0]   available;

  assign window_bytes = cmd_window_data;
  assign cmd_left = cmd_block_count - cmd_used;
  assign block_bounded = cmd_block_valid & (cmd_left <= 24'(cmd_window_count));
  assign block_end = cmd_block_valid & (cmd_left == 24'd0);
  assign available = block_bounded ? cmd_left[4:0] : cmd_window_count;

  // ---------------------------------------------------------------------------
  // Command parse
  // ---------------------------------------------------------------------------
  // A header and a short first command are taken in one cycle. The command is
  // parsed both at window byte 0 and one byte further on, and the state picks
  // one parse at the end, so the state does not wait on the varint decode.
  typedef struct packed {
    logic        offset_select;
    logic [2:0]  needed;
    logic        length_error;
    logic [15:0] literal_length;
    logic [15:0] match_length;
    logic [4:0]  literal_short;
    logic [4:0]  match_short;
  } parse_t;

  // Varint of at most three bytes; a third byte with bit 7 set is overlong
  function automatic logic [23:0] varint_decode(input logic [23:0] field);
    logic [1:0]  size;
    logic        overlong;
    logic [20:0] value;
    overlong = 1'b0;
    if (!field[7]) begin
      size = 2'd1;
      value = {14'd0, field[6:0]};
    end else if (!field[15]) begin
      size = 2'd2;
      value = {7'd0, field[14:8], field[6:0]};
    end else begin
      size = 2'd3;
      overlong = field[23];
      value = {field[22:16], field[14:8], field[6:0]};
    end
    varint_decode = {overlong, size, value};
  endfunction

  function automatic parse_t parse_command(input logic [6:0][7:0] bytes);
    logic [2:0]  literal_code;
    logic [3:0]  match_code;
    logic        literal_escape;
    logic        match_escape;
    logic [23:0] match_field;
    logic [1:0]  literal_extension_bytes;
    logic [1:0]  match_extension_bytes;
    logic        literal_overlong;
    logic        match_overlong;
    logic [20:0] literal_extension;
    logic [20:0] match_extension;
    logic [21:0] literal_total;
    logic [21:0] match_total;
    parse_t      result;

    literal_code = bytes[0][6:4];
    match_code = bytes[0][3:0];
    literal_escape = literal_code == 3'd7;
    match_escape = match_code == 4'd15;

    {literal_overlong, literal_extension_bytes, literal_extension} = varint_decode({bytes[3], bytes[2], bytes[1]});
    if (!literal_escape) begin
      literal_overlong = 1'b0;
      literal_extension_bytes = 2'd0;
    end
    case (literal_extension_bytes)
      2'd0:    match_field = {bytes[3], bytes[2], bytes[1]};
      2'd1:    match_field = {bytes[4], bytes[3], bytes[2]};
      2'd2:    match_field = {bytes[5], bytes[4], bytes[3]};
      default: match_field = {bytes[6], bytes[5], bytes[4]};
    endcase
    {match_overlong, match_extension_bytes, match_extension} = varint_decode(match_field);
    if (!match_escape || literal_overlong) begin
      match_overlong = 1'b0;
      match_extension_bytes = 2'd0;
    end

    literal_total = literal_escape ? 22'(literal_extension) + 22'd7 : 22'(literal_code);
    if (match_code == 4'd0) begin
      match_total = 22'd0;
    end else if (match_escape) begin
      match_total = 22'(match_extension) + 22'd17;
    end else begin
      match_total = 22'(match_code) + 22'd2;
    end

    result.offset_select = bytes[0][7];
    result.needed = 3'd1 + 3'(literal_extension_bytes) + 3'(match_extension_bytes);
    result.length_error = literal_overlong
                        | match_overlong
                        | (literal_total > 22'd65535)
                        | (match_total > 22'd65535);
    result.literal_length = literal_total[15:0];
    result.match_length = match_total[15:0];

    // Lengths saturated at 31, taken from the varint without the full sums
    if (!literal_escape) begin
      result.literal_short = 5'(literal_code);
    end else if (literal_extension > 21'd24) begin
      result.literal_short = 5'd31;
    end else begin
      result.literal_short = literal_extension[4:0] + 5'd7;
    end
    if (match_code == 4'd0) begin
      result.match_short = 5'd0;
    end else if (!match_escape) begin
      result.match_short = 5'(match_code) + 5'd2;
    end else if (match_extension > 21'd14) begin
      result.match_short = 5'd31;
    end else begin
      result.match_short = match_extension[4:0] + 5'd17;
    end
    return result;
  endfunction

  logic         header_cycle;
  logic [7:0]   header_byte;
  parse_t [1:0] parse;
  logic [1:0][3:0] parse_end;
  logic [1:0]   parse_complete;
  logic [1:0][24:0] parse_lit_after;
  logic [1:0]   parse_lit_exceeded;
  parse_t       parsed;
  logic         complete;
  logic         truncated;
  logic         length_error;
  logic [15:0]  literal_length;
  logic [15:0]  match_length;

  assign header_cycle = state == STATE_HEADER;
  assign header_byte = window_bytes[0];

  // The byte after the window's last one is never part of a complete parse
  assign parse[0] = parse_command(window_bytes);
  assign parse[1] = parse_command({8'hFF, window_bytes[6:1]});

  always_comb begin
    for (int shift = 0; shift < 2; shift++) begin
      parse_end[shift] = 4'(parse[shift].needed) + 4'(shift);
      parse_complete[shift] = (5'(parse_end[shift]) <= cmd_window_count)
                            & (~cmd_block_valid | (24'(parse_end[shift]) <= cmd_left));
      parse_lit_after[shift] = 25'(lit_used) + 25'(parse[shift].literal_length);
      parse_lit_exceeded[shift] = lit_block_valid & (parse_lit_after[shift] > 25'(lit_block_count));
    end
  end

  assign parsed = header_cycle ? parse[1] : parse[0];
  assign complete = parse_complete[0];
  assign truncated = ~complete & block_bounded;
  assign length_error = parsed.length_error;
  assign literal_length = parsed.literal_length;
  assign match_length = parsed.match_length;

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  logic         queue_space;
  logic         keep_error;
  logic         offset_select;
  logic [15:0]  new_offset;
  logic [24:0]  lit_after;
  logic         lit_count_exceeded;
  logic         push;
  command_t     push_entry;
  logic         push_end;
  logic         accept_command;
  logic         finish_block;
  logic         go_stopped;
  logic         block_delta_now;
  logic         offset_exhausted;
  logic         header_take;
  logic         command_take;

  // A bad beat belongs to the first block that its stream never completed,
  // so it is reported once the decoder works on a block without a count
  assign queue_space = ~queue_valid[2];
  assign keep_error = (lit_keep_error & ~lit_block_valid)
                    | (cmd_keep_error & ~cmd_block_valid)
                    | (ofs_keep_error & ~ofs_block_valid);
  assign offset_select = parsed.offset_select;
  assign new_offset = offset_select ? ofs_head : last_offset;
  assign lit_after = header_cycle ? parse_lit_after[1] : parse_lit_after[0];
  assign lit_count_exceeded = header_cycle ? parse_lit_exceeded[1] : parse_lit_exceeded[0];
  assign block_delta_now = header_cycle ? header_byte[0] : block_delta;
  assign offset_exhausted = ofs_block_valid & (ofs_used == ofs_block_count);
  assign header_take = queue_space & (state == STATE_HEADER) & (available != 5'd0);

  // Surplus at the block end while a stream's count is unknown. Every unit of
  // the open block belongs to this block, so more than the commands used is a
  // count error at once, also when it fills the buffer and keeps tlast out.
  // Registered from a cycle of block end, when no take changes the used counts.
  logic         lit_surplus;
  logic         ofs_surplus;

  always_ff @(posedge clk) begin
    lit_surplus <= block_end & (lit_block_open > lit_used);
    ofs_surplus <= block_end & (ofs_block_open > ofs_used);
  end

  // Both parses are judged before the state picks one. A parse is ready
  // when it needs no offset or has one. It is also decidable when the
  // block's offsets are used up, which can only end in an error.
  logic [1:0]   parse_ready;
  logic [1:0]   parse_decidable;
  logic         command_ready;

  always_comb begin
    for (int shift = 0; shift < 2; shift++) begin
      parse_ready[shift] = parse_complete[shift]
                         & (parse[shift].length_error
                            | ~parse[shift].offset_select
                            | ofs_head_valid);
      parse_decidable[shift] = parse_ready[shift] | (parse_complete[shift] & offset_exhausted);
    end
  end

  assign command_take = header_cycle ? header_take & (header_byte[7:2] == 6'd0) & parse_decidable[1]
                                     : queue_space & (state == STATE_COMMAND) & parse_decidable[0];
  assign command_ready = header_cycle ? header_take & (header_byte[7:2] == 6'd0) & parse_ready[1]
                                      : queue_space & (state == STATE_COMMAND) & parse_ready[0];

  // A delta chunk is never longer than its offset
  logic [4:0]   literal_cap;
  logic [4:0]   literal_short;

  assign literal_cap = (block_delta_now && last_offset < 16'(LANES)) ? last_offset[4:0] : 5'(LANES);
  assign literal_short = parsed.literal_short;

  // Chunk end that a joined match may reach, because it must read from
  // before the chunk
  logic [4:0]   match_reach_limit;

  assign match_reach_limit = (new_offset < 16'(LANES)) ? new_offset[4:0] : 5'(LANES);

  always_comb begin
    push = 1'b0;
    push_end = 1'b0;
    push_entry = '0;
    push_entry.delta = block_delta_now;
    push_entry.literal_length = literal_length;
    push_entry.match_length = match_length;
    push_entry.total_length = 17'(literal_length) + 17'(match_length);
    push_entry.literal_offset = last_offset;
    push_entry.match_offset = new_offset;
    push_entry.match_short = parsed.match_short;
    push_entry.literal_cap = literal_cap;
    push_entry.literal_whole = literal_short <= literal_cap;
    push_entry.literal_part = push_entry.literal_whole ? literal_short : literal_cap;
    push_entry.literal_offset_far = last_offset > 16'd64;
    push_entry.match_offset_far = new_offset > 16'd64;
    push_entry.match_offset_short = (new_offset > 16'd63) ? 6'd63 : new_offset[5:0];
    push_entry.offset_reused = ~offset_select;
    push_entry.offset_continued = ~offset_loaded;
    push_entry.first_sum = 6'(push_entry.literal_part) + 6'(push_entry.match_short);
    push_entry.join_limit = match_reach_limit;
    push_entry.literal_room = push_entry.literal_whole ? 7'(literal_cap) - 7'(literal_short) : 7'h40;
    push_entry.match_room = 7'(match_reach_limit) - 7'(push_entry.first_sum);
    accept_command = 1'b0;
    finish_block = 1'b0;
    if (keep_error && queue_space && state != STATE_STOPPED) begin
      push_end = 1'b1;
      push_entry.error_code = ERROR_KEEP;
    end else if (header_take && header_byte[7:2] != 6'd0) begin
      push_end = 1'b1;
      push_entry.error_code = ERROR_HEADER;
    end else if (queue_space && state == STATE_HEADER && block_end) begin
      push_end = 1'b1;
      push_entry.error_code = ERROR_TRUNCATED;
    end else if (queue_space && state == STATE_COMMAND && block_end) begin
      if (ofs_block_valid ? (ofs_used != ofs_block_count) : ofs_surplus) begin
        push_end = 1'b1;
        push_entry.error_code = ERROR_OFFSET_COUNT;
      end else if (ofs_block_valid && (lit_block_valid ? (lit_used != lit_block_count) : lit_surplus)) begin
        push_end = 1'b1;
        push_entry.error_code = ERROR_LITERAL_COUNT;
      end else if (lit_block_valid && ofs_block_valid) begin
        finish_block = 1'b1;
        push_end = block_last;
      end
    end else if (queue_space && state == STATE_COMMAND && truncated) begin
      push_end = 1'b1;
      push_entry.error_code = ERROR_TRUNCATED;
    end else if (command_take) begin
      if (length_error) begin
        push_end = 1'b1;
        push_entry.error_code = ERROR_LENGTH;
      end else if (offset_select && offset_exhausted) begin
        push_end = 1'b1;
        push_entry.error_code = ERROR_OFFSET_COUNT;
      end else if (offset_select && ofs_head == 16'd0) begin
        push_end = 1'b1;
        push_entry.error_code = ERROR_OFFSET_RANGE;
      end else begin
        accept_command = 1'b1;
        push_entry.literal_error = lit_count_exceeded;
        push = (literal_length != 16'd0) || (match_length != 16'd0);
      end
    end
    if (push_end) begin
      push = 1'b1;
      push_entry.is_end = 1'b1;
    end
  end

  assign go_stopped = push_end | (accept_command & push_entry.literal_error);

  // Keep error of the block, a cycle late for the planner's literal wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_keep_error <= 1'b0;
    end else begin
      block_keep_error <= keep_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream consumption
  // ---------------------------------------------------------------------------
  // The take and the pop leave out the error checks, because an error stops
  // the decoder and the bytes that it consumed no longer matter. For the
  // same reason they follow the ready command, which differs from the taken
  // one only when a pop finds the block's offsets used up, so the offset
  // count compare stays off the stream consumption.
  always_comb begin
    if (header_cycle) begin
      if (command_ready) begin
        cmd_take = parse_end[1][2:0];
      end else begin
        cmd_take = 3'(header_take);
      end
    end else begin
      cmd_take = command_ready ? parse[0].needed : 3'd0;
    end
  end

  assign ofs_pop = command_ready & offset_select & ofs_head_valid;
  assign lit_block_pop = finish_block;
  assign cmd_block_pop = finish_block;
  assign ofs_block_pop = finish_block;

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_STOPPED;
    end else if (job_begin) begin
      state <= STATE_HEADER;
    end else if (job_clear || planner_end || go_stopped) begin
      state <= STATE_STOPPED;
    end else if (header_take) begin
      state <= STATE_COMMAND;
    end else if (finish_block) begin
      state <= STATE_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_begin) begin
      last_offset <= 16'd1;
    end else if (ofs_pop) begin
      last_offset <= ofs_head;
    end
  end

  // An offset-only command is not queued but changes the last offset
  always_ff @(posedge clk) begin
    if (!rst_n || job_begin) begin
      offset_loaded <= 1'b0;
    end else if (push) begin
      offset_loaded <= 1'b0;
    end else if (ofs_pop) begin
      offset_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      block_delta <= header_byte[0];
      block_last <= header_byte[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_begin || finish_block) begin
      cmd_used <= 24'd0;
      lit_used <= 24'd0;
      ofs_used <= 24'd0;
    end else begin
      cmd_used <= cmd_used + 24'(cmd_take);
      if (command_take) begin
        lit_used <= lit_after[23:0];
      end
      if (ofs_pop) begin
        ofs_used <= ofs_used + 24'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decoded command queue, entry 0 at the head
  // ---------------------------------------------------------------------------
  // The planner works on the head in place and may finish the entry behind
  // it in the same chunk.
  logic         queue_clear;
  logic [2:0]   planned_valid;
  command_t [2:0] planned_entry;
  logic [1:0]   push_slot;

  assign queue_clear = job_clear | planner_end;

  // Match reach of every entry
  command_t [2:0] current_entry;
  command_t       push_current;

  // Each entry's reach flag is refreshed at the planner position of this
  // cycle. The position never falls within a job, so a flag read one cycle
  // later may only refuse a join, and the planner's join test keeps the
  // position compare off its path.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      current_entry[slot] = queue_entry[slot];
      current_entry[slot].match_reachable = (queue_entry[slot].match_short == 5'd0)
                                          | (plan_position >= queue_entry[slot].match_offset);
    end
    push_current = push_entry;
    push_current.match_reachable = (push_entry.match_short == 5'd0) | (plan_position >= push_entry.match_offset);
  end

  always_comb begin
    planned_valid = queue_valid;
    planned_entry = current_entry;
    if (command_issue) begin
      if (!first_retire) begin
        planned_entry[0] = first_update;
      end else if (!second_join) begin
        planned_valid = {1'b0, queue_valid[2:1]};
        planned_entry[0] = current_entry[1];
        planned_entry[1] = current_entry[2];
      end else if (!second_retire) begin
        planned_valid = {1'b0, queue_valid[2:1]};
        planned_entry[0] = second_update;
        planned_entry[1] = current_entry[2];
      end else begin
        planned_valid = {2'b00, queue_valid[2]};
        planned_entry[0] = current_entry[2];
      end
    end
  end

  always_comb begin
    if (!planned_valid[0]) begin
      push_slot = 2'd0;
    end else if (!planned_valid[1]) begin
      push_slot = 2'd1;
    end else begin
      push_slot = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || queue_clear) begin
      queue_valid <= 3'b000;
    end else begin
      queue_valid <= planned_valid;
      if (push) begin
        queue_valid[push_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_entry <= planned_entry;
    if (push) begin
      queue_entry[push_slot] <= push_current;
    end
  end

  assign command_valid = queue_valid[0];
  assign command = queue_entry[0];
  assign command_next_valid = queue_valid[1];
  assign command_next = queue_entry[1];

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_command <= 1'b0;
      event_block <= 1'b0;
    end else begin
      event_command <= accept_command & ~lit_count_exceeded;
      event_block <= finish_block;
    end
  end

endmodule
