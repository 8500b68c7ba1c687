// =============================================================================
// cuero_stream_input.sv : stream input register and keep check
// =============================================================================

module cuero_stream_input #(
  parameter int LANE_COUNT = 16,
  parameter int UNIT_BYTES = 1,
  parameter int CAPACITY   = 2048
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         enable,
  input  logic                                         flush,
  input  logic                                         hold,
  input  logic [$clog2(CAPACITY):0]                    held,
  input  logic [2:0]                                   block_entries,
  input  logic [8*LANE_COUNT-1:0]                      tdata,
  input  logic [LANE_COUNT-1:0]                        tkeep,
  input  logic                                         tlast,
  input  logic                                         tvalid,
  output logic                                         tready,
  output logic                                         beat_valid,
  output logic [8*LANE_COUNT-1:0]                      beat_data,
  output logic [$clog2(LANE_COUNT/UNIT_BYTES+1)-1:0]   beat_count,
  output logic [LANE_COUNT-1:0]                        beat_keep,
  output logic                                         beat_last,
  output logic                                         keep_error
);

  localparam int BEAT_UNITS  = LANE_COUNT / UNIT_BYTES;
  localparam int COUNT_BITS  = $clog2(BEAT_UNITS + 1);
  localparam int HELD_BITS   = $clog2(CAPACITY) + 1;
  localparam int DEMAND_BITS = HELD_BITS + 1;

  logic                    stage_valid;
  logic [8*LANE_COUNT-1:0] stage_data;
  logic [LANE_COUNT-1:0]   stage_keep;
  logic                    stage_last;
  logic                    keep_error_flag;
  logic                    keep_contiguous;
  logic                    keep_aligned;
  logic                    keep_legal;
  logic [COUNT_BITS-1:0]   unit_count;
  logic [DEMAND_BITS-1:0]  demand;
  logic [2:0]              block_demand;
  logic                    room;
  logic                    block_room;
  logic                    ready_next;

  // ---------------------------------------------------------------------------
  // Boundary register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= tvalid && tready;
    end
  end

  always_ff @(posedge clk) begin
    if (tvalid && tready) begin
      stage_data <= tdata;
      stage_keep <= tkeep;
      stage_last <= tlast;
    end
  end

  // ---------------------------------------------------------------------------
  // Keep check
  // ---------------------------------------------------------------------------

  // A legal mask is 2^n - 1, whole units only, and full unless tlast is set
  assign keep_contiguous = (stage_keep & (stage_keep + 1'b1)) == '0;

  always_comb begin
    keep_aligned = 1'b1;
    unit_count   = '0;
    for (int unit = 0; unit < BEAT_UNITS; unit++) begin
      if (stage_keep[unit*UNIT_BYTES +: UNIT_BYTES] != '0 &&
          stage_keep[unit*UNIT_BYTES +: UNIT_BYTES] != '1) begin
        keep_aligned = 1'b0;
      end
      if (stage_keep[unit*UNIT_BYTES]) begin
        unit_count = COUNT_BITS'(unit + 1);
      end
    end
  end

  assign keep_legal = keep_contiguous && keep_aligned && (stage_last || (&stage_keep));

  // A bad beat and every later beat are dropped until the flush
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      keep_error_flag <= 1'b0;
    end else if (stage_valid && !keep_legal) begin
      keep_error_flag <= 1'b1;
    end
  end

  assign beat_valid = stage_valid && keep_legal && !keep_error_flag;
  assign beat_data  = stage_data;
  assign beat_count = unit_count;
  assign beat_keep  = stage_keep;
  assign beat_last  = stage_last;
  assign keep_error = keep_error_flag;

  // ---------------------------------------------------------------------------
  // Ready for the next cycle
  // ---------------------------------------------------------------------------

  // Room is reserved for the staged beat, a beat that may be accepted at this
  // edge and one more, because tready is registered and tvalid is not looked at.
  assign demand = DEMAND_BITS'(held)
                + DEMAND_BITS'(BEAT_UNITS) * (DEMAND_BITS'(1) + DEMAND_BITS'(stage_valid) + DEMAND_BITS'(tready));

  assign block_demand = block_entries + 3'(stage_valid && stage_last) + 3'(tready) + 3'd1;

  assign room       = demand <= DEMAND_BITS'(CAPACITY);
  assign block_room = block_demand <= 3'd4;

  // After a bad beat the stream stops, unless it still holds a completed
  // block that the decoder has not ended. The bad beat then lies in a later
  // block, whose job is known only once the decoder reaches it, and the
  // stream takes and drops beats, so that a source that holds the other
  // streams behind this one can go on.
  assign ready_next = enable && !flush && !hold && room && block_room &&
                      (!keep_error_flag || block_entries != 3'd0) && !(stage_valid && !keep_legal);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= ready_next;
    end
  end

endmodule
