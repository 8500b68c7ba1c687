// =============================================================================
// cuero_datapath_pkg.sv : shared types of the decoder datapath
// =============================================================================

package cuero_datapath_pkg;

  // ---------------------------------------------------------------------------
  // Error codes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] ERROR_NONE          = 4'd0;
  localparam logic [3:0] ERROR_HEADER        = 4'd1;
  localparam logic [3:0] ERROR_LITERAL_COUNT = 4'd2;
  localparam logic [3:0] ERROR_OFFSET_COUNT  = 4'd3;
  localparam logic [3:0] ERROR_OFFSET_RANGE  = 4'd4;
  localparam logic [3:0] ERROR_TRUNCATED     = 4'd5;
  localparam logic [3:0] ERROR_OUT_LIMIT     = 4'd6;
  localparam logic [3:0] ERROR_KEEP          = 4'd7;
  localparam logic [3:0] ERROR_LENGTH        = 4'd8;

  // ---------------------------------------------------------------------------
  // Job states
  // ---------------------------------------------------------------------------
  localparam logic [1:0] JOB_IDLE  = 2'd0;
  localparam logic [1:0] JOB_BUSY  = 2'd1;
  localparam logic [1:0] JOB_DONE  = 2'd2;
  localparam logic [1:0] JOB_ERROR = 2'd3;

  // ---------------------------------------------------------------------------
  // Decoded command
  // ---------------------------------------------------------------------------
  // An end entry stops the planner; its error code is 0 at the job end. A
  // started command has issued a chunk and passed its checks. The
  // short lengths saturate at 31, and the literal part of the next chunk and
  // the offset flags are decoded ahead, so that the planner sizes a chunk
  // from five-bit values. offset_continued marks a literal offset that is the
  // match offset of the command queued before, with no offset-only command
  // in between. first_sum is the next literal part plus the short match
  // length, join_limit the end of a chunk that a match may reach, and the
  // two signed rooms the chunk bytes that may come before this command's
  // whole literal run or whole command when it joins a chunk.
  // match_reachable marks a match whose source lay at or after the job start
  // at the planner's position of the cycle before.
  typedef struct packed {
    logic        is_end;
    logic        started;
    logic [3:0]  error_code;
    logic        literal_error;
    logic        delta;
    logic [15:0] literal_length;
    logic [15:0] match_length;
    logic [16:0] total_length;
    logic [15:0] literal_offset;
    logic [15:0] match_offset;
    logic [4:0]  match_short;
    logic [4:0]  literal_cap;
    logic [4:0]  literal_part;
    logic        literal_whole;
    logic        literal_offset_far;
    logic        match_offset_far;
    logic [5:0]  match_offset_short;
    logic        offset_reused;
    logic        offset_continued;
    logic [5:0]  first_sum;
    logic [4:0]  join_limit;
    logic [6:0]  literal_room;
    logic [6:0]  match_room;
    logic        match_reachable;
  } command_t;

  function automatic logic [4:0] saturate_short(input logic [15:0] value);
    saturate_short = (value > 16'd31) ? 5'd31 : value[4:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Chunk plan
  // ---------------------------------------------------------------------------
  // A chunk holds up to four parts: the literal and match bytes left of one
  // command, then the literal and match bytes of the next, ending at
  // literal_end, match_end, next_literal_end and length. Every far part has
  // the same offset. far_source is the output position minus that offset at
  // the chunk plan register, and the source position of the first far byte
  // from the bank request register on. The near bases are the output position
  // minus, modulo 64, the first command's literal offset, its match offset
  // (which is also the next command's literal offset) and the next command's
  // match offset.
  typedef struct packed {
    logic        is_end;
    logic [15:0] position;
    logic [4:0]  length;
    logic [4:0]  literal_end;
    logic [4:0]  match_end;
    logic [4:0]  next_literal_end;
    logic [4:0]  literal_total;
    logic        first_delta;
    logic        next_delta;
    logic        far_read;
    logic [3:0]  far_parts;
    logic [15:0] far_source;
    logic [3:0]  far_rotate;
    logic [4:0]  zero_count;
    logic [5:0]  first_base;
    logic [5:0]  middle_base;
    logic [5:0]  next_base;
    logic        replicate;
    logic [3:0]  match_period;
    logic        completes_line;
  } chunk_t;

endpackage
