// =============================================================================
// cuero_literal_buffer.sv : literal FIFO, prefetch and literal window
// =============================================================================

module cuero_literal_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stream_enable,
  input  logic         flush,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready,
  output logic [127:0] window_data,
  output logic [4:0]   window_count_next,
  input  logic [4:0]   take,
  input  logic [4:0]   take_amount,
  output logic [11:0]  available,
  output logic         block_valid,
  output logic [23:0]  block_count,
  input  logic         block_pop,
  output logic [23:0]  block_open,
  output logic         keep_error
);

  // ---------------------------------------------------------------------------
  // Byte shifters
  // ---------------------------------------------------------------------------

  // Rotations by a lane offset given as one-hot byte and word steps
  function automatic logic [255:0] rotate_up_32(input logic [127:0] value, input logic [3:0] byte_step,
                                                input logic [7:0] word_step);
    logic [255:0] partial;
    logic [255:0] result;
    partial = '0;
    for (int step = 0; step < 4; step++) begin
      partial = partial | (({128'd0, value} << (8 * step)) & {256{byte_step[step]}});
    end
    result = '0;
    for (int step = 0; step < 8; step++) begin
      result = result | (((partial << (32 * step)) | (partial >> (256 - 32 * step))) & {256{word_step[step]}});
    end
    return result;
  endfunction

  function automatic logic [31:0] rotate_lanes_32(input logic [15:0] value, input logic [3:0] byte_step,
                                                  input logic [7:0] word_step);
    logic [31:0] partial;
    logic [31:0] result;
    partial = '0;
    for (int step = 0; step < 4; step++) begin
      partial = partial | (({16'd0, value} << step) & {32{byte_step[step]}});
    end
    result = '0;
    for (int step = 0; step < 8; step++) begin
      result = result | (((partial << (4 * step)) | (partial >> (32 - 4 * step))) & {32{word_step[step]}});
    end
    return result;
  endfunction

  function automatic logic [127:0] align_down_64(input logic [511:0] value, input logic [3:0] byte_step,
                                                 input logic [15:0] word_step);
    logic [511:0] partial;
    logic [511:0] result;
    partial = '0;
    for (int step = 0; step < 4; step++) begin
      partial = partial | (((value >> (8 * step)) | (value << (512 - 8 * step))) & {512{byte_step[step]}});
    end
    result = '0;
    for (int step = 0; step < 16; step++) begin
      result = result | (((partial >> (32 * step)) | (partial << (512 - 32 * step))) & {512{word_step[step]}});
    end
    return result[127:0];
  endfunction

  function automatic logic [255:0] byte_mask(input logic [31:0] lanes);
    logic [255:0] result;
    for (int lane = 0; lane < 32; lane++) begin
      result[8*lane +: 8] = {8{lanes[lane]}};
    end
    return result;
  endfunction

  function automatic logic [127:0] window_mask(input logic [15:0] lanes);
    logic [127:0] result;
    for (int lane = 0; lane < 16; lane++) begin
      result[8*lane +: 8] = {8{lanes[lane]}};
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_count;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [2:0]   block_entries;

  logic [11:0]  write_pointer;
  logic [6:0]   write_word;
  logic [4:0]   write_offset;
  logic [4:0]   next_offset;
  logic [3:0]   byte_step;
  logic [7:0]   word_step;
  logic [255:0] assembly;
  logic [255:0] beat_placed;
  logic [31:0]  beat_lanes;
  logic [31:0]  upper_lanes;
  logic [255:0] word_data;
  logic         completes;

  logic [6:0]   fetch_word;
  logic         fetch_pending;
  logic [6:0]   load_word;
  logic         staged_valid;
  logic [255:0] staged_data;
  logic         held;
  logic         held_load;
  logic         stage_load;
  logic         clock_stage;
  logic [11:0]  consume;
  logic [11:0]  consume_next;
  logic [3:0]   consume_byte_step;
  logic [15:0]  consume_word_step;
  logic [6:0]   fill_word;
  logic         tracking;
  logic         macro_empty;
  logic         slot_free;
  logic         allocate_track;
  logic         fetch_read;
  logic         sram_write;
  logic [255:0] read_data;
  logic         track_load;
  logic [255:0] slot_data;
  logic         load_even;
  logic         load_odd;
  logic         clock_even;
  logic         clock_odd;
  logic [255:0] prefetch_even;
  logic [255:0] prefetch_odd;

  logic [4:0]   window_count;
  logic [11:0]  prefetch_end;
  logic         took;
  logic [11:0]  remaining_held;
  logic [11:0]  remaining_taken;
  logic [11:0]  remaining;
  logic         taken_carry;
  logic [15:0]  word_turned;
  logic [3:0]   taken_byte_step;
  logic [15:0]  taken_word_step;
  logic [127:0] prefetch_held;
  logic [127:0] prefetch_taken;
  logic [127:0] window_shifted;
  logic [15:0]  window_lanes;
  logic [15:0]  taken_lanes;
  logic [127:0] held_mask;
  logic [127:0] taken_mask;
  logic [127:0] held_data;
  logic [127:0] taken_data;

  // ---------------------------------------------------------------------------
  // Stream input and block counts
  // ---------------------------------------------------------------------------

  cuero_stream_input #(
    .LANE_COUNT (16),
    .UNIT_BYTES (1),
    .CAPACITY   (2048)
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (stream_enable),
    .flush         (flush),
    .hold          (1'b0),
    .held          (available),
    .block_entries (block_entries),
    .tdata         (tdata),
    .tkeep         (tkeep),
    .tlast         (tlast),
    .tvalid        (tvalid),
    .tready        (tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .keep_error    (keep_error)
  );

  cuero_block_fifo #(
    .COUNT_BITS (5)
  ) u_blocks (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .write_valid (beat_valid),
    .write_count (beat_count),
    .write_last  (beat_last),
    .head_valid  (block_valid),
    .head_count  (block_count),
    .pop         (block_pop),
    .entries     (block_entries),
    .open_count  (block_open)
  );

  // ---------------------------------------------------------------------------
  // Write side: beat into the 32-byte assembly word
  // ---------------------------------------------------------------------------

  assign write_word   = write_pointer[11:5];
  assign write_offset = write_pointer[4:0];

  assign beat_placed       = rotate_up_32(beat_data, byte_step, word_step);
  // A beat that passes the keep check has the mask 2^count - 1, so the mask
  // itself places the bytes and the keep check only enables the load
  assign beat_lanes        = rotate_lanes_32(beat_keep, byte_step, word_step);

  // Lanes below the offset keep the assembly, so a completed word is whole here
  assign word_data = (beat_placed & byte_mask(upper_lanes)) | (assembly & ~byte_mask(upper_lanes));
  assign completes = beat_valid && ((6'(write_offset) + 6'(beat_count)) >= 6'd32);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      assembly <= (beat_placed & byte_mask(beat_lanes)) | (assembly & ~byte_mask(beat_lanes));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
    end else if (beat_valid) begin
      write_pointer <= write_pointer + 12'(beat_count);
    end
  end

  // The rotation steps and the lane mask of the next word offset are decoded
  // a cycle early, so the write pointer stays off the way to the macro
  assign next_offset = write_offset + beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      upper_lanes <= '1;
      byte_step   <= 4'b0001;
      word_step   <= 8'b0000_0001;
    end else if (beat_valid) begin
      upper_lanes <= ~((32'd1 << next_offset) - 32'd1);
      byte_step   <= 4'd1 << next_offset[1:0];
      word_step   <= 8'd1 << next_offset[4:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Read side: words into the two prefetch slots
  // ---------------------------------------------------------------------------

  // A word read from the macro is held in the staging register until its
  // slot is free, so the read can go one word ahead of the slots. The write
  // side wins the port in at most every other cycle, and the read then takes
  // the next one and still loads the slot in time at any read position.
  // The slot of the word being assembled follows the assembly register, so
  // such a word never goes through the macro.
  assign fill_word      = 7'((consume + 12'(window_count)) >> 5);
  assign held           = fetch_pending || staged_valid;
  assign tracking       = fetch_word == (write_word + 7'd1);
  assign macro_empty    = fetch_word == write_word;
  assign slot_free      = 7'(load_word - fill_word) <= 7'd1;
  assign held_load      = held && slot_free;
  assign stage_load     = fetch_pending && !slot_free;
  assign allocate_track = !tracking && !held && slot_free && macro_empty;
  assign sram_write     = completes && !tracking && !allocate_track;
  assign fetch_read     = !tracking && !macro_empty && !sram_write && (!held || held_load);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_word    <= '0;
      fetch_pending <= 1'b0;
      load_word     <= '0;
      staged_valid  <= 1'b0;
    end else begin
      fetch_word    <= fetch_word + 7'(allocate_track || fetch_read);
      fetch_pending <= fetch_read;
      load_word     <= load_word + 7'(allocate_track || held_load);
      staged_valid  <= held && !slot_free;
    end
  end

  cuero_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (sram_write || fetch_read),
    .write      (sram_write),
    .address    (sram_write ? write_word[5:0] : fetch_word[5:0]),
    .write_data (word_data),
    .read_data  (read_data)
  );

  // Staging register
  cuero_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (clock_stage)
  );

  always_ff @(posedge clock_stage) begin
    staged_data <= read_data;
  end

  // Slot loads
  // A held word and a tracked word never meet, because tracking begins only
  // once every fetched word is in its slot.
  assign track_load = allocate_track || (tracking && beat_valid);
  assign load_even  = (track_load && !write_word[0]) || (held_load && !load_word[0]);
  assign load_odd   = (track_load && write_word[0]) || (held_load && load_word[0]);

  always_comb begin
    if (fetch_pending) begin
      slot_data = read_data;
    end else if (staged_valid) begin
      slot_data = staged_data;
    end else begin
      slot_data = word_data;
    end
  end

  cuero_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (load_even),
    .test_enable (scan_en),
    .gated_clk   (clock_even)
  );

  cuero_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (load_odd),
    .test_enable (scan_en),
    .gated_clk   (clock_odd)
  );

  always_ff @(posedge clock_even) begin
    prefetch_even <= slot_data;
  end

  always_ff @(posedge clock_odd) begin
    prefetch_odd <= slot_data;
  end

  // ---------------------------------------------------------------------------
  // Literal window
  // ---------------------------------------------------------------------------

  // The take is either zero or take_amount, which comes from registers. Both
  // outcomes are prepared, and the late take only selects one.
  assign took             = take != 5'd0;
  assign prefetch_end     = tracking ? write_pointer : {load_word, 5'd0};
  assign remaining_held   = prefetch_end - consume;
  assign remaining_taken  = remaining_held - 12'(take_amount);
  assign remaining        = took ? remaining_taken : remaining_held;
  assign window_count_next = (remaining >= 12'd16) ? 5'd16 : remaining[4:0];

  // Window kept
  assign prefetch_held = align_down_64({prefetch_odd, prefetch_even}, consume_byte_step, consume_word_step);
  assign window_lanes  = 16'((17'd1 << window_count) - 17'd1);
  assign held_mask     = window_mask(window_lanes);
  assign held_data     = (window_data & held_mask) | (prefetch_held & ~held_mask);

  // Window after a take
  // The prefetch is aligned once, at the read position after the take, and
  // not aligned at the read position and then shifted by the take. Its steps
  // are the registered steps turned by the take, so no adder comes first.
  assign taken_carry     = (3'(consume[1:0]) + 3'(take_amount[1:0])) >= 3'd4;
  assign taken_byte_step = 4'(8'({consume_byte_step, consume_byte_step} << take_amount[1:0]) >> 4);
  assign word_turned     = 16'(32'({consume_word_step, consume_word_step} << take_amount[4:2]) >> 16);
  assign taken_word_step = taken_carry ? {word_turned[14:0], word_turned[15]} : word_turned;
  assign prefetch_taken  = align_down_64({prefetch_odd, prefetch_even}, taken_byte_step, taken_word_step);
  assign window_shifted  = window_data >> {take_amount, 3'b000};
  assign taken_lanes     = window_lanes >> take_amount;
  assign taken_mask      = window_mask(taken_lanes);
  assign taken_data      = (window_shifted & taken_mask) | (prefetch_taken & ~taken_mask);

  always_ff @(posedge clk) begin
    window_data <= took ? taken_data : held_data;
  end

  // The alignment steps of the next read position are decoded a cycle early
  assign consume_next = took ? consume + 12'(take_amount) : consume;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      consume           <= '0;
      consume_byte_step <= 4'b0001;
      consume_word_step <= 16'h0001;
      window_count      <= '0;
    end else begin
      consume           <= consume_next;
      consume_byte_step <= 4'd1 << consume_next[1:0];
      consume_word_step <= 16'd1 << consume_next[5:2];
      window_count      <= window_count_next;
    end
  end

  assign available = write_pointer - consume;

endmodule
