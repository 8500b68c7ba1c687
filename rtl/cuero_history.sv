// =============================================================================
// cuero_history.sv : history banks, bank reads and wing selects
// =============================================================================

module cuero_history
  import cuero_datapath_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          job_clear,
  input  logic          advance,
  input  logic          bank_stall,
  output logic          replay_pending,

  // Chunk plan (stage 4)
  input  logic          plan_valid,
  input  chunk_t        plan,

  // Write queue head
  input  logic          queue_valid,
  input  logic [11:0]   queue_tag,
  input  logic [127:0]  queue_data,
  output logic          queue_write,

  // First source line at stage 7
  output logic [11:0]   read_far_line,

  // Wing select registers (stage 8)
  output logic          select_valid,
  output chunk_t        select_chunk,
  output logic [127:0]  west_line,
  output logic [127:0]  east_line
);

  // ---------------------------------------------------------------------------
  // Source lines of the far part
  // ---------------------------------------------------------------------------
  // The two lines are consecutive, so one is even (west) and one odd (east).
  // Lines are counted in pairs here: the odd line of the pair is always in
  // the first line's pair, the even line moves to the next pair when the
  // first line is odd.
  logic [4:0]  far_first;
  logic [15:0] far_start;
  logic [11:0] first_line;
  logic [10:0] even_line;
  logic [10:0] odd_line;

  // Source position of the first far byte
  always_comb begin
    if (plan.far_parts[0]) begin
      far_first = 5'd0;
    end else if (plan.far_parts[1]) begin
      far_first = plan.literal_end;
    end else if (plan.far_parts[2]) begin
      far_first = plan.match_end;
    end else begin
      far_first = plan.next_literal_end;
    end
  end

  assign far_start = plan.far_source + 16'(far_first);
  assign first_line = far_start[15:4];
  assign even_line = first_line[11:1] + 11'(first_line[0]);
  assign odd_line = first_line[11:1];

  // ---------------------------------------------------------------------------
  // Stage registers 5 to 8
  // ---------------------------------------------------------------------------
  logic         request_valid;
  logic         waiting_valid;
  logic         read_valid;
  chunk_t       request_chunk;
  chunk_t       waiting_chunk;
  chunk_t       read_chunk;
  logic [1:0][2:0] request_bank;
  logic [1:0][7:0] request_row;
  logic [1:0][2:0] waiting_bank;
  logic [1:0][7:0] waiting_row;
  logic [1:0][2:0] read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || job_clear) begin
      request_valid <= 1'b0;
      waiting_valid <= 1'b0;
      read_valid <= 1'b0;
      select_valid <= 1'b0;
    end else if (advance) begin
      request_valid <= plan_valid;
      waiting_valid <= request_valid;
      read_valid <= waiting_valid;
      select_valid <= read_valid;
    end
  end

  logic field_clk;

  cuero_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    request_chunk <= plan;
    request_chunk.far_source <= far_start;
    request_bank[0] <= even_line[2:0];
    request_bank[1] <= odd_line[2:0];
    request_row[0] <= even_line[10:3];
    request_row[1] <= odd_line[10:3];
    waiting_chunk <= request_chunk;
    waiting_bank <= request_bank;
    waiting_row <= request_row;
    read_chunk <= waiting_chunk;
    read_bank <= waiting_bank;
    select_chunk <= read_chunk;
  end

  assign read_far_line = read_chunk.far_source[15:4];

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // A read is issued once, at the edge where its chunk leaves stage 5. Its
  // data stays at the macro output until the bank read register takes it, so
  // the bank is neither read nor written in between. The one exception is a
  // full write queue whose head line belongs to a bank with a read waiting:
  // the merge cannot go on and the read cannot be taken, so the line is
  // written and the waiting read is issued again before the pipeline moves.
  logic                request_far;
  logic                waiting_far;
  logic [15:0]         read_request;
  logic [15:0]         read_waiting;
  logic [15:0]         replay_read;
  logic [15:0]         write_if_advance;
  logic [15:0]         write_if_held;
  logic [15:0]         write_issue;
  logic [1:0]          replay;
  logic [15:0][127:0]  bank_data;

  assign request_far = request_valid & request_chunk.far_read & ~request_chunk.is_end;
  assign waiting_far = waiting_valid & waiting_chunk.far_read & ~waiting_chunk.is_end;

  // The write of each outcome of advance is prepared, and advance picks one.
  // Only the head line's bank can be written, so the queue write tests that
  // bank alone rather than gathering all sixteen.
  logic [3:0]  head_bank;
  logic        head_wing;
  logic        head_requested;
  logic        head_waiting;
  logic        head_replayed;

  assign head_bank = queue_tag[3:0];
  assign head_wing = head_bank[0];
  assign head_requested = request_far & (request_bank[head_wing] == head_bank[3:1]);
  assign head_waiting = waiting_far & (waiting_bank[head_wing] == head_bank[3:1]);
  assign head_replayed = replay[head_wing] & (waiting_bank[head_wing] == head_bank[3:1]);
  assign queue_write = queue_valid
                     & ~head_replayed
                     & (advance ? ~head_requested : ~(head_waiting & ~bank_stall));
  assign replay_pending = |replay;

  // Even banks are the west wing, odd banks the east wing
  logic [15:0] overwritten;
  logic [1:0]  replay_start;

  assign overwritten = write_issue & read_waiting & {16{~advance}};
  assign replay_start[0] = |(overwritten & 16'h5555);
  assign replay_start[1] = |(overwritten & 16'hAAAA);

  // Needs no reset: the waiting stage is empty during a reset
  always_ff @(posedge clk) begin
    replay <= replay_start;
  end

  for (genvar bank = 0; bank < 16; bank++) begin : gen_bank
    localparam int WING = bank % 2;
    localparam logic [2:0] INDEX = 3'(bank / 2);

    logic          read_issue;
    logic          enable;
    logic [7:0]    address;
    logic [127:0]  read_data;
    logic          capture_clk;
    logic [127:0]  captured;

    assign read_request[bank] = request_far & (request_bank[WING] == INDEX);
    assign read_waiting[bank] = waiting_far & (waiting_bank[WING] == INDEX);
    assign read_issue = read_request[bank] & advance;
    assign replay_read[bank] = replay[WING] & (waiting_bank[WING] == INDEX);
    assign write_if_advance[bank] = queue_valid
                                  & (queue_tag[3:0] == 4'(bank))
                                  & ~read_request[bank]
                                  & ~replay_read[bank];
    assign write_if_held[bank] = queue_valid
                               & (queue_tag[3:0] == 4'(bank))
                               & ~(read_waiting[bank] & ~bank_stall)
                               & ~replay_read[bank];
    assign write_issue[bank] = advance ? write_if_advance[bank] : write_if_held[bank];
    assign enable = read_issue | replay_read[bank] | write_issue[bank];

    always_comb begin
      if (write_issue[bank]) begin
        address = queue_tag[11:4];
      end else if (replay_read[bank]) begin
        address = waiting_row[WING];
      end else begin
        address = request_row[WING];
      end
    end

    cuero_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write_issue[bank]),
      .address    (address),
      .write_data (queue_data),
      .read_data  (read_data)
    );

    // Bank read register
    cuero_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_waiting[bank] & advance),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= read_data;
    end

    assign bank_data[bank] = captured;
  end

  // ---------------------------------------------------------------------------
  // Wing selects
  // ---------------------------------------------------------------------------
  logic select_clk;

  cuero_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (advance & read_valid & read_chunk.far_read),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    west_line <= bank_data[{read_bank[0], 1'b0}];
    east_line <= bank_data[{read_bank[1], 1'b1}];
  end

endmodule
