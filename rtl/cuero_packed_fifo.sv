// =============================================================================
// cuero_packed_fifo.sv : packed unit FIFO with bypass and window
// =============================================================================

module cuero_packed_fifo #(
  parameter int UNIT_BITS    = 8,
  parameter int WORD_UNITS   = 8,
  parameter int WINDOW_UNITS = 16,
  parameter int TAKE_UNITS   = 7,
  parameter int CAPACITY     = 2048
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   flush,
  input  logic                                   beat_valid,
  input  logic [WORD_UNITS*UNIT_BITS-1:0]        beat_data,
  input  logic [$clog2(WORD_UNITS+1)-1:0]        beat_count,
  output logic                                   sram_enable,
  output logic                                   sram_write,
  output logic [$clog2(CAPACITY/WORD_UNITS)-1:0] sram_address,
  output logic [WORD_UNITS*UNIT_BITS-1:0]        sram_write_data,
  input  logic [WORD_UNITS*UNIT_BITS-1:0]        sram_read_data,
  output logic [WINDOW_UNITS*UNIT_BITS-1:0]      window_data,
  output logic [$clog2(WINDOW_UNITS+1)-1:0]      window_count,
  input  logic [$clog2(TAKE_UNITS+1)-1:0]        take,
  output logic [$clog2(CAPACITY):0]              held,
  output logic                                   read_waiting
);

  localparam int RING_UNITS   = 2 * WORD_UNITS;
  localparam int SPAN_UNITS   = WINDOW_UNITS + TAKE_UNITS;
  localparam int WORD_WIDTH   = WORD_UNITS * UNIT_BITS;
  localparam int RING_WIDTH   = RING_UNITS * UNIT_BITS;
  localparam int SPAN_WIDTH   = SPAN_UNITS * UNIT_BITS;
  localparam int OFFSET_BITS  = $clog2(WORD_UNITS);
  localparam int RING_BITS    = OFFSET_BITS + 1;
  localparam int POINTER_BITS = $clog2(CAPACITY) + 1;
  localparam int WORD_BITS    = POINTER_BITS - OFFSET_BITS;
  localparam int ADDRESS_BITS = $clog2(CAPACITY / WORD_UNITS);
  localparam int COUNT_BITS   = $clog2(WINDOW_UNITS + 1);
  localparam int TAKE_BITS    = $clog2(TAKE_UNITS + 1);
  localparam int BEAT_BITS    = $clog2(WORD_UNITS + 1);

  // ---------------------------------------------------------------------------
  // Unit shifters
  // ---------------------------------------------------------------------------

  function automatic logic [RING_WIDTH-1:0] rotate_up(input logic [RING_WIDTH-1:0] value,
                                                      input logic [RING_BITS-1:0]  amount);
    logic [RING_WIDTH-1:0] result;
    result = value;
    for (int level = 0; level < RING_BITS; level++) begin
      if (amount[level]) begin
        result = (result << (UNIT_BITS << level)) | (result >> (RING_WIDTH - (UNIT_BITS << level)));
      end
    end
    return result;
  endfunction

  function automatic logic [SPAN_WIDTH-1:0] align_down(input logic [RING_WIDTH-1:0] value,
                                                       input logic [RING_BITS-1:0]  amount);
    logic [RING_WIDTH-1:0] result;
    logic [SPAN_WIDTH-1:0] aligned;
    result = value;
    for (int level = 0; level < RING_BITS; level++) begin
      if (amount[level]) begin
        result = (result >> (UNIT_BITS << level)) | (result << (RING_WIDTH - (UNIT_BITS << level)));
      end
    end
    for (int unit = 0; unit < SPAN_UNITS; unit++) begin
      aligned[UNIT_BITS*unit +: UNIT_BITS] = result[UNIT_BITS*(unit % RING_UNITS) +: UNIT_BITS];
    end
    return aligned;
  endfunction

  function automatic logic [RING_WIDTH-1:0] ring_mask(input logic [RING_UNITS-1:0] units);
    logic [RING_WIDTH-1:0] result;
    for (int unit = 0; unit < RING_UNITS; unit++) begin
      result[UNIT_BITS*unit +: UNIT_BITS] = {UNIT_BITS{units[unit]}};
    end
    return result;
  endfunction

  function automatic logic [SPAN_WIDTH-1:0] span_mask(input logic [SPAN_UNITS-1:0] units);
    logic [SPAN_WIDTH-1:0] result;
    for (int unit = 0; unit < SPAN_UNITS; unit++) begin
      result[UNIT_BITS*unit +: UNIT_BITS] = {UNIT_BITS{units[unit]}};
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   write_pointer_next;
  logic [WORD_BITS-1:0]      write_word;
  logic [RING_BITS-1:0]      write_offset;
  logic [WORD_WIDTH-1:0]     assembly;
  logic [RING_WIDTH-1:0]     beat_placed;
  logic [2*RING_UNITS-1:0]   beat_units_double;
  logic [RING_UNITS-1:0]     beat_units;
  logic [RING_WIDTH-1:0]     writer_view;
  logic [WORD_WIDTH-1:0]     completed_word;
  logic                      completes;

  logic [WORD_BITS-1:0]      fetch_word;
  logic                      fetch_pending;
  logic [POINTER_BITS-1:0]   consume;
  logic [WORD_BITS-1:0]      fill_word;
  logic [WORD_BITS-1:0]      slot_distance;
  logic                      slot_free;
  logic                      macro_holds_words;
  logic                      caught_up;
  logic                      capture;
  logic                      fetch_read;
  logic                      fetch_slot;
  logic [WORD_WIDTH-1:0]     prefetch_even;
  logic [WORD_WIDTH-1:0]     prefetch_odd;

  logic [POINTER_BITS-1:0]   prefetch_end;
  logic [POINTER_BITS-1:0]   prefetch_limit;
  logic [POINTER_BITS-1:0]   available_end;
  logic [POINTER_BITS-1:0]   remaining;
  logic [SPAN_UNITS-1:0]     window_units;
  logic [SPAN_UNITS-1:0]     prefetch_units;
  logic [SPAN_WIDTH-1:0]     candidate;
  logic [SPAN_WIDTH-1:0]     candidate_shifted;

  // ---------------------------------------------------------------------------
  // Write side: beat into the two-word writer view
  // ---------------------------------------------------------------------------

  assign write_word   = write_pointer[POINTER_BITS-1:OFFSET_BITS];
  assign write_offset = write_pointer[RING_BITS-1:0];

  assign beat_placed       = rotate_up({{WORD_WIDTH{1'b0}}, beat_data}, write_offset);
  assign beat_units_double = {{RING_UNITS{1'b0}}, (RING_UNITS'(1) << beat_count) - RING_UNITS'(1)} << write_offset;
  assign beat_units        = beat_units_double[RING_UNITS-1:0] | beat_units_double[2*RING_UNITS-1:RING_UNITS];
  assign writer_view       = (beat_placed & ring_mask(beat_units)) | ({assembly, assembly} & ~ring_mask(beat_units));

  assign completes      = beat_valid && ((BEAT_BITS+1)'(write_pointer[OFFSET_BITS-1:0]) + (BEAT_BITS+1)'(beat_count)
                                         >= (BEAT_BITS+1)'(WORD_UNITS));
  assign completed_word = write_word[0] ? writer_view[RING_WIDTH-1:WORD_WIDTH] : writer_view[WORD_WIDTH-1:0];

  assign write_pointer_next = write_pointer + (beat_valid ? POINTER_BITS'(beat_count) : '0);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      assembly <= (write_word[0] ^ completes) ? writer_view[RING_WIDTH-1:WORD_WIDTH] : writer_view[WORD_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro and prefetch
  // ---------------------------------------------------------------------------

  // While nothing waits in the macro, a completed word goes straight to its
  // prefetch slot, and the macro is neither written nor read.
  assign fill_word         = WORD_BITS'((consume + POINTER_BITS'(window_count)) >> OFFSET_BITS);
  assign slot_distance     = fetch_word - fill_word;
  assign slot_free         = $signed(slot_distance) <= $signed(WORD_BITS'(1));
  assign macro_holds_words = fetch_word != write_word;
  assign caught_up         = !macro_holds_words && !fetch_pending;
  assign capture           = completes && caught_up && slot_free;
  assign sram_write        = completes && !capture;
  assign fetch_read        = macro_holds_words && slot_free && !sram_write;
  assign read_waiting      = macro_holds_words && slot_free && sram_write;

  assign sram_enable     = sram_write || fetch_read;
  assign sram_address    = sram_write ? write_word[ADDRESS_BITS-1:0] : fetch_word[ADDRESS_BITS-1:0];
  assign sram_write_data = completed_word;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_word    <= '0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_word    <= fetch_word + WORD_BITS'(capture || fetch_read);
      fetch_pending <= fetch_read;
    end
  end

  assign fetch_slot = !fetch_word[0];

  always_ff @(posedge clk) begin
    if (fetch_pending && !fetch_slot) begin
      prefetch_even <= sram_read_data;
    end else if (capture && !write_word[0]) begin
      prefetch_even <= completed_word;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending && fetch_slot) begin
      prefetch_odd <= sram_read_data;
    end else if (capture && write_word[0]) begin
      prefetch_odd <= completed_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  assign prefetch_end   = {fetch_word - WORD_BITS'(fetch_pending), {OFFSET_BITS{1'b0}}};
  assign prefetch_limit = prefetch_end - consume;
  assign available_end  = caught_up ? write_pointer_next : prefetch_end;
  assign remaining      = available_end - consume;

  // The take settles late, so the count and pointer for every take value
  // are prepared from registers and the take only selects one
  logic [TAKE_UNITS:0][COUNT_BITS-1:0]   count_option;
  logic [TAKE_UNITS:0][POINTER_BITS-1:0] consume_option;
  logic [POINTER_BITS-1:0]               remaining_option;

  always_comb begin
    for (int amount = 0; amount <= TAKE_UNITS; amount++) begin
      remaining_option = remaining - POINTER_BITS'(amount);
      if (remaining_option >= POINTER_BITS'(WINDOW_UNITS)) begin
        count_option[amount] = COUNT_BITS'(WINDOW_UNITS);
      end else begin
        count_option[amount] = remaining_option[COUNT_BITS-1:0];
      end
      consume_option[amount] = consume + POINTER_BITS'(amount);
    end
  end

  // The window may already hold units of the assembly word, so the prefetch
  // limit can lie behind the consume pointer.
  always_comb begin
    for (int unit = 0; unit < SPAN_UNITS; unit++) begin
      window_units[unit]   = unit < int'(window_count);
      prefetch_units[unit] = !prefetch_limit[POINTER_BITS-1] && (POINTER_BITS'(unit) < prefetch_limit);
    end
  end

  assign candidate = ({{(SPAN_WIDTH-WINDOW_UNITS*UNIT_BITS){1'b0}}, window_data} & span_mask(window_units))
                   | (align_down({prefetch_odd, prefetch_even}, consume[RING_BITS-1:0])
                      & span_mask(~window_units & prefetch_units))
                   | (align_down(writer_view, consume[RING_BITS-1:0])
                      & span_mask(~window_units & ~prefetch_units));

  always_comb begin
    candidate_shifted = candidate;
    for (int level = 0; level < TAKE_BITS; level++) begin
      if (take[level]) begin
        candidate_shifted = candidate_shifted >> (UNIT_BITS << level);
      end
    end
  end

  always_ff @(posedge clk) begin
    window_data <= candidate_shifted[WINDOW_UNITS*UNIT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      consume      <= '0;
      window_count <= '0;
    end else begin
      consume      <= consume_option[take];
      window_count <= count_option[take];
    end
  end

  assign held = write_pointer - consume;

endmodule
