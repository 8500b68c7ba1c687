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
  output logic [4:0]   window_count,
  input  logic [4:0]   take,
  output logic [11:0]  available,
  output logic         block_valid,
  output logic [23:0]  block_count,
  input  logic         block_pop,
  output logic         keep_error
);

  // ---------------------------------------------------------------------------
  // Byte shifters
  // ---------------------------------------------------------------------------

  function automatic logic [255:0] rotate_up_32(input logic [255:0] value, input logic [4:0] amount);
    logic [255:0] result;
    result = value;
    for (int level = 0; level < 5; level++) begin
      if (amount[level]) begin
        result = (result << (8 << level)) | (result >> (256 - (8 << level)));
      end
    end
    return result;
  endfunction

  function automatic logic [255:0] align_down_64(input logic [511:0] value, input logic [5:0] amount);
    logic [511:0] result;
    result = value;
    for (int level = 0; level < 6; level++) begin
      if (amount[level]) begin
        result = (result >> (8 << level)) | (result << (512 - (8 << level)));
      end
    end
    return result[255:0];
  endfunction

  function automatic logic [255:0] byte_mask(input logic [31:0] lanes);
    logic [255:0] result;
    for (int lane = 0; lane < 32; lane++) begin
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
  logic [255:0] assembly;
  logic [255:0] beat_placed;
  logic [31:0]  beat_lanes;
  logic [63:0]  beat_lanes_double;
  logic [31:0]  upper_lanes;
  logic [255:0] word_data;
  logic         completes;

  logic [6:0]   fetch_word;
  logic         fetch_pending;
  logic [11:0]  consume;
  logic [6:0]   fill_word;
  logic         tracking;
  logic         macro_empty;
  logic         slot_free;
  logic         allocate_track;
  logic         fetch_read;
  logic         sram_write;
  logic [255:0] read_data;
  logic         track_load;
  logic         fetch_slot;
  logic         load_even;
  logic         load_odd;
  logic         clock_even;
  logic         clock_odd;
  logic [255:0] prefetch_even;
  logic [255:0] prefetch_odd;

  logic [11:0]  prefetch_end;
  logic [11:0]  remaining;
  logic [255:0] prefetch_aligned;
  logic [255:0] candidate;
  logic [255:0] candidate_shifted;
  logic [31:0]  window_lanes;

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
    .entries     (block_entries)
  );

  // ---------------------------------------------------------------------------
  // Write side: beat into the 32-byte assembly word
  // ---------------------------------------------------------------------------

  assign write_word   = write_pointer[11:5];
  assign write_offset = write_pointer[4:0];

  assign beat_placed       = rotate_up_32({128'd0, beat_data}, write_offset);
  // A beat that passes the keep check has the mask 2^count - 1, so the mask
  // itself places the bytes and the keep check only enables the load
  assign beat_lanes_double = {48'd0, beat_keep} << write_offset;
  assign beat_lanes        = beat_lanes_double[31:0] | beat_lanes_double[63:32];
  assign upper_lanes       = ~((32'd1 << write_offset) - 32'd1);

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

  // ---------------------------------------------------------------------------
  // Read side: words into the two prefetch slots
  // ---------------------------------------------------------------------------

  // The slot of the word being assembled follows the assembly register, so
  // such a word never goes through the macro.
  assign fill_word      = 7'((consume + 12'(window_count)) >> 5);
  assign tracking       = fetch_word == (write_word + 7'd1);
  assign macro_empty    = fetch_word == write_word;
  assign slot_free      = 7'(fetch_word - fill_word) <= 7'd1;
  assign allocate_track = !tracking && slot_free && macro_empty;
  assign sram_write     = completes && !tracking && !allocate_track;
  assign fetch_read     = !tracking && slot_free && !macro_empty && !sram_write;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_word    <= '0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_word    <= fetch_word + 7'(allocate_track || fetch_read);
      fetch_pending <= fetch_read;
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

  assign track_load = allocate_track || (tracking && beat_valid);
  assign fetch_slot = !fetch_word[0];
  assign load_even  = (track_load && !write_word[0]) || (fetch_pending && !fetch_slot);
  assign load_odd   = (track_load && write_word[0]) || (fetch_pending && fetch_slot);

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
    prefetch_even <= (fetch_pending && !fetch_slot) ? read_data : word_data;
  end

  always_ff @(posedge clock_odd) begin
    prefetch_odd <= (fetch_pending && fetch_slot) ? read_data : word_data;
  end

  // ---------------------------------------------------------------------------
  // Literal window
  // ---------------------------------------------------------------------------

  assign prefetch_end     = tracking ? write_pointer : {fetch_word - 7'(fetch_pending), 5'd0};
  assign remaining        = prefetch_end - consume - 12'(take);
  assign prefetch_aligned = align_down_64({prefetch_odd, prefetch_even}, consume[5:0]);
  assign window_lanes     = (32'd1 << window_count) - 32'd1;
  assign candidate        = ({128'd0, window_data} & byte_mask(window_lanes))
                          | (prefetch_aligned & ~byte_mask(window_lanes));

  // Only this shifter lies on the loop from take back to the window
  always_comb begin
    candidate_shifted = candidate;
    for (int level = 0; level < 5; level++) begin
      if (take[level]) begin
        candidate_shifted = candidate_shifted >> (8 << level);
      end
    end
  end

  always_ff @(posedge clk) begin
    window_data <= candidate_shifted[127:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      consume      <= '0;
      window_count <= '0;
    end else begin
      consume      <= consume + 12'(take);
      window_count <= (remaining >= 12'd16) ? 5'd16 : remaining[4:0];
    end
  end

  assign available = write_pointer - consume;

endmodule
