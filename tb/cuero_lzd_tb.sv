// =============================================================================
// cuero_lzd_tb.sv : self-checking top-level testbench of the decoder slice
// =============================================================================

`timescale 1ns/1ps

module cuero_lzd_tb;

  import cuero_lzd_tb_pkg::*;

  localparam int MAX_BEATS      = 1 << 17;
  localparam int MAX_BYTES      = 1 << 18;
  localparam int MAX_BLOCKS     = 1 << 16;
  localparam int LATENCY_LIMIT  = 14;
  localparam real RATE_LIMIT    = 8.0;
  localparam int STATUS_POLLS   = 10;
  localparam int STALL_LIMIT    = 4000;
  localparam int IDLE_BEFORE    = 40;
  localparam int TIMED_CYCLES   = 8;
  localparam int ERROR_CYCLES   = 2000;

  // The design file's bench defines give the revision that its layout ties.
  // The macro has no default, so a design file without it does not build.
  localparam logic [31:0] METAL_REVISION = 32'(`METAL_REVISION_EXPECTED);

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;

  logic [127:0] lit_tdata;
  logic [15:0]  lit_tkeep;
  logic         lit_tlast;
  logic         lit_tvalid;
  logic         lit_tready;

  logic [63:0]  cmd_tdata;
  logic [7:0]   cmd_tkeep;
  logic         cmd_tlast;
  logic         cmd_tvalid;
  logic         cmd_tready;

  logic [63:0]  ofs_tdata;
  logic [7:0]   ofs_tkeep;
  logic         ofs_tlast;
  logic         ofs_tvalid;
  logic         ofs_tready;

  logic [127:0] out_tdata;
  logic [15:0]  out_tkeep;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_tready;

  logic [255:0] fab_in_data;
  logic [23:0]  fab_in_ctrl;
  logic [255:0] fab_out_data;
  logic [23:0]  fab_out_ctrl;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [3:0]   ring_node_id;

  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  cuero_lzd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lit_tdata      (lit_tdata),
    .lit_tkeep      (lit_tkeep),
    .lit_tlast      (lit_tlast),
    .lit_tvalid     (lit_tvalid),
    .lit_tready     (lit_tready),
    .cmd_tdata      (cmd_tdata),
    .cmd_tkeep      (cmd_tkeep),
    .cmd_tlast      (cmd_tlast),
    .cmd_tvalid     (cmd_tvalid),
    .cmd_tready     (cmd_tready),
    .ofs_tdata      (ofs_tdata),
    .ofs_tkeep      (ofs_tkeep),
    .ofs_tlast      (ofs_tlast),
    .ofs_tvalid     (ofs_tvalid),
    .ofs_tready     (ofs_tready),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .fab_in_data    (fab_in_data),
    .fab_in_ctrl    (fab_in_ctrl),
    .fab_out_data   (fab_out_data),
    .fab_out_ctrl   (fab_out_ctrl),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  string test_name    = "";
  string only_case    = "";
  logic  bench_failed = 1'b0;
  longint core_cycle  = 0;

  function automatic void fail(input string reason);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("BENCH FAIL %s (test %s, core cycle %0d, %0.3f ns)", reason, test_name, core_cycle, $realtime);
      $finish;
    end
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The three phases start apart so that no edge of one clock meets an edge
  // of another at the picosecond, which keeps bench processes race free.
  real core_period_ns = 1.176;

  initial begin : core_clock
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.176;
    end
    #(0.211);
    forever begin
      core_clk = ~core_clk;
      #(core_period_ns / 2.0);
    end
  end

  initial begin : fab_clock
    fab_clk = 1'b0;
    #(0.377);
    forever begin
      fab_clk = ~fab_clk;
      #(0.5);
    end
  end

  real ring_rise_ns = 0.0;

  initial begin : ring_clock
    ring_clk = 1'b0;
    #(1.733);
    forever begin
      if (ring_clk == 1'b0) begin
        ring_rise_ns = $realtime;
      end
      ring_clk = ~ring_clk;
      #(5.0);
    end
  end

  // ===========================================================================
  // Test case storage
  // ===========================================================================

  logic [147:0] lit_beat [MAX_BEATS];
  logic [75:0]  cmd_beat [MAX_BEATS];
  logic [75:0]  ofs_beat [MAX_BEATS];
  logic [7:0]   out_byte [MAX_BYTES];
  logic [31:0]  meta     [9];

  string case_name          = "";
  int    case_error         = 0;
  int    case_blocks        = 0;
  int    case_commands      = 0;
  logic  case_far           = 1'b0;
  logic  expect_bank_stalls = 1'b0;
  logic  expect_no_blocks   = 1'b0;
  logic  case_parsed        = 1'b0;
  int    case_beats [3];
  int    next_base  [3];

  int    cmd_block_first [MAX_BLOCKS];
  int    block_out_end   [MAX_BLOCKS];
  logic  block_lone_far  [MAX_BLOCKS];
  int    block_order     [MAX_BLOCKS];
  longint block_cmd_cycle [MAX_BLOCKS];
  logic  cmd_beat_split  [MAX_BEATS];

  // ===========================================================================
  // Bench state shared by the domains
  // ===========================================================================

  // Sources
  int   source_index  [3];
  int   source_count  [3];
  int   source_blocks [3];
  logic source_valid  [3];
  logic source_hold   [3];
  logic source_taken  [3];
  logic source_open   [3];
  int   source_limit  [3];
  logic source_enable  = 1'b0;
  logic source_flush   = 1'b1;
  int   source_order   = ORDER_PARALLEL;
  int   fixed_order    = -1;
  int   gap_percent    = 0;

  // Sink
  int     sink_position     = 0;
  int     sink_total        = 0;
  logic   sink_ended        = 1'b0;
  logic   sink_strict_last  = 1'b0;
  logic   sink_early_last   = 1'b0;
  logic   sink_hold_last    = 1'b0;
  int     sink_ready_percent = 100;
  longint sink_last_waiting = 0;

  // Job window and measurements
  logic   job_window         = 1'b0;
  logic   open_job_on_send   = 1'b0;
  longint job_start_cycle    = 0;
  longint first_accept_cycle = 0;
  longint tlast_cycle        = 0;
  longint last_activity      = 0;
  longint last_accept        = 0;
  longint output_stall_count = 0;
  real    first_accept_ns    = 0.0;
  real    tlast_ns           = 0.0;
  int     latency_block      = 0;
  int     latency_max        = 0;
  int     latency_inside     = 0;
  int     latency_boundary   = 0;
  longint illegal_keep_cycle [3];

  // Interrupt rule
  int     irq_rule     = IRQ_FREE;
  logic   irq_expected = 1'b0;

  // Reset tracking
  logic   core_reset_hit     = 1'b0;
  int     core_release_edges = 0;
  int     core_reset_age     = 0;
  int     core_reset_low     = 0;
  logic   core_in_reset      = 1'b1;
  logic   core_armed         = 1'b0;

  logic   fab_reset_hit      = 1'b0;
  int     fab_release_edges  = 0;
  int     fab_reset_low      = 0;
  logic   fab_in_reset       = 1'b1;
  logic   fab_armed          = 1'b0;

  logic   ring_reset_hit     = 1'b0;
  int     ring_release_edges = 0;
  int     ring_reset_low     = 0;
  logic   ring_in_reset      = 1'b1;
  logic   ring_armed         = 1'b0;
  logic   ring_probe         = 1'b0;

  // With test_mode high the port resets act directly, so a reset ends as the
  // port is released instead of at the second edge after it
  function automatic int release_edges_needed();
    return (test_mode === 1'b1) ? 0 : 2;
  endfunction

  always @(negedge core_rst_n) core_reset_hit = 1'b1;
  always @(negedge fab_rst_n)  fab_reset_hit  = 1'b1;
  always @(negedge ring_rst_n) ring_reset_hit = 1'b1;

  // ===========================================================================
  // Case loading
  // ===========================================================================

  function automatic logic file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic int keep_count(input logic [15:0] keep);
    return $countones(keep);
  endfunction

  function automatic logic beat_last(input int stream, input int index);
    case (stream)
      LIT:     return lit_beat[index][144];
      CMD:     return cmd_beat[index][72];
      default: return ofs_beat[index][72];
    endcase
  endfunction

  // Keep rule of the interface
  function automatic logic beat_keep_illegal(input int stream, input int index);
    logic [15:0] keep;
    logic [15:0] full;
    case (stream)
      LIT:     keep = lit_beat[index][143:128];
      CMD:     keep = {8'b0, cmd_beat[index][71:64]};
      default: keep = {8'b0, ofs_beat[index][71:64]};
    endcase
    full = (stream == LIT) ? 16'hFFFF : 16'h00FF;
    if ((keep & (keep + 16'd1)) != 16'd0) begin
      return 1'b1;
    end
    if (!beat_last(stream, index) && keep != full) begin
      return 1'b1;
    end
    return (stream == OFS) && (keep_count(keep) % 2 != 0);
  endfunction

  // Block tables for the counters and the latency figure
  task automatic parse_case();
    byte unsigned block_bytes [$];
    int    offsets [$];
    int    offset_next;
    int    last_offset;
    int    position;
    int    block;
    int    beat;
    int    lane;
    int    cursor;
    int    run;
    int    match;
    int    value;
    int    shift;
    int    commands;
    int    command_start;
    int    beat_ends [$];
    int    next_end;
    logic  lone;
    logic  delta;
    logic [7:0] command;

    // Offsets in stream order
    for (beat = 0; beat < source_count[OFS]; beat++) begin
      for (lane = 0; lane < keep_count({8'b0, ofs_beat[beat][71:64]}) / 2; lane++) begin
        offsets.push_back(int'(ofs_beat[beat][16 * lane +: 16]));
      end
    end

    offset_next   = 0;
    last_offset   = 1;
    position      = 0;
    block         = 0;
    case_commands = 0;
    case_far      = 1'b0;
    cmd_block_first[0] = 0;
    block_bytes.delete();
    beat_ends.delete();

    for (beat = 0; beat < source_count[CMD]; beat++) begin
      for (lane = 0; lane < keep_count({8'b0, cmd_beat[beat][71:64]}); lane++) begin
        block_bytes.push_back(cmd_beat[beat][8 * lane +: 8]);
      end
      beat_ends.push_back(block_bytes.size());
      cmd_beat_split[beat] = 1'b0;
      if (cmd_beat[beat][72]) begin
        commands = 0;
        lone     = 1'b0;
        delta    = block_bytes[0][0];
        cursor   = 1;
        next_end = 0;
        while (cursor < block_bytes.size()) begin
          command_start = cursor;
          command = block_bytes[cursor];
          cursor++;
          run   = int'(command[6:4]);
          match = int'(command[3:0]);
          if (run == 7) begin
            value = 0;
            shift = 0;
            do begin
              value = value | (int'(block_bytes[cursor][6:0]) << shift);
              shift = shift + 7;
              cursor++;
            end while (block_bytes[cursor - 1][7] && cursor < block_bytes.size());
            run = 7 + value;
          end
          if (match == 15) begin
            value = 0;
            shift = 0;
            do begin
              value = value | (int'(block_bytes[cursor][6:0]) << shift);
              shift = shift + 7;
              cursor++;
            end while (block_bytes[cursor - 1][7] && cursor < block_bytes.size());
            match = 17 + value;
          end else if (match != 0) begin
            match = match + 2;
          end
          if (delta && run > 0 && last_offset > 64) begin
            case_far = 1'b1;
          end
          if (command[7] && offset_next < offsets.size()) begin
            last_offset = offsets[offset_next];
            offset_next++;
          end
          if (match > 0 && last_offset > 64) begin
            case_far = 1'b1;
          end

          // Command beats that end inside this command
          while (next_end < beat_ends.size() && beat_ends[next_end] <= command_start) begin
            next_end++;
          end
          while (next_end < beat_ends.size() && beat_ends[next_end] < cursor) begin
            cmd_beat_split[cmd_block_first[block] + next_end] = 1'b1;
            next_end++;
          end

          commands++;
          lone     = (run == 0) && (match > 0) && (match <= 16) && (last_offset > 64);
          position = position + run + match;
        end
        block_out_end[block]  = position;
        block_lone_far[block] = lone && (commands == 1);
        block_order[block]    = (fixed_order >= 0) ? fixed_order : $urandom_range(5);
        case_commands         = case_commands + commands;
        block++;
        if (block >= MAX_BLOCKS) begin
          fail("case has more blocks than the bench holds");
          return;
        end
        cmd_block_first[block] = beat + 1;
        block_bytes.delete();
        beat_ends.delete();
      end
    end
    case_blocks = block;
    case_parsed = (case_error == 0);

    if (case_parsed && position != int'(meta[3])) begin
      fail($sformatf("case %s: the bench counts %0d output bytes, meta.hex says %0d", case_name, position, meta[3]));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (meta[i]) begin
      meta[i] = 32'd0;
    end
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "lit.hex"}) || !file_exists({folder, "cmd.hex"})
        || !file_exists({folder, "ofs.hex"}) || !file_exists({folder, "out.hex"})) begin
      fail($sformatf("test case %s is missing or incomplete", name));
      return;
    end
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] > MAX_BEATS || meta[1] > MAX_BEATS || meta[2] > MAX_BEATS || meta[3] > MAX_BYTES) begin
      fail($sformatf("test case %s is larger than the bench holds", name));
      return;
    end
    $readmemh({folder, "lit.hex"}, lit_beat, 0, int'(meta[0]) - 1);
    $readmemh({folder, "cmd.hex"}, cmd_beat, 0, int'(meta[1]) - 1);
    $readmemh({folder, "ofs.hex"}, ofs_beat, 0, int'(meta[2]) - 1);
    $readmemh({folder, "out.hex"}, out_byte, 0, (meta[3] == 0) ? 0 : int'(meta[3]) - 1);

    case_name           = name;
    case_error          = int'(meta[4]);
    source_count[LIT]   = int'(meta[0]);
    source_count[CMD]   = int'(meta[1]);
    source_count[OFS]   = int'(meta[2]);
    case_beats          = source_count;
    parse_case();
  endtask

  // Loads a second case's beats behind the current one's, so that the
  // sources present them as soon as the current case's last beats are taken
  task automatic append_case(input string name);
    string       folder;
    logic [31:0] next_meta [9];
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "lit.hex"}) || !file_exists({folder, "cmd.hex"})
        || !file_exists({folder, "ofs.hex"})) begin
      fail($sformatf("test case %s is missing or incomplete", name));
      return;
    end
    $readmemh({folder, "meta.hex"}, next_meta);
    for (int stream = 0; stream < 3; stream++) begin
      if (source_count[stream] + int'(next_meta[stream]) > MAX_BEATS) begin
        fail($sformatf("test cases %s and %s together are larger than the bench holds", case_name, name));
        return;
      end
      next_base[stream] = source_count[stream];
    end
    $readmemh({folder, "lit.hex"}, lit_beat, next_base[LIT], next_base[LIT] + int'(next_meta[0]) - 1);
    $readmemh({folder, "cmd.hex"}, cmd_beat, next_base[CMD], next_base[CMD] + int'(next_meta[1]) - 1);
    $readmemh({folder, "ofs.hex"}, ofs_beat, next_base[OFS], next_base[OFS] + int'(next_meta[2]) - 1);
    for (int stream = 0; stream < 3; stream++) begin
      source_count[stream] = source_count[stream] + int'(next_meta[stream]);
    end
  endtask

  // ===========================================================================
  // Core domain monitor
  // ===========================================================================

  logic [127:0] held_data       = '0;
  logic [15:0]  held_keep       = '0;
  logic         held_last       = 1'b0;
  logic         out_waiting     = 1'b0;
  logic         out_since_reset = 1'b0;

  function automatic void check_output_beat();
    int          count;
    int          first_lane;
    logic [31:0] mask;
    int          latency;

    count      = keep_count(out_tkeep);
    first_lane = sink_position % 16;

    if (count == 0) begin
      if (out_tlast !== 1'b1) begin
        fail($sformatf("output beat with out_tkeep zero and no out_tlast at position %0d", sink_position));
        return;
      end
      if (!sink_early_last && sink_position != sink_total) begin
        fail($sformatf("zero-keep out_tlast at position %0d with %0d bytes still due (case %s)", sink_position,
                       sink_total - sink_position, case_name));
        return;
      end
    end else begin
      mask = ((32'd1 << count) - 32'd1) << first_lane;
      if (mask != {16'b0, out_tkeep}) begin
        fail($sformatf("out_tkeep %h at position %0d (lane %0d expected first)", out_tkeep, sink_position, first_lane));
        return;
      end
      if (sink_position + count > sink_total) begin
        fail($sformatf("output beat of %0d bytes at position %0d runs past the expected %0d bytes", count,
                       sink_position, sink_total));
        return;
      end
      for (int lane = first_lane; lane < first_lane + count; lane++) begin
        if (out_tdata[8 * lane +: 8] !== out_byte[sink_position + lane - first_lane]) begin
          fail($sformatf("output byte %0d is %h, expected %h (case %s)", sink_position + lane - first_lane,
                         out_tdata[8 * lane +: 8], out_byte[sink_position + lane - first_lane], case_name));
          return;
        end
      end
      if (out_tlast === 1'b1 && !sink_early_last && sink_position + count != sink_total) begin
        fail($sformatf("out_tlast on a beat ending at position %0d, expected %0d", sink_position + count, sink_total));
        return;
      end
      if (out_tlast !== 1'b1 && sink_strict_last && sink_position + count == sink_total) begin
        fail($sformatf("the beat holding the final byte %0d came without out_tlast", sink_total - 1));
        return;
      end

      // Lone far matches that end in this beat
      while (case_parsed && latency_block < case_blocks && block_out_end[latency_block] <= sink_position + count) begin
        if (block_lone_far[latency_block] && block_out_end[latency_block] > sink_position) begin
          latency = int'(core_cycle - block_cmd_cycle[latency_block]) + 1;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (block_out_end[latency_block] % 16 == 0) begin
            latency_boundary++;
          end else begin
            latency_inside++;
          end
          if (source_order == ORDER_LONE) begin
            $display("lone far match of block %0d ends at byte %0d: %0d cycles", latency_block,
                     block_out_end[latency_block], latency);
          end
        end
        latency_block++;
      end
      sink_position = sink_position + count;
    end

    if (out_tlast === 1'b1) begin
      sink_ended  = 1'b1;
      job_window  = 1'b0;
      tlast_cycle = core_cycle;
      tlast_ns    = $realtime;
      irq_rule    = IRQ_AFTER;
    end
  endfunction

  always @(posedge core_clk) begin : core_monitor
    logic [2:0] ready;
    logic       accepted;

    core_cycle = core_cycle + 1;

    // Reset tracking
    core_in_reset = core_reset_hit || !core_rst_n || core_release_edges < release_edges_needed();
    if (!core_rst_n || core_reset_hit) begin
      core_release_edges = 0;
    end else if (core_release_edges < 2) begin
      core_release_edges++;
    end
    core_reset_hit = 1'b0;
    core_reset_age = core_in_reset ? core_reset_age + 1 : 0;
    core_reset_low = !core_rst_n ? core_reset_low + 1 : 0;
    if (core_reset_low >= 3) begin
      core_armed = 1'b1;
    end

    ready = {ofs_tready, cmd_tready, lit_tready};

    // Reset and unknown values
    if (core_armed) begin
      if (core_in_reset) begin
        if (ready !== 3'b000) begin
          fail($sformatf("tready %b during core reset", ready));
        end
        if (out_tvalid !== 1'b0) begin
          fail("out_tvalid high during core reset");
        end
        if (core_reset_age >= 2 && irq !== 1'b0) begin
          fail("irq high during core reset");
        end
      end else if ($isunknown({ready, out_tvalid, out_tlast, irq})) begin
        fail("unknown value on a core control output after reset");
      end
    end

    // Stream handshakes
    accepted = 1'b0;
    for (int stream = 0; stream < 3; stream++) begin
      source_taken[stream] = source_valid[stream] && (ready[stream] === 1'b1);
      if (source_taken[stream]) begin
        accepted = 1'b1;
        if (core_in_reset) begin
          fail($sformatf("%s beat accepted during core reset", stream_name(stream)));
        end
        if (!job_window) begin
          fail($sformatf("%s beat %0d of case %s accepted outside a job", stream_name(stream), source_index[stream],
                         case_name));
        end
        if (first_accept_cycle == 0) begin
          first_accept_cycle = core_cycle;
          first_accept_ns    = $realtime;
          if (irq_rule == IRQ_FREE) begin
            irq_rule = IRQ_LOW;
          end
        end
        if (stream == CMD && source_blocks[CMD] < MAX_BLOCKS
            && source_index[CMD] == cmd_block_first[source_blocks[CMD]]) begin
          block_cmd_cycle[source_blocks[CMD]] = core_cycle;
        end
        if (beat_keep_illegal(stream, source_index[stream])) begin
          illegal_keep_cycle[stream] = core_cycle;
        end
        if (beat_last(stream, source_index[stream])) begin
          source_blocks[stream]++;
          source_open[stream] = 1'b0;
        end else begin
          source_open[stream] = 1'b1;
        end
        source_index[stream]++;
      end
    end

    // Output handshake
    if (out_tvalid === 1'b1 && out_tready) begin
      if (core_in_reset) begin
        fail("output beat during core reset");
      end else if (!job_window || sink_ended) begin
        fail($sformatf("output beat outside a job (case %s, position %0d)", case_name, sink_position));
      end else begin
        check_output_beat();
      end
    end

    // A core reset clears out_tkeep and out_tlast until the first beat
    if (core_in_reset) begin
      out_since_reset = 1'b0;
    end else if (out_tvalid === 1'b1) begin
      out_since_reset = 1'b1;
    end
    if (core_armed && (core_in_reset ? core_reset_age >= 2 : !out_since_reset)
        && {out_tkeep, out_tlast} !== 17'b0) begin
      fail($sformatf("out_tkeep %h and out_tlast %b after a core reset, before the first beat", out_tkeep, out_tlast));
    end

    // Output beat held until its handshake
    if (out_waiting && !core_in_reset) begin
      if (out_tvalid !== 1'b1) begin
        fail("out_tvalid fell before its handshake");
      end else if (out_tdata !== held_data || out_tkeep !== held_keep || out_tlast !== held_last) begin
        fail("output beat changed before its handshake");
      end
    end
    out_waiting = (out_tvalid === 1'b1) && !out_tready && !core_in_reset;
    held_data   = out_tdata;
    held_keep   = out_tkeep;
    held_last   = out_tlast;
    if (out_waiting) begin
      output_stall_count++;
      if (out_tlast === 1'b1) begin
        sink_last_waiting++;
      end
    end
    if (accepted || out_tvalid === 1'b1) begin
      last_activity = core_cycle;
    end
    if (accepted) begin
      last_accept = core_cycle;
    end

    // Interrupt
    if (core_armed && !core_in_reset) begin
      if (irq_rule == IRQ_LOW && irq !== 1'b0) begin
        fail("irq high while no job has ended");
      end
      if (irq_rule == IRQ_AFTER && core_cycle > tlast_cycle + 3 && irq !== irq_expected) begin
        fail($sformatf("irq is %b after the job end, expected %b", irq, irq_expected));
      end
    end
    if (core_in_reset && core_reset_age >= 2) begin
      irq_rule = IRQ_LOW;
    end
  end

  // ===========================================================================
  // Core domain drivers
  // ===========================================================================

  function automatic int order_position(input int order, input int stream);
    int table_position [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    return table_position[order][stream];
  endfunction

  function automatic logic source_may_send(input int stream);
    int block;
    block = source_blocks[stream];
    if (source_order == ORDER_ENDS_LATE && beat_last(stream, source_index[stream])
        && (stream == LIT || (stream == OFS && ofs_beat[source_index[OFS]][71:64] == 8'h00))) begin
      return (source_blocks[CMD] > block + 1 || source_index[CMD] == source_count[CMD])
             && (stream == LIT || source_blocks[LIT] > block)
             && core_cycle - last_activity >= IDLE_BEFORE;
    end
    if (source_open[stream]) begin
      return 1'b1;
    end
    case (source_order)
      ORDER_SERIAL: begin
        for (int other = 0; other < 3; other++) begin
          if (source_blocks[other] < block) begin
            return 1'b0;
          end
          if (order_position(block_order[block], other) < order_position(block_order[block], stream)
              && source_blocks[other] < block + 1) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
      ORDER_LONE: begin
        if (stream == CMD) begin
          return source_blocks[LIT] > block && source_blocks[OFS] > block
                 && core_cycle - last_activity >= IDLE_BEFORE;
        end
        return source_blocks[CMD] >= block;
      end
      ORDER_STREAMS: begin
        for (int other = 0; other < 3; other++) begin
          if (order_position(block_order[0], other) < order_position(block_order[0], stream)
              && source_index[other] < source_count[other]) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge core_clk) begin : core_driver
    for (int stream = 0; stream < 3; stream++) begin
      if (source_flush) begin
        source_valid[stream] = 1'b0;
      end else if (source_valid[stream] && !source_taken[stream]) begin
        source_valid[stream] = 1'b1;
      end else if (source_enable && !source_hold[stream] && source_index[stream] < source_count[stream]
                   && source_index[stream] < source_limit[stream] && source_may_send(stream)
                   && $urandom_range(99) >= gap_percent) begin
        source_valid[stream] = 1'b1;
      end else begin
        source_valid[stream] = 1'b0;
      end
      source_taken[stream] = 1'b0;
    end

    // Idle beats carry random data, so a beat taken without tvalid shows
    lit_tvalid = source_valid[LIT];
    if (source_valid[LIT]) begin
      {lit_tlast, lit_tkeep, lit_tdata} = {lit_beat[source_index[LIT]][144], lit_beat[source_index[LIT]][143:0]};
    end else begin
      {lit_tlast, lit_tkeep, lit_tdata} = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    cmd_tvalid = source_valid[CMD];
    if (source_valid[CMD]) begin
      {cmd_tlast, cmd_tkeep, cmd_tdata} = {cmd_beat[source_index[CMD]][72], cmd_beat[source_index[CMD]][71:0]};
    end else begin
      {cmd_tlast, cmd_tkeep, cmd_tdata} = {$urandom, $urandom, $urandom};
    end
    ofs_tvalid = source_valid[OFS];
    if (source_valid[OFS]) begin
      {ofs_tlast, ofs_tkeep, ofs_tdata} = {ofs_beat[source_index[OFS]][72], ofs_beat[source_index[OFS]][71:0]};
    end else begin
      {ofs_tlast, ofs_tkeep, ofs_tdata} = {$urandom, $urandom, $urandom};
    end

    if (sink_hold_last && out_tvalid === 1'b1 && out_tlast === 1'b1) begin
      out_tready = 1'b0;
    end else begin
      out_tready = $urandom_range(99) < sink_ready_percent;
    end
  end

  // ===========================================================================
  // Fabric stage driver and checker
  // ===========================================================================

  logic [279:0] fab_previous_in       = '0;
  logic         fab_previous_in_reset = 1'b1;

  always @(negedge fab_clk) begin : fab_driver
    {fab_in_ctrl, fab_in_data} = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                  $urandom};
  end

  always @(posedge fab_clk) begin : fab_monitor
    fab_in_reset = fab_reset_hit || !fab_rst_n || fab_release_edges < release_edges_needed();
    if (!fab_rst_n || fab_reset_hit) begin
      fab_release_edges = 0;
    end else if (fab_release_edges < 2) begin
      fab_release_edges++;
    end
    fab_reset_hit = 1'b0;
    fab_reset_low = !fab_rst_n ? fab_reset_low + 1 : 0;

    if (fab_armed) begin
      if (fab_previous_in_reset && {fab_out_ctrl, fab_out_data} !== 280'b0) begin
        fail("fabric output not zero after a fabric reset edge");
      end else if (!fab_previous_in_reset && {fab_out_ctrl, fab_out_data} !== fab_previous_in) begin
        fail("fabric output differs from the fabric input one fab_clk cycle earlier");
      end
    end
    if (fab_reset_low >= 3) begin
      fab_armed = 1'b1;
    end
    fab_previous_in       = {fab_in_ctrl, fab_in_data};
    fab_previous_in_reset = fab_in_reset;
  end

  // ===========================================================================
  // Register ring monitor
  // ===========================================================================

  logic        ring_previous_valid    = 1'b0;
  logic [47:0] ring_previous_data     = '0;
  logic        ring_previous_in_reset = 1'b1;
  int          ring_assert_edges      = 0;

  // The outputs are registers on ring_clk, so after reset no change comes
  // between two rising edges, also when the ring reset asserts
  always @(ring_out_valid or ring_out_data) begin : ring_output_timing
    if (ring_armed && $realtime != ring_rise_ns) begin
      fail($sformatf("ring_out_valid %b and ring_out_data %h changed at %0.3f ns, %0.3f ns after a ring_clk rise",
                     ring_out_valid, ring_out_data, $realtime, $realtime - ring_rise_ns));
    end
  end

  // Each edge checks the frame that the node drove since the edge before.
  // A frame launched before the ring reset asserts stays whole until the
  // next edge, and the one launched at that edge is not checked.
  always @(posedge ring_clk) begin : ring_monitor
    logic expected_valid;

    ring_in_reset = ring_reset_hit || !ring_rst_n || ring_release_edges < release_edges_needed();
    if (!ring_rst_n || ring_reset_hit) begin
      ring_release_edges = 0;
    end else if (ring_release_edges < 2) begin
      ring_release_edges++;
    end
    if (ring_reset_hit) begin
      ring_assert_edges = 1;
    end else if (ring_assert_edges == 1 || ring_assert_edges == 2) begin
      ring_assert_edges++;
    end
    ring_reset_hit = 1'b0;
    ring_reset_low = !ring_rst_n ? ring_reset_low + 1 : 0;

    if (ring_armed && ring_assert_edges != 2) begin
      expected_valid = !ring_previous_in_reset && ring_previous_valid;
      if (ring_out_valid !== expected_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b%s", ring_out_valid, expected_valid,
                       (ring_assert_edges == 1) ? " at the first ring_clk edge after the ring reset asserted"
                       : ring_in_reset ? " during ring reset" : ""));
      end else if (expected_valid) begin
        if (ring_previous_data[47:44] == ring_node_id && !ring_previous_data[43]) begin
          if (ring_out_data[47:32] !== {ring_node_id, 1'b1, ring_previous_data[42:32]}) begin
            fail($sformatf("response header %h to request %h", ring_out_data[47:32], ring_previous_data));
          end
        end else if (ring_out_data !== ring_previous_data) begin
          fail($sformatf("frame %h forwarded as %h", ring_previous_data, ring_out_data));
        end
      end
    end
    if (ring_in_reset && ring_in_valid && !ring_probe) begin
      fail("the bench sent a ring frame during ring reset");
    end
    if (ring_reset_low >= 3) begin
      ring_armed = 1'b1;
    end
    ring_previous_valid    = ring_in_valid;
    ring_previous_data     = ring_in_data;
    ring_previous_in_reset = ring_in_reset;
  end

  // ===========================================================================
  // Register ring master
  // ===========================================================================

  function automatic logic [47:0] random_frame();
    return {$urandom, $urandom};
  endfunction

  // One process drives the ring, so that each call site stays small
  logic [47:0] ring_send_frame   = '0;
  logic [47:0] ring_answer_frame = '0;
  int          ring_requests     = 0;
  int          ring_answers      = 0;

  // Drives a frame at the falling edge and takes what the node sends one
  // ring_clk cycle later. Requests in a row go out back to back.
  initial begin : ring_master
    forever begin
      wait (ring_requests != ring_answers);
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = ring_send_frame;
      if (open_job_on_send) begin
        open_job_on_send = 1'b0;
        job_window       = 1'b1;
        job_start_cycle  = core_cycle;
      end
      @(posedge ring_clk);
      #(1.0);
      ring_in_valid = 1'b0;
      ring_in_data  = random_frame();
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("no frame on ring_out one cycle after %h", ring_send_frame));
      end
      ring_answer_frame = ring_out_data;
      ring_answers++;
    end
  end

  task automatic ring_transfer(input logic [47:0] frame, output logic [47:0] response);
    ring_send_frame = frame;
    ring_requests++;
    wait (ring_answers == ring_requests);
    response = ring_answer_frame;
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [31:0] data);
    logic [47:0] response;
    ring_transfer(ring_request(ring_node_id, 1'b0, address, $urandom), response);
    data = response[31:0];
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] data, output logic [31:0] readback);
    logic [47:0] response;
    ring_transfer(ring_request(ring_node_id, 1'b1, address, data), response);
    readback = response[31:0];
  endtask

  task automatic check_read(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic check_write(input logic [9:0] address, input logic [31:0] data, input logic [31:0] expected,
                              input string what);
    logic [31:0] readback;
    ring_write(address, data, readback);
    if (readback !== expected) begin
      fail($sformatf("%s: write of %h to register %h answers %h, expected %h", what, data, address, readback,
                     expected));
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // ===========================================================================
  // Job control
  // ===========================================================================

  logic [31:0] job_config        = CONFIG_DEFAULT;
  logic [31:0] job_out_limit     = 32'd0;
  logic [1:0]  expected_state    = STATE_IDLE;
  logic        expected_rejected = 1'b0;
  logic        status_reset_seen = 1'b0;
  logic        start_in_error    = 1'b0;
  logic        exact_limit       = 1'b0;
  logic        keep_sources      = 1'b0;
  int          limit_bit         = 18;

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
    if (status[31:9] !== 23'b0) begin
      fail($sformatf("STATUS %h has reserved bits set", status));
    end
  endtask

  // Polls STATUS until it shows the state; the mirror needs at most eight
  // ring cycles, so the poll limit leaves two for the frames themselves.
  task automatic wait_state(input logic [1:0] state, input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[1:0] != state && polls < STATUS_POLLS && !bench_failed);
    if (status[1:0] != state) begin
      fail($sformatf("%s: STATUS shows %s after %0d ring cycles, expected %s", what, state_name(status[1:0]), polls,
                     state_name(state)));
    end
  endtask

  task automatic clear_sink();
    sink_position      = 0;
    sink_ended         = 1'b0;
    sink_last_waiting  = 0;
    first_accept_cycle = 0;
    tlast_cycle        = 0;
    output_stall_count = 0;
    latency_block      = 0;
  endtask

  task automatic clear_sources();
    for (int stream = 0; stream < 3; stream++) begin
      source_index[stream]  = 0;
      source_blocks[stream] = 0;
      source_open[stream]   = 1'b0;
    end
  endtask

  // Presents the case's first beats before START, which no port may take
  task automatic prepare_job(input string name);
    source_enable = 1'b0;
    source_flush  = 1'b1;
    ring_idle(1);
    load_case(name);
    clear_sink();
    clear_sources();
    sink_total    = int'(meta[3]);

    // OUT_LIMIT none, exactly the output size, or one high bit over a
    // remainder below the output size, so a lost limit bit ends the job
    // early. Each job takes the next high bit, and every fifteenth none.
    limit_bit = (limit_bit >= 32) ? 18 : limit_bit + 1;
    if (meta[6] != 0) begin
      job_out_limit = meta[6];
    end else if (exact_limit && meta[3] != 0) begin
      job_out_limit = meta[3];
    end else if (limit_bit == 32) begin
      job_out_limit = 32'd0;
    end else begin
      job_out_limit = (32'd1 << limit_bit) | ((meta[3] > 1) ? 32'($urandom_range(int'(meta[3]) - 1)) : 32'd0);
    end
    source_flush  = 1'b0;
    source_enable = 1'b1;
  endtask

  task automatic program_job();
    check_write(REG_OUT_LIMIT, job_out_limit, job_out_limit, "OUT_LIMIT");
    check_write(REG_CONFIG, job_config, job_config & CONFIG_MASK, "CONFIG");
  endtask

  task automatic send_start();
    logic [31:0] status;
    irq_rule         = IRQ_FREE;
    open_job_on_send = 1'b1;
    check_write(REG_CONTROL, CONTROL_START, 32'd0, "START");
    read_status(status);
    if (!status[STATUS_PENDING]) begin
      fail("STATUS.COMMAND_PENDING low in the ring cycle after START");
    end
    expected_rejected = 1'b0;
  endtask

  task automatic start_job(input string name);
    prepare_job(name);
    program_job();
    ring_idle(2);
    send_start();
  endtask

  // Polls STATUS while the job runs, until the sink has the given position
  // or the out_tlast beat has waited the given number of cycles
  task automatic wait_progress(input int position, input longint last_waiting = 0);
    logic [31:0] status;
    logic        seen_busy;
    int          polls;
    seen_busy = 1'b0;
    polls     = 0;
    while (!sink_ended && sink_position < position && !bench_failed
           && (last_waiting == 0 || sink_last_waiting < last_waiting)) begin
      read_status(status);
      polls++;
      if (status[1:0] == STATE_BUSY) begin
        seen_busy = 1'b1;
        if (status[STATUS_IRQ]) begin
          fail("STATUS.irq set while the job is BUSY");
        end
        if (status[STATUS_REJECTED] !== expected_rejected) begin
          fail($sformatf("STATUS.REJECTED %b while BUSY, expected %b", status[STATUS_REJECTED], expected_rejected));
        end
      end else if (!sink_ended && !(status_reset_seen && status[1:0] == STATE_IDLE)) begin
        if (seen_busy) begin
          fail($sformatf("STATUS left BUSY for %s before the out_tlast handshake", state_name(status[1:0])));
        end else if (status[1:0] != expected_state) begin
          fail($sformatf("STATUS shows %s after START, expected %s or BUSY", state_name(status[1:0]),
                         state_name(expected_state)));
        end
      end
      if (polls > 12 && status[STATUS_PENDING]) begin
        fail("STATUS.COMMAND_PENDING still set 12 ring cycles after START");
      end
      if (core_cycle - last_activity > STALL_LIMIT) begin
        fail($sformatf("no activity for %0d core cycles (case %s, byte %0d of %0d, beats %0d %0d %0d taken)",
                       STALL_LIMIT, case_name, sink_position, sink_total, source_index[LIT], source_index[CMD],
                       source_index[OFS]));
      end
    end
  endtask

  task automatic check_counters(input logic complete);
    logic [31:0] value;
    logic [31:0] busy_cycles;
    longint      lower;
    longint      upper;

    check_read(REG_OUT_BYTES, sink_position, "OUT_BYTES");
    check_read(REG_OUTPUT_STALLS, 32'(output_stall_count), "OUTPUT_STALLS");

    ring_read(REG_BUSY_CYCLES, busy_cycles);
    lower = (first_accept_cycle == 0) ? 0 : tlast_cycle - first_accept_cycle;
    upper = tlast_cycle - job_start_cycle + 2;
    if (longint'(busy_cycles) < lower || longint'(busy_cycles) > upper) begin
      fail($sformatf("BUSY_CYCLES %0d outside %0d..%0d", busy_cycles, lower, upper));
    end
    ring_read(REG_BANK_STALLS, value);
    if (value > busy_cycles) begin
      fail($sformatf("BANK_STALLS %0d above BUSY_CYCLES %0d", value, busy_cycles));
    end else if (!case_far && value != 0) begin
      fail($sformatf("BANK_STALLS %0d on case %s, which reads no far source", value, case_name));
    end else if (expect_bank_stalls && value == 0) begin
      fail($sformatf("BANK_STALLS 0 on case %s, whose far reads hold the write queue full", case_name));
    end
    $display("case %s: %0d bytes, %0d busy cycles, %0d output stalls, %0d bank stalls", case_name, sink_position,
             busy_cycles, output_stall_count, value);
    if (complete) begin
      check_read(REG_COMMANDS, case_commands, "COMMANDS");
      check_read(REG_BLOCKS, case_blocks, "BLOCKS");
    end else if (expect_no_blocks) begin
      check_read(REG_BLOCKS, 32'd0, "BLOCKS");
    end
  endtask

  // Ends a job: the output, the final state, the status fields and counters
  task automatic finish_job();
    logic [31:0] status;
    logic [1:0]  final_state;
    logic        irq_enabled;

    final_state  = (case_error != 0) ? STATE_ERROR : STATE_DONE;
    irq_enabled  = (case_error != 0) ? job_config[1] : job_config[0];
    irq_expected = irq_enabled;
    wait_progress(MAX_BYTES + 1);

    wait_state(final_state, $sformatf("end of case %s", case_name));

    // The mirror may have copied the state a core cycle before irq
    ring_idle(STATUS_POLLS);
    read_status(status);
    if (status[1:0] != final_state) begin
      fail($sformatf("case %s: STATUS left %s", case_name, state_name(final_state)));
    end
    if (status[7:4] != case_error[3:0]) begin
      fail($sformatf("case %s: error code %0d, expected %0d", case_name, status[7:4], case_error));
    end
    if (status[STATUS_IRQ] !== irq_enabled || irq !== irq_enabled) begin
      fail($sformatf("case %s: STATUS.irq %b and irq %b, expected %b", case_name, status[STATUS_IRQ], irq,
                     irq_enabled));
    end
    if (status[STATUS_REJECTED] !== expected_rejected || status[STATUS_PENDING] !== 1'b0) begin
      fail($sformatf("case %s: STATUS %h at the job end", case_name, status));
    end
    if (sink_position != sink_total) begin
      fail($sformatf("case %s: %0d output bytes, expected %0d", case_name, sink_position, sink_total));
    end
    if (case_error != 0) begin
      check_read(REG_ERROR_POSITION, meta[5], $sformatf("case %s ERROR_POSITION", case_name));
    end else begin
      for (int stream = 0; stream < 3; stream++) begin
        if (source_index[stream] < case_beats[stream]) begin
          fail($sformatf("case %s: %0d of %0d %s beats taken at DONE", case_name, source_index[stream],
                         case_beats[stream], stream_name(stream)));
        end
      end
    end
    check_counters(case_error == 0);
    expected_state = final_state;

    // Beats still presented after an error are not taken before the next START
    if (final_state == STATE_ERROR) begin
      ring_idle(4);
      if (start_in_error) begin
        reject_start("START in ERROR", STATE_ERROR);
      end
      abort_job("ABORT after an error");
      ring_idle(2);
    end
    if (!keep_sources) begin
      source_enable = 1'b0;
      source_flush  = 1'b1;
    end
  endtask

  // START in BUSY or ERROR sets REJECTED and leaves the state as it is
  task automatic reject_start(input string what, input logic [1:0] state);
    logic [31:0] status;
    int          polls;
    check_write(REG_CONTROL, CONTROL_START, 32'd0, what);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((!status[STATUS_REJECTED] || status[STATUS_PENDING]) && polls < 2 * STATUS_POLLS && !bench_failed);
    if (!status[STATUS_REJECTED] || status[1:0] != state) begin
      fail($sformatf("%s: STATUS %h, expected REJECTED and %s", what, status, state_name(state)));
    end
    expected_rejected = 1'b1;
  endtask

  // ABORT in DONE or ERROR returns to IDLE at once
  task automatic abort_job(input string what);
    irq_rule = IRQ_FREE;
    check_write(REG_CONTROL, CONTROL_ABORT, 32'd0, what);
    wait_state(STATE_IDLE, what);
    ring_idle(1);
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq still high in IDLE", what));
    end
    irq_rule       = IRQ_LOW;
    expected_state = STATE_IDLE;
  endtask

  task automatic configure(input int order, input int gaps, input int ready, input logic strict);
    source_order       = order;
    gap_percent        = gaps;
    sink_ready_percent = ready;
    sink_strict_last   = strict;
    sink_early_last    = 1'b0;
    sink_hold_last     = 1'b0;
    source_limit       = '{MAX_BEATS, MAX_BEATS, MAX_BEATS};
  endtask

  // Waits until no beat has been taken, and with outputs also no output
  // beat presented, for the given number of core cycles
  task automatic wait_quiet(input int cycles, input logic outputs, input string what);
    longint quiet;
    int     rounds;
    rounds = 0;
    do begin
      ring_idle(4);
      rounds++;
      quiet = core_cycle - (outputs ? last_activity : last_accept);
    end while (quiet < cycles && rounds < 200 && !bench_failed);
    if (quiet < cycles) begin
      fail($sformatf("%s: the slice never stayed quiet for %0d cycles", what, cycles));
    end
  endtask

  // Makes the appended case the current one and keeps the beats of it that
  // were taken during the previous job
  task automatic take_next_case(input string name);
    int taken  [3];
    int blocks [3];
    for (int stream = 0; stream < 3; stream++) begin
      taken[stream]  = source_index[stream] - next_base[stream];
      blocks[stream] = source_blocks[stream] - case_blocks;
    end
    load_case(name);
    for (int stream = 0; stream < 3; stream++) begin
      source_index[stream]  = taken[stream];
      source_blocks[stream] = blocks[stream];
    end
    clear_sink();
    sink_total    = int'(meta[3]);

    // An error case keeps its own limit, so that no limit error competes
    job_out_limit = (case_error != 0) ? meta[6] : meta[3];
  endtask

  // ===========================================================================
  // Job server
  // ===========================================================================

  // The job steps run in one process and the runs request them, which keeps
  // the compiled bench small.
  localparam int OP_RUN          = 0;
  localparam int OP_START        = 1;
  localparam int OP_PREPARE      = 2;
  localparam int OP_PROGRAM      = 3;
  localparam int OP_SEND_START   = 4;
  localparam int OP_PROGRESS     = 5;
  localparam int OP_FINISH       = 6;
  localparam int OP_WAIT_STATE   = 7;
  localparam int OP_REJECT_START = 8;
  localparam int OP_ABORT        = 9;
  localparam int OP_STATUS       = 10;
  localparam int OP_READ         = 11;
  localparam int OP_EXPECT_READ  = 12;
  localparam int OP_EXPECT_WRITE = 13;

  int          op_code     = OP_RUN;
  string       op_text     = "";
  int          op_number   = 0;
  longint      op_waiting  = 0;
  logic [1:0]  op_state    = STATE_IDLE;
  logic [9:0]  op_address  = '0;
  logic [31:0] op_data     = '0;
  logic [31:0] op_expected = '0;
  logic [31:0] op_result   = '0;
  int          op_requests = 0;
  int          op_answers  = 0;

  initial begin : job_server
    forever begin
      wait (op_requests != op_answers);
      case (op_code)
        OP_RUN: begin
          start_job(op_text);
          finish_job();
        end
        OP_START:        start_job(op_text);
        OP_PREPARE:      prepare_job(op_text);
        OP_PROGRAM:      program_job();
        OP_SEND_START:   send_start();
        OP_PROGRESS:     wait_progress(op_number, op_waiting);
        OP_FINISH:       finish_job();
        OP_WAIT_STATE:   wait_state(op_state, op_text);
        OP_REJECT_START: reject_start(op_text, op_state);
        OP_ABORT:        abort_job(op_text);
        OP_STATUS:       read_status(op_result);
        OP_READ:         ring_read(op_address, op_result);
        OP_EXPECT_READ:  check_read(op_address, op_expected, op_text);
        OP_EXPECT_WRITE: check_write(op_address, op_data, op_expected, op_text);
        default:         fail("unknown job server request");
      endcase
      op_answers++;
    end
  end

  task automatic request(input int code);
    op_code = code;
    op_requests++;
    wait (op_answers == op_requests);
  endtask

  task automatic run_case(input string name);
    op_text = name;
    request(OP_RUN);
  endtask

  task automatic job_start(input string name);
    op_text = name;
    request(OP_START);
  endtask

  task automatic job_prepare(input string name);
    op_text = name;
    request(OP_PREPARE);
  endtask

  task automatic job_program();
    request(OP_PROGRAM);
  endtask

  task automatic job_send_start();
    request(OP_SEND_START);
  endtask

  task automatic job_progress(input int position, input longint last_waiting = 0);
    op_number  = position;
    op_waiting = last_waiting;
    request(OP_PROGRESS);
  endtask

  task automatic job_finish();
    request(OP_FINISH);
  endtask

  task automatic job_wait_state(input logic [1:0] state, input string what);
    op_state = state;
    op_text  = what;
    request(OP_WAIT_STATE);
  endtask

  task automatic job_reject_start(input string what, input logic [1:0] state);
    op_state = state;
    op_text  = what;
    request(OP_REJECT_START);
  endtask

  task automatic job_abort(input string what);
    op_text = what;
    request(OP_ABORT);
  endtask

  task automatic job_status(output logic [31:0] status);
    request(OP_STATUS);
    status = op_result;
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    op_address = address;
    request(OP_READ);
    data = op_result;
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected, input string what);
    op_address  = address;
    op_expected = expected;
    op_text     = what;
    request(OP_EXPECT_READ);
  endtask

  task automatic expect_write(input logic [9:0] address, input logic [31:0] data, input logic [31:0] expected,
                              input string what);
    op_address  = address;
    op_data     = data;
    op_expected = expected;
    op_text     = what;
    request(OP_EXPECT_WRITE);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic wait_core_edges(input int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  // Asserts a reset at a given point of its clock's cycle
  task automatic pulse_core_reset(input int cycles, input real phase_ns);
    @(posedge core_clk);
    #(phase_ns);
    core_rst_n = 1'b0;
    job_window = 1'b0;
    irq_rule   = IRQ_FREE;
    repeat (cycles) @(posedge core_clk);
    #(phase_ns / 2.0);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(input int cycles, input real phase_ns);
    @(posedge fab_clk);
    #(phase_ns);
    fab_rst_n = 1'b0;
    repeat (cycles) @(posedge fab_clk);
    #(phase_ns / 2.0);
    fab_rst_n = 1'b1;
  endtask

  // Writes sent during the reset and in the two edges up to its end are lost;
  // the next frame is the first one taken after the end of reset.
  task automatic pulse_ring_reset(input int cycles, input real phase_ns);
    @(posedge ring_clk);
    #(phase_ns);
    ring_rst_n = 1'b0;
    ring_probe = 1'b1;
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = ring_request(ring_node_id, 1'b1, REG_CONFIG, CONFIG_FREEZE);
    end
    @(posedge ring_clk);
    #(3.0);
    ring_rst_n = 1'b1;
    repeat (2) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = ring_request(ring_node_id, 1'b1, REG_OUT_LIMIT, $urandom);
    end
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid     = 1'b0;
    ring_probe        = 1'b0;
    status_reset_seen = 1'b1;
  endtask

  // With test_mode high the frames sent during the reset are lost, and the
  // first frame after the release is taken at the next edge
  task automatic pulse_ring_reset_direct(input int cycles, input real phase_ns);
    @(posedge ring_clk);
    #(phase_ns);
    ring_rst_n = 1'b0;
    ring_probe = 1'b1;
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = ring_request(ring_node_id, 1'b1, REG_OUT_LIMIT, $urandom | 32'd1);
    end
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid = 1'b0;
    #(2.0);
    ring_rst_n = 1'b1;
    ring_probe = 1'b0;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic test_workload();
    real bytes_per_cycle;
    configure(ORDER_PARALLEL, 0, 100, 1'b1);
    exact_limit = 1'b1;
    run_case("workload");
    exact_limit = 1'b0;
    bytes_per_cycle = real'(sink_position) / real'(tlast_cycle - first_accept_cycle + 1);
    $display("workload: %0d bytes in %0d cycles from the first accepted beat", sink_position,
             tlast_cycle - first_accept_cycle + 1);
    $display("FIGURE bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE workload_start_ns %0.1f", first_accept_ns);
    $display("FIGURE workload_end_ns %0.1f", tlast_ns);
    if (bytes_per_cycle < RATE_LIMIT) begin
      fail($sformatf("workload rate %0.2f bytes per cycle, the specification's minimum is %0.1f", bytes_per_cycle,
                     RATE_LIMIT));
    end
  endtask

  // A timed case gives the cycle count of its chunks under the built join
  // rule, issued one per cycle behind the pipeline fill of a lone far match,
  // which the reference model computes. The decoder may wait at a block end
  // for the block's literal and offset counts, and a bank conflict holds the
  // pipeline, so the run may take a few cycles more, and never fewer.
  task automatic run_timed(input string name);
    int cycles;
    int bound;
    configure(ORDER_PARALLEL, 0, 100, 1'b1);
    run_case(name);
    cycles = int'(tlast_cycle - first_accept_cycle + 1);
    bound  = int'(meta[8]) + TIMED_CYCLES;
    $display("case %s: %0d cycles from the first accepted beat, %0d by the chunk rules", name, cycles, meta[8]);
    if (meta[8] == 0) begin
      fail($sformatf("case %s gives no cycle count", name));
    end else if (cycles > bound || cycles < int'(meta[8])) begin
      fail($sformatf("case %s took %0d cycles, outside the %0d to %0d that the chunk rules allow", name, cycles,
                     meta[8], bound));
    end
  endtask

  task automatic test_latency();
    string runs [$] = '{"run_literal_1", "run_literal_9", "run_literal_43", "run_delta_13"};
    latency_max      = 0;
    latency_inside   = 0;
    latency_boundary = 0;
    configure(ORDER_LONE, 0, 100, 1'b1);
    run_case("latency");
    if (latency_inside == 0 || latency_boundary == 0) begin
      fail($sformatf("latency: %0d lone far matches ending inside a line and %0d on a boundary, need both",
                     latency_inside, latency_boundary));
    end
    $display("FIGURE match_latency_cycles %0d", latency_max);
    run_timed("peak");
    run_timed("joins");

    // Literal runs read off a 16-byte boundary of the literal stream, and a
    // delta run at offset 13. Each takes at most its built chunk count, plus
    // 11 cycles of pipeline fill (12 when the last chunk leaves in two beats),
    // plus 8 for block-count waits and bank conflicts (Specification 6.7), so
    // the 3,200-byte run behind one literal gets 202 + 11 + 8 = 221 cycles.
    foreach (runs[i]) begin
      if (only_case == "" || only_case == runs[i]) begin
        run_timed(runs[i]);
      end
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("lone far match latency %0d cycles, the specification's limit is %0d", latency_max,
                     LATENCY_LIMIT));
    end
  endtask

  task automatic test_near();
    configure(ORDER_PARALLEL, 0, 100, 1'b1);
    run_case("near");
    configure(ORDER_SERIAL, 20, 70, 1'b0);
    run_case("near");
  endtask

  // The delta case leaves 64 KB of history behind, which delta sources
  // before the start of the next job must not read
  task automatic test_delta();
    configure(ORDER_PARALLEL, 0, 100, 1'b1);
    exact_limit = 1'b1;
    run_case("delta");
    exact_limit = 1'b0;
    run_case("delta_start");
  endtask

  // The history case wraps the 64 KB history before its far matches, and the
  // delta case ends with a match at the largest offset; here it runs under
  // back-pressure and input gaps. At full rate the bankhold case fills the
  // write queue, so its bank stalls are counted.
  task automatic test_history();
    configure(ORDER_PARALLEL, 0, 100, 1'b1);
    run_case("history");
    run_case("delta_start");
    expect_bank_stalls = 1'b1;
    run_case("bankhold");
    expect_bank_stalls = 1'b0;
    configure(ORDER_SERIAL, 0, 50, 1'b0);
    run_case("bankhold");
    configure(ORDER_PARALLEL, 10, 60, 1'b0);
    run_case("delta");
  endtask

  // With the other streams held back the decoder can end no block, so a
  // stream takes exactly four blocks (its block FIFO) and nothing of a fifth
  task automatic withhold_streams(input string name);
    int order [3] = '{LIT, OFS, CMD};
    configure(ORDER_PARALLEL, 0, 100, 1'b0);
    for (int stream = 0; stream < 3; stream++) begin
      source_hold[stream] = 1'b1;
    end
    job_start(name);
    for (int step = 0; step < 2; step++) begin
      source_hold[order[step]] = 1'b0;
      do begin
        ring_idle(4);
      end while (core_cycle - last_activity < 200 && !bench_failed);
      if (source_blocks[order[step]] != 4 || source_open[order[step]]) begin
        fail($sformatf("%s stream took %0d blocks and %0d beats with the decoder held, expected 4 blocks",
                       stream_name(order[step]), source_blocks[order[step]], source_index[order[step]]));
      end
    end
    source_hold[CMD] = 1'b0;
    job_finish();
  endtask

  // The output is held back until the command stream stops, so the command
  // buffer is full, and then taken at full rate while the remaining beats
  // arrive, which makes the decoder wait for words from the macro
  task automatic drain_full_buffer(input string name);
    int taken;
    configure(ORDER_PARALLEL, 0, 0, 1'b0);
    job_start(name);
    do begin
      taken = source_index[CMD];
      ring_idle(8);
    end while (source_index[CMD] != taken && !bench_failed);
    $display("case %s: output released after %0d of %0d command beats", name, taken, source_count[CMD]);
    sink_ready_percent = 100;
    job_finish();
  endtask

  // The last block's command beat is held back with out_tready low until the
  // slice is quiet, so the job's bytes wait in beats that are not taken. With
  // no delay given, out_tready stays low until the slice is quiet again, so
  // the job end reaches the packer while the beat with the final byte waits
  // behind the presented one, and out_tlast must come on that beat with no
  // further beat (Interface Specification 4.3). With a delay, out_tready rises
  // that many cycles after the last block's command beat is taken, and the job
  // end meets the first beats as they leave, so out_tlast may also come on an
  // empty beat after the final byte.
  task automatic end_behind_held_output(input string name, input int delay);
    int last_header;
    configure(ORDER_PARALLEL, 0, 0, delay < 0);
    job_prepare(name);
    last_header = cmd_block_first[case_blocks - 1];
    source_limit[CMD] = last_header;
    job_program();
    ring_idle(2);
    job_send_start();
    while (source_index[CMD] < last_header && core_cycle - job_start_cycle < ERROR_CYCLES && !bench_failed) begin
      @(posedge core_clk);
    end
    wait_quiet(200, 1'b0, $sformatf("case %s before its last block", name));
    if (source_index[CMD] != last_header || sink_position != 0 || out_tvalid !== 1'b1) begin
      fail($sformatf("case %s: %0d command beats and %0d output bytes taken, out_tvalid %b before the last block",
                     name, source_index[CMD], sink_position, out_tvalid));
      return;
    end

    source_limit[CMD] = MAX_BEATS;
    while (source_index[CMD] < source_count[CMD] && core_cycle - job_start_cycle < ERROR_CYCLES && !bench_failed) begin
      @(posedge core_clk);
    end
    if (delay >= 0) begin
      repeat (delay) @(posedge core_clk);
      $display("case %s: out_tready raised %0d cycles after the last block's command beat", name, delay);
    end else begin
      wait_quiet(200, 1'b0, $sformatf("case %s after its last block", name));
      for (int stream = 0; stream < 3; stream++) begin
        if (source_index[stream] != source_count[stream]) begin
          fail($sformatf("case %s: %0d of %0d %s beats taken with the output held", name, source_index[stream],
                         source_count[stream], stream_name(stream)));
          return;
        end
      end
      if (out_tvalid !== 1'b1 || sink_position != 0 || keep_count(out_tkeep) >= sink_total) begin
        fail($sformatf("case %s: out_tvalid %b, out_tkeep %h at the job end, expected a waiting beat %s", name,
                       out_tvalid, out_tkeep, "without the final byte"));
        return;
      end
      $display("case %s: job end behind a held output, the presented beat holds %0d of %0d bytes", name,
               keep_count(out_tkeep), sink_total);
    end
    sink_ready_percent = 100;
    job_finish();
  endtask

  task automatic test_backpressure();
    drain_full_buffer("drain");
    withhold_streams("partial");
    configure(ORDER_SERIAL, 30, 60, 1'b0);
    run_case("partial");
    configure(ORDER_PARALLEL, 25, 40, 1'b0);
    run_case("partial");
    configure(ORDER_SERIAL, 10, 70, 1'b0);
    run_case("lastempty");
    end_behind_held_output("lastheld", -1);
    for (int delay = 0; delay < 16; delay++) begin
      end_behind_held_output("lastheld", delay);
    end
    configure(ORDER_PARALLEL, 20, 50, 1'b0);
    run_case("near");
    configure(ORDER_SERIAL, 0, 30, 1'b0);
    run_case("bankhold");
  endtask

  // One block sent stream after stream, literals last, with an illegal
  // tkeep two beats before the tlast of the second stream. That stream never
  // ends the block, so the literals are never presented and every command
  // waits for them, and the keep error must end the job. The bound is loose
  // on purpose. START crosses in at most 12 ring cycles (about 100 core
  // cycles), the beats take a few more and the empty out_tlast beat one
  // pipeline fill, so 2,000 core cycles leave a wide margin and stay below
  // the bench's stall limit.
  task automatic keep_error_waiting(input string name, input int order, input int stream);
    logic [31:0] status;
    configure(ORDER_SERIAL, 0, 100, 1'b0);
    fixed_order                = order;
    illegal_keep_cycle[stream] = 0;
    job_start(name);
    while (!sink_ended && core_cycle - job_start_cycle < ERROR_CYCLES && !bench_failed) begin
      @(posedge core_clk);
    end
    fixed_order = -1;
    $display("case %s: %0d command, %0d offset and %0d literal beats taken, the illegal %s beat in core cycle %0d",
             name, source_index[CMD], source_index[OFS], source_index[LIT], stream_name(stream),
             illegal_keep_cycle[stream]);
    if (!sink_ended) begin
      job_status(status);
      fail($sformatf("case %s: no out_tlast within %0d core cycles of START, STATUS %h", name, ERROR_CYCLES,
                     status));
      return;
    end
    $display("case %s: out_tlast %0d core cycles after START", name, tlast_cycle - job_start_cycle);

    // No command gets its literals, so the position is 0 and no byte leaves
    job_finish();
  endtask

  // Two blocks whose streams come whole, one after another, literals last,
  // with an illegal tkeep as block 2's second beat on one stream. Block 1's
  // commands wait for literals that come only after the bad stream's last
  // beat, so the decoder cannot end block 1 while that stream holds it
  // complete. Interface Specification 4.2 has the stream take and drop its
  // later beats in that state, so every beat of it must be taken. The
  // decoder then ends block 1 and reports the keep error at block 2's
  // start, within the bound of keep_error_waiting.
  task automatic keep_error_later(input string name, input int order, input int stream);
    logic [31:0] status;
    int          illegal;
    configure(ORDER_STREAMS, 0, 100, 1'b0);
    fixed_order                = order;
    illegal_keep_cycle[stream] = 0;
    job_prepare(name);
    illegal = -1;
    for (int index = 0; index < source_count[stream] && illegal < 0; index++) begin
      if (beat_keep_illegal(stream, index)) begin
        illegal = index;
      end
    end
    if (illegal < 0 || case_blocks != 2) begin
      fail($sformatf("case %s: expected two blocks and an illegal %s beat", name, stream_name(stream)));
      return;
    end

    // No output limit
    job_out_limit = 32'd0;
    job_program();
    ring_idle(2);
    job_send_start();
    while (!sink_ended && core_cycle - job_start_cycle < ERROR_CYCLES && !bench_failed) begin
      @(posedge core_clk);
    end
    fixed_order = -1;
    $display("case %s, order %0d: %0d command, %0d offset, %0d literal beats taken, illegal %s beat in cycle %0d",
             name, order, source_index[CMD], source_index[OFS], source_index[LIT], stream_name(stream),
             illegal_keep_cycle[stream]);

    if (!sink_ended) begin
      job_status(status);
      $display("case %s: no out_tlast within %0d core cycles of START, STATUS %h", name, ERROR_CYCLES, status);
    end

    // Checked first, since the literals wait for this stream's last beat
    if (source_index[stream] < source_count[stream]) begin
      fail($sformatf("case %s: the %s stream took %0d of the %0d beats behind its illegal beat, no literal beat taken",
                     name, stream_name(stream), source_index[stream] - illegal - 1,
                     source_count[stream] - illegal - 1));
      return;
    end
    if (!sink_ended) begin
      fail($sformatf("case %s: no out_tlast within %0d core cycles of START", name, ERROR_CYCLES));
      return;
    end
    $display("case %s: out_tlast %0d core cycles after START", name, tlast_cycle - job_start_cycle);
    job_finish();
  endtask

  task automatic test_errors();
    string names [$] = '{"err_header", "err_literal_few", "err_literal_many", "err_offset_few", "err_offset_many",
                         "err_offset_zero", "err_offset_far", "err_truncated", "err_length_value", "err_length_varint",
                         "err_length_match", "outlimit", "err_keep_lit", "err_keep_cmd", "err_keep_ofs", "err_keep_odd",
                         "err_keep_partial"};
    string ahead [$] = '{"err_literal_ahead", "err_literal_ahead_tail", "err_offset_ahead"};
    string surplus [$] = '{"err_literal_surplus", "err_literal_surplus_small", "err_offset_surplus",
                           "err_offset_surplus_small"};

    // A bad beat may never end its block, so keep errors take parallel streams
    foreach (names[i]) begin
      if (only_case != "" && only_case != names[i]) begin
        continue;
      end
      configure((i % 2 == 0 || names[i].substr(0, 7) == "err_keep") ? ORDER_PARALLEL : ORDER_SERIAL, 10 * (i % 3),
                100 - 20 * (i % 3), 1'b0);
      job_config     = (i % 4 == 3) ? CONFIG_IRQ_DONE : (i % 4 == 1) ? CONFIG_IRQ_ERROR : CONFIG_DEFAULT;
      start_in_error = (i % 2 == 1);
      run_case(names[i]);
    end

    // A block's surplus literals or offset while the decoder has run into the
    // next block, whose first command could take them
    foreach (ahead[i]) begin
      if (only_case != "" && only_case != ahead[i]) begin
        continue;
      end
      configure(ORDER_ENDS_LATE, 0, 100, 1'b0);
      job_config     = (i % 2 == 0) ? CONFIG_IRQ_ERROR : CONFIG_DEFAULT;
      start_in_error = (i % 2 == 1);
      run_case(ahead[i]);
    end

    // Surplus literals or offsets beyond what the buffer holds keep that
    // stream's tlast out, and the block end must not wait for it; a small
    // surplus of the same block gives the same code and position
    foreach (surplus[i]) begin
      if (only_case != "" && only_case != surplus[i]) begin
        continue;
      end
      configure(ORDER_PARALLEL, 10 * (i % 2), 100 - 30 * (i % 2), 1'b0);
      job_config     = (i % 2 == 0) ? CONFIG_IRQ_ERROR : CONFIG_DEFAULT;
      start_in_error = (i >= 2);
      run_case(surplus[i]);
      $display("case %s: %0d of %0d literal and %0d of %0d offset beats taken", surplus[i], source_index[LIT],
               source_count[LIT], source_index[OFS], source_count[OFS]);
    end
    start_in_error = 1'b0;
    job_config     = CONFIG_DEFAULT;

    // Block orders 4 and 5 send commands, then offsets, or offsets, then
    // commands, and the literals last
    if (only_case == "" || only_case == "err_keep_wait_ofs") begin
      keep_error_waiting("err_keep_wait_ofs", 4, OFS);
    end
    if (only_case == "" || only_case == "err_keep_wait_cmd") begin
      keep_error_waiting("err_keep_wait_cmd", 5, CMD);
    end

    // The same orders for whole streams, with the bad beat in block 2
    if (only_case == "" || only_case == "err_keep_later_ofs") begin
      keep_error_later("err_keep_later_ofs", 4, OFS);
      keep_error_later("err_keep_later_ofs", 5, OFS);
    end
    if (only_case == "" || only_case == "err_keep_later_cmd") begin
      keep_error_later("err_keep_later_cmd", 5, CMD);
      keep_error_later("err_keep_later_cmd", 4, CMD);
    end

    // A job after the flush decodes correctly
    configure(ORDER_PARALLEL, 0, 100, 1'b1);
    run_case("outlimit_exact");
    run_case("near");
  endtask

  // Stops one stream after a beat in mid-block, or for the command stream
  // after a beat that ends inside a command, waits until the slice is quiet
  // with output still due, and ends the job with ABORT
  task automatic abort_starved(input string name, input int stream, input string what);
    logic [31:0] status;
    int          stop;
    configure(ORDER_PARALLEL, 0, 100, 1'b0);
    job_prepare(name);
    stop = source_count[stream] / 2;
    while (stop < source_count[stream]
           && (beat_last(stream, stop) || (stream == CMD && !cmd_beat_split[stop]))) begin
      stop++;
    end
    if (stop >= source_count[stream]) begin
      fail($sformatf("%s: case %s has no %s beat to stop after", what, name, stream_name(stream)));
      return;
    end
    source_limit[stream] = stop + 1;
    job_program();
    ring_idle(2);
    job_send_start();
    wait_quiet(200, 1'b1, what);
    if (source_index[stream] != stop + 1 || sink_ended || sink_position >= sink_total) begin
      fail($sformatf("%s: %0d %s beats taken and output byte %0d of %0d before ABORT, expected a stop after beat %0d",
                     what, source_index[stream], stream_name(stream), sink_position, sink_total, stop));
    end
    job_status(status);
    if (status[1:0] != STATE_BUSY) begin
      fail($sformatf("%s: STATUS %s while the streams wait, expected BUSY", what, state_name(status[1:0])));
    end
    $display("%s: stopped after %s beat %0d, output byte %0d of %0d", what, stream_name(stream), stop,
             sink_position, sink_total);

    // out_tlast ends the output, then IDLE
    sink_early_last = 1'b1;
    irq_expected    = 1'b0;
    expect_write(REG_CONTROL, CONTROL_ABORT, 32'd0, what);
    job_progress(MAX_BYTES + 1);
    if (!sink_ended) begin
      fail($sformatf("%s: no out_tlast after ABORT", what));
    end
    job_wait_state(STATE_IDLE, what);
    ring_idle(STATUS_POLLS);
    expect_read(REG_STATUS, 32'd0, $sformatf("%s: STATUS", what));
    expect_read(REG_OUT_BYTES, sink_position, $sformatf("%s: OUT_BYTES", what));

    // The stopped stream's next beats are presented and not taken
    source_limit[stream] = MAX_BEATS;
    ring_idle(20);
    source_enable  = 1'b0;
    source_flush   = 1'b1;
    expected_state = STATE_IDLE;
  endtask

  task automatic test_abort();
    logic [31:0] status;

    // ABORT mid-block, then stale beats, a flush and a restart
    configure(ORDER_PARALLEL, 40, 50, 1'b0);
    job_start("bankhold");
    job_progress(sink_total / 4);
    sink_early_last = 1'b1;
    irq_expected    = 1'b0;
    $display("ABORT sent at output byte %0d, command beat %0d of %0d", sink_position, source_index[CMD],
             source_count[CMD]);
    expect_write(REG_CONTROL, CONTROL_ABORT, 32'd0, "ABORT mid-block");
    job_progress(MAX_BYTES + 1);
    job_wait_state(STATE_IDLE, "ABORT mid-block");
    ring_idle(STATUS_POLLS);
    $display("ABORT ended the output at byte %0d of %0d", sink_position, sink_total);
    if (sink_position >= sink_total) begin
      fail("ABORT mid-block came after the whole output");
    end
    expect_read(REG_OUT_BYTES, sink_position, "OUT_BYTES after ABORT");
    expect_read(REG_OUTPUT_STALLS, 32'(output_stall_count), "OUTPUT_STALLS after ABORT");
    ring_idle(6);
    source_enable = 1'b0;
    source_flush  = 1'b1;
    expected_state = STATE_IDLE;
    configure(ORDER_PARALLEL, 10, 80, 1'b0);
    run_case("near");

    // ABORT while the out_tlast beat waits under back-pressure
    configure(ORDER_PARALLEL, 0, 100, 1'b0);
    sink_hold_last = 1'b1;
    job_start("partial");
    job_progress(MAX_BYTES + 1, 8);
    if (sink_last_waiting < 8) begin
      fail("the out_tlast beat never waited under back-pressure");
    end
    irq_expected = 1'b0;
    expect_write(REG_CONTROL, CONTROL_ABORT, 32'd0, "ABORT under back-pressure");
    ring_idle(12);
    job_status(status);
    if (status[1:0] != STATE_BUSY) begin
      fail($sformatf("STATUS %s before the out_tlast handshake of an aborted job", state_name(status[1:0])));
    end
    sink_hold_last = 1'b0;
    job_progress(MAX_BYTES + 1);
    job_wait_state(STATE_IDLE, "ABORT under back-pressure");
    ring_idle(STATUS_POLLS);
    if (sink_position != sink_total) begin
      fail("bytes lost when ABORT met the waiting out_tlast beat");
    end
    expect_read(REG_OUT_BYTES, sink_position, "OUT_BYTES after ABORT under back-pressure");
    expect_read(REG_OUTPUT_STALLS, 32'(output_stall_count), "OUTPUT_STALLS after ABORT under back-pressure");
    source_enable  = 1'b0;
    source_flush   = 1'b1;
    expected_state = STATE_IDLE;

    // ABORT while a stream waits in mid-block and in mid-command
    abort_starved("drain", LIT, "ABORT with the literals stopped in mid-block");
    abort_starved("drain", CMD, "ABORT with a command's extension bytes missing");
    configure(ORDER_PARALLEL, 0, 100, 1'b1);
    run_case("near");

    // ABORT that reaches the core after the out_tlast handshake empties at
    // once, and an ABORT in IDLE leaves nothing for the next job to meet
    irq_expected = job_config[0];
    job_start("partial");
    job_progress(MAX_BYTES + 1);
    if (!sink_ended || sink_position != sink_total) begin
      fail($sformatf("job ended at byte %0d of %0d before ABORT right after DONE", sink_position, sink_total));
    end
    job_abort("ABORT right after DONE");
    expect_read(REG_STATUS, 32'd0, "STATUS after ABORT right after DONE");
    source_enable = 1'b0;
    source_flush  = 1'b1;
    expect_write(REG_CONTROL, CONTROL_ABORT, 32'd0, "ABORT in IDLE");
    ring_idle(10);
    expect_read(REG_STATUS, 32'd0, "STATUS after ABORT in IDLE");
    configure(ORDER_PARALLEL, 20, 70, 1'b0);
    run_case("drain");

    // Empty job and a last block without commands
    configure(ORDER_PARALLEL, 0, 100, 1'b0);
    run_case("empty");
    configure(ORDER_SERIAL, 0, 100, 1'b0);
    run_case("lastempty");

    // ABORT in DONE, in IDLE, and START with ABORT together in IDLE
    job_abort("ABORT in DONE");
    expect_write(REG_CONTROL, CONTROL_ABORT, 32'd0, "ABORT in IDLE");
    ring_idle(10);
    expect_read(REG_STATUS, 32'd0, "STATUS after ABORT in IDLE");
    job_prepare("near");
    expect_write(REG_CONTROL, CONTROL_START | CONTROL_ABORT, 32'd0, "START and ABORT together");
    ring_idle(10);
    expect_read(REG_STATUS, 32'd0, "STATUS after START and ABORT together");
    source_enable = 1'b0;
    source_flush  = 1'b1;
    configure(ORDER_PARALLEL, 0, 100, 1'b1);
    run_case("near");
  endtask

  task automatic test_ring();
    logic [47:0] frame;
    logic [47:0] response;
    logic [31:0] value;
    logic [31:0] frozen_bytes;
    logic [31:0] frozen_busy;
    int          position;

    // Reset values and access rules
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_write(REG_ID, $urandom, ID_VALUE, "ID is read-only");
    expect_read(REG_CONTROL, 32'd0, "CONTROL reads zero");
    expect_read(REG_CONFIG, CONFIG_DEFAULT, "CONFIG reset value");
    expect_read(REG_OUT_LIMIT, 32'd0, "OUT_LIMIT reset value");
    for (int address = REG_STATUS; address <= REG_BLOCKS; address++) begin
      expect_read(10'(address), 32'd0, "reset value");
      expect_write(10'(address), $urandom, 32'd0, "read-only register");
    end

    // Metal revision, read-only with bits 31:4 zero
    $display("METAL_REVISION expected %0d", METAL_REVISION);
    expect_read(REG_METAL_REVISION, METAL_REVISION, "METAL_REVISION");
    expect_write(REG_METAL_REVISION, ~METAL_REVISION, METAL_REVISION, "METAL_REVISION is read-only");
    expect_write(REG_METAL_REVISION, 32'hFFFF_FFFF, METAL_REVISION, "METAL_REVISION is read-only");
    expect_write(REG_METAL_REVISION, 32'd0, METAL_REVISION, "METAL_REVISION is read-only");
    expect_write(REG_METAL_REVISION, $urandom, METAL_REVISION, "METAL_REVISION is read-only");
    expect_read(REG_METAL_REVISION, METAL_REVISION, "METAL_REVISION after writes");

    // Every writable bit
    expect_write(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_MASK, "CONFIG all ones");
    expect_read(REG_CONFIG, CONFIG_MASK, "CONFIG all ones");
    expect_write(REG_CONFIG, 32'hFFFF_FFF8, 32'd0, "CONFIG reserved bits");
    expect_read(REG_CONFIG, 32'd0, "CONFIG reserved bits");
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      expect_write(REG_CONFIG, 32'd1 << bit_index, 32'd1 << bit_index, "CONFIG bit");
      expect_read(REG_CONFIG, 32'd1 << bit_index, "CONFIG bit");
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      expect_write(REG_OUT_LIMIT, 32'd1 << bit_index, 32'd1 << bit_index, "OUT_LIMIT bit");
      expect_write(REG_OUT_LIMIT, ~(32'd1 << bit_index), ~(32'd1 << bit_index), "OUT_LIMIT bit");
    end
    value = $urandom;
    expect_write(REG_OUT_LIMIT, value, value, "OUT_LIMIT");
    expect_read(REG_OUT_LIMIT, value, "OUT_LIMIT");
    expect_write(REG_OUT_LIMIT, 32'd0, 32'd0, "OUT_LIMIT");
    expect_write(REG_CONFIG, CONFIG_DEFAULT, CONFIG_DEFAULT, "CONFIG");

    // Unmapped addresses, including those one address bit away from a register
    for (int bit_index = 4; bit_index < 10; bit_index++) begin
      expect_write(REG_CONFIG | 10'(1 << bit_index), 32'd0, 32'd0, "unmapped write");
      expect_write(REG_OUT_LIMIT | 10'(1 << bit_index), $urandom, 32'd0, "unmapped write");
      expect_write(REG_CONTROL | 10'(1 << bit_index), CONTROL_START, 32'd0, "unmapped write");
      expect_read(REG_ID | 10'(1 << bit_index), 32'd0, "unmapped read");
      expect_read(REG_METAL_REVISION | 10'(1 << bit_index), 32'd0, "unmapped read");
    end
    for (int address = REG_METAL_REVISION + 1; address < 16; address++) begin
      expect_write(10'(address), $urandom, 32'd0, "unmapped write");
      expect_read(10'(address), 32'd0, "unmapped read");
    end
    expect_read(10'h3FF, 32'd0, "unmapped read");
    ring_idle(10);
    expect_read(REG_CONFIG, CONFIG_DEFAULT, "CONFIG after unmapped writes");
    expect_read(REG_OUT_LIMIT, 32'd0, "OUT_LIMIT after unmapped writes");
    expect_read(REG_STATUS, 32'd0, "STATUS after unmapped writes");
    expect_read(REG_METAL_REVISION, METAL_REVISION, "METAL_REVISION after unmapped writes");

    // Frames for other nodes and responses pass unchanged, back to back
    for (int round = 0; round < 4; round++) begin
      for (int node = 0; node < 16; node++) begin
        frame = random_frame();
        frame[47:44] = 4'(node);
        if (4'(node) == ring_node_id) begin
          frame[43] = 1'b1;
        end
        ring_transfer(frame, response);
        if (4'(node) == ring_node_id) begin
          ring_transfer(ring_request(ring_node_id, 1'b0, REG_ID, $urandom), response);
          if (response[31:0] !== ID_VALUE) begin
            fail("ID read between forwarded frames");
          end
        end
      end
    end

    // START while BUSY, and CONFIG, OUT_LIMIT and FREEZE while a job runs
    job_config = CONFIG_DEFAULT;
    configure(ORDER_PARALLEL, 0, 35, 1'b0);
    job_start("bankhold");
    job_wait_state(STATE_BUSY, "job start");
    job_reject_start("START while BUSY", STATE_BUSY);
    expect_write(REG_CONFIG, 32'd0, 32'd0, "CONFIG while BUSY");
    expect_write(REG_OUT_LIMIT, 32'd160, 32'd160, "OUT_LIMIT while BUSY");
    job_progress(sink_total / 4);
    expect_write(REG_CONFIG, CONFIG_FREEZE, CONFIG_FREEZE, "FREEZE");
    ring_idle(10);
    reg_read(REG_OUT_BYTES, frozen_bytes);
    reg_read(REG_BUSY_CYCLES, frozen_busy);
    position = sink_position;
    if (frozen_bytes > position) begin
      fail($sformatf("OUT_BYTES %0d above the %0d bytes received", frozen_bytes, position));
    end
    ring_idle(16);
    if (sink_position == position || sink_ended) begin
      fail("no output moved while the counters were frozen");
    end
    expect_read(REG_OUT_BYTES, frozen_bytes, "OUT_BYTES under FREEZE");
    expect_read(REG_BUSY_CYCLES, frozen_busy, "BUSY_CYCLES under FREEZE");
    job_status(value);
    if (value[1:0] != STATE_BUSY) begin
      fail("STATUS not BUSY under FREEZE");
    end
    expect_write(REG_CONFIG, 32'd0, 32'd0, "FREEZE off");
    ring_idle(10);
    position = sink_position;
    reg_read(REG_OUT_BYTES, value);
    if (value <= frozen_bytes || value > position) begin
      fail($sformatf("OUT_BYTES %0d after FREEZE, expected above %0d and at most %0d", value, frozen_bytes, position));
    end
    job_finish();

    // The limit and the interrupt enables written during the job apply from
    // the next START, without another write; an accepted START clears REJECTED
    job_config = 32'd0;
    configure(ORDER_PARALLEL, 0, 100, 1'b0);
    job_prepare("outlimit");
    if (job_out_limit != 32'd160) begin
      fail("case outlimit no longer takes the limit written during the previous job");
    end
    ring_idle(2);
    job_send_start();
    job_finish();
    job_config = CONFIG_DEFAULT;
    run_case("near");

    // ABORT in the ring cycle after START is dropped
    job_prepare("lastempty");
    job_program();
    ring_idle(2);
    irq_rule         = IRQ_FREE;
    open_job_on_send = 1'b1;
    expect_write(REG_CONTROL, CONTROL_START, 32'd0, "START");
    expect_write(REG_CONTROL, CONTROL_ABORT, 32'd0, "ABORT while START is in transfer");
    expected_rejected = 1'b1;
    job_finish();
  endtask

  // COMMAND_PENDING clears and STATUS shows IDLE, and the START never runs
  task automatic wait_start_dropped(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      job_status(status);
      polls++;
    end while (status[STATUS_PENDING] && polls < 2 * STATUS_POLLS && !bench_failed);
    if (status !== 32'd0) begin
      fail($sformatf("%s: STATUS %h after %0d ring cycles, expected IDLE with COMMAND_PENDING clear", what, status,
                     polls));
    end
    $display("%s: IDLE with COMMAND_PENDING clear in STATUS read %0d after the reset", what, polls);
    ring_idle(20);
    expect_read(REG_STATUS, 32'd0, $sformatf("%s: STATUS later", what));
    for (int stream = 0; stream < 3; stream++) begin
      if (source_index[stream] != 0) begin
        fail($sformatf("%s: %0d %s beats taken", what, source_index[stream], stream_name(stream)));
      end
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] status;

    // Core reset in mid-traffic, beats and an output beat waiting
    job_config = CONFIG_IRQ_DONE;
    configure(ORDER_PARALLEL, 0, 60, 1'b0);
    job_start("bankhold");
    job_progress(sink_total / 3);
    pulse_core_reset(6, 0.31);
    wait_core_edges(6);
    expected_state = STATE_IDLE;
    job_wait_state(STATE_IDLE, "after core reset");
    ring_idle(8);
    expect_read(REG_STATUS, 32'd0, "STATUS after core reset");
    for (int address = REG_ERROR_POSITION; address <= REG_BLOCKS; address++) begin
      expect_read(10'(address), 32'd0, "counter after core reset");
    end
    expect_read(REG_CONFIG, CONFIG_IRQ_DONE, "CONFIG after core reset");
    source_enable = 1'b0;
    source_flush  = 1'b1;

    // A full job afterwards
    job_config = CONFIG_DEFAULT;
    configure(ORDER_PARALLEL, 0, 100, 1'b0);
    run_case("near");

    // Core reset in DONE drops irq
    pulse_core_reset(3, 0.77);
    job_wait_state(STATE_IDLE, "core reset in DONE");
    ring_idle(1);
    if (irq !== 1'b0) begin
      fail("irq high after a core reset in DONE");
    end
    expected_state = STATE_IDLE;

    // START written during a core reset is dropped, while the case's beats wait
    configure(ORDER_PARALLEL, 0, 100, 1'b0);
    job_prepare("partial");
    job_program();
    @(posedge core_clk);
    #(0.4);
    core_rst_n = 1'b0;
    irq_rule   = IRQ_FREE;
    wait_core_edges(4);
    expect_write(REG_CONTROL, CONTROL_START, 32'd0, "START during core reset");
    ring_idle(12);
    @(posedge ring_clk);
    #(1.0);
    core_rst_n = 1'b1;
    wait_start_dropped("START during core reset");

    // START in the first ring cycle after the core reset ends
    @(posedge core_clk);
    #(0.9);
    core_rst_n = 1'b0;
    wait_core_edges(5);
    @(posedge ring_clk);
    #(1.0);
    core_rst_n = 1'b1;
    job_send_start();
    job_finish();

    // With test_mode high the port reset itself stops the job in mid-traffic
    test_mode = 1'b1;
    configure(ORDER_PARALLEL, 0, 60, 1'b0);
    job_start("bankhold");
    job_progress(sink_total / 3);
    pulse_core_reset(4, 0.43);
    expected_state = STATE_IDLE;
    job_wait_state(STATE_IDLE, "after core reset in test mode");
    ring_idle(8);
    expect_read(REG_STATUS, 32'd0, "STATUS after core reset in test mode");
    expect_read(REG_OUT_BYTES, 32'd0, "OUT_BYTES after core reset in test mode");
    source_enable = 1'b0;
    source_flush  = 1'b1;
    configure(ORDER_PARALLEL, 0, 100, 1'b0);
    run_case("near");
    test_mode = 1'b0;
  endtask

  // Holds the ring reset from mid-job until after the job's out_tlast
  // handshake, with no frame sent, then releases it and waits for its end
  task automatic ring_reset_over_job_end(input real phase_ns);
    int cycles;
    int position;
    @(posedge ring_clk);
    #(phase_ns);
    if (sink_ended) begin
      fail("the job ended before the ring reset");
    end
    ring_rst_n = 1'b0;
    position   = sink_position;
    cycles     = 0;
    while (!sink_ended && cycles < 4000 && !bench_failed) begin
      @(posedge ring_clk);
      cycles++;
    end
    if (!sink_ended) begin
      fail($sformatf("no out_tlast within %0d ring cycles of the ring reset (byte %0d of %0d)", cycles, sink_position,
                     sink_total));
    end
    $display("ring reset from output byte %0d of %0d, out_tlast %0d ring cycles later", position, sink_total, cycles);
    repeat (4) @(posedge ring_clk);
    if (irq !== irq_expected) begin
      fail($sformatf("irq %b after the job end during ring reset, expected %b", irq, irq_expected));
    end
    #(3.0);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #(1.0);
  endtask

  // A frame for the next node is in the output register when the ring reset
  // asserts in mid-cycle. The ring monitors check that it stays whole until
  // the next edge, that ring_out changes only at edges and that
  // ring_out_valid is low from the second edge on to the end of reset. A
  // read follows in the first cycle after the end of reset.
  task automatic ring_reset_held_frame(input logic [47:0] frame, input real phase_ns, input string what);
    logic [47:0] response;
    ring_transfer(frame, response);
    #(phase_ns);
    if (ring_out_valid !== 1'b1 || ring_out_data !== frame) begin
      fail($sformatf("%s: ring_out holds %b %h before the reset, expected frame %h", what, ring_out_valid,
                     ring_out_data, frame));
    end
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(3.0);
    ring_rst_n = 1'b1;
    repeat (release_edges_needed()) @(posedge ring_clk);
    expect_read(REG_ID, ID_VALUE, $sformatf("%s: ID in the first cycle after the ring reset", what));
  endtask

  task automatic test_reset_ring_fabric();
    logic [31:0] value;

    // Ring reset in mid-traffic: the job keeps the configuration of its START
    job_config = 32'd0;
    configure(ORDER_PARALLEL, 0, 70, 1'b0);
    job_start("bankhold");
    job_progress(sink_total / 4);
    expect_write(REG_OUT_LIMIT, 32'd5, 32'd5, "OUT_LIMIT before ring reset");
    expect_write(REG_CONFIG, CONFIG_FREEZE, CONFIG_FREEZE, "CONFIG before ring reset");
    pulse_ring_reset(3, 4.1);
    expect_read(REG_ERROR_POSITION, 32'd0, "ERROR_POSITION in the first cycle after ring reset");
    reg_read(REG_BLOCKS, value);
    if (value > case_blocks) begin
      fail($sformatf("BLOCKS %0d after ring reset", value));
    end
    expect_read(REG_CONFIG, CONFIG_DEFAULT, "CONFIG after ring reset");
    expect_read(REG_OUT_LIMIT, 32'd0, "OUT_LIMIT after ring reset");
    expect_read(REG_ID, ID_VALUE, "ID after ring reset");

    // Fabric reset in mid-traffic
    pulse_fab_reset(5, 0.27);
    job_finish();
    status_reset_seen = 1'b0;

    // Ring reset and fabric reset while idle
    pulse_ring_reset(2, 7.3);
    expect_read(REG_ID, ID_VALUE, "ID in the first cycle after ring reset");
    job_wait_state(STATE_DONE, "status mirror after ring reset");
    status_reset_seen = 1'b0;
    pulse_fab_reset(1, 0.61);

    // A job on the default configuration
    job_config = CONFIG_DEFAULT;
    configure(ORDER_SERIAL, 10, 80, 1'b0);
    run_case("near");

    // A job that ends during a ring reset reads DONE and irq once it ends
    job_config   = CONFIG_IRQ_DONE;
    irq_expected = 1'b1;
    configure(ORDER_PARALLEL, 0, 70, 1'b0);
    job_start("bankhold");
    job_progress(sink_total / 4);
    ring_reset_over_job_end(6.3);
    job_finish();
    job_config = CONFIG_DEFAULT;

    // Ring reset over a START held for the next node
    ring_reset_held_frame(ring_request(ring_node_id + 4'd1, 1'b1, REG_CONTROL, CONTROL_START), 4.6,
                          "ring reset over a held frame");

    // With test_mode high each port reset acts at once, and the fabric data
    // and a ring frame pass at the first edge after the port is released
    test_mode = 1'b1;
    pulse_fab_reset(3, 0.29);
    repeat (4) @(posedge fab_clk);
    pulse_ring_reset_direct(3, 2.7);
    expect_write(REG_CONFIG, CONFIG_IRQ_ERROR, CONFIG_IRQ_ERROR, "CONFIG in the first cycle after ring reset");
    expect_read(REG_OUT_LIMIT, 32'd0, "OUT_LIMIT after writes during ring reset in test mode");
    expect_read(REG_CONFIG, CONFIG_IRQ_ERROR, "CONFIG after ring reset in test mode");
    job_wait_state(STATE_DONE, "status mirror after ring reset in test mode");
    expect_write(REG_CONFIG, CONFIG_DEFAULT, CONFIG_DEFAULT, "CONFIG");

    // Ring reset in test mode over a CONFIG write held for the next node
    ring_reset_held_frame(ring_request(ring_node_id + 4'd1, 1'b1, REG_CONFIG, CONFIG_IRQ_ERROR), 6.9,
                          "ring reset over a held frame in test mode");
    pulse_fab_reset(1, 0.83);
    repeat (4) @(posedge fab_clk);
    test_mode = 1'b0;
  endtask

  // The second job's beats follow the first job's on every stream. With the
  // output held, the first job stays BUSY after its last block has entered,
  // and the second job's first block enters behind it. A second job with an
  // illegal tkeep must have that beat taken before its START, so that the
  // keep error is carried across DONE and START into the second job.
  task automatic back_to_back(input string first, input string second, input logic hold);
    logic [31:0] status;
    int          taken [3];
    int          illegal [3];
    int          illegal_block [3];
    int          expected_blocks;
    logic        first_block_bad;
    configure(ORDER_PARALLEL, hold ? 0 : 20, hold ? 0 : 60, 1'b0);
    job_prepare(first);
    append_case(second);

    // First illegal beat of the second job on each stream, and its block
    first_block_bad = 1'b0;
    for (int stream = 0; stream < 3; stream++) begin
      illegal[stream]            = -1;
      illegal_block[stream]      = 0;
      illegal_keep_cycle[stream] = 0;
      for (int index = next_base[stream]; index < source_count[stream]; index++) begin
        if (beat_keep_illegal(stream, index)) begin
          illegal[stream] = index;
          break;
        end
        if (beat_last(stream, index)) begin
          illegal_block[stream]++;
        end
      end
      if (illegal[stream] >= 0 && illegal_block[stream] == 0) begin
        first_block_bad = 1'b1;
      end
    end
    job_program();
    ring_idle(2);
    job_send_start();
    if (hold) begin
      wait_quiet(200, 1'b0, "input behind a held output");

      // A stream whose bad beat lies in the second job's block 0 ends no block of it
      for (int stream = 0; stream < 3; stream++) begin
        expected_blocks = case_blocks + ((illegal[stream] >= 0 && illegal_block[stream] == 0) ? 0 : 1);
        if (source_blocks[stream] < expected_blocks) begin
          fail($sformatf("%s stream took %0d blocks with the output held, expected %0d of cases %s and %s",
                         stream_name(stream), source_blocks[stream], expected_blocks, first, second));
        end
      end
      job_status(status);
      if (status[1:0] != STATE_BUSY || sink_ended) begin
        fail($sformatf("case %s: STATUS %s with the output held", first, state_name(status[1:0])));
      end
      sink_ready_percent = 100;
    end
    keep_sources = 1'b1;
    job_finish();
    keep_sources = 1'b0;
    for (int stream = 0; stream < 3; stream++) begin
      taken[stream] = source_index[stream] - next_base[stream];
    end
    $display("case %s: %0d literal, %0d command and %0d offset beats taken before its START", second, taken[LIT],
             taken[CMD], taken[OFS]);
    for (int stream = 0; stream < 3; stream++) begin
      if (illegal[stream] < 0) begin
        continue;
      end
      if (source_index[stream] <= illegal[stream]) begin
        fail($sformatf("case %s: %s beat %0d with an illegal tkeep not taken before its START", second,
                       stream_name(stream), illegal[stream] - next_base[stream]));
      end
      $display("case %s: %s beat %0d with an illegal tkeep (block %0d) taken in core cycle %0d, before its START",
               second, stream_name(stream), illegal[stream] - next_base[stream], illegal_block[stream],
               illegal_keep_cycle[stream]);
    end

    // The beats wait through DONE and are decoded after START
    ring_idle(20);
    take_next_case(second);
    job_program();
    ring_idle(2);
    job_send_start();
    if (case_error != 0) begin
      $display("case %s: START sent in core cycle %0d, error %0d at position %0d expected", second, job_start_cycle,
               case_error, meta[5]);
    end

    // With a bad beat in block 0, no block of the second job passes its end checks
    expect_no_blocks = first_block_bad;
    job_finish();
    expect_no_blocks = 1'b0;
  endtask

  // The err_keep cases have their bad beat first in block 1. Behind the two
  // blocks of early_a the block FIFOs still take that block. The
  // err_keep_first cases have it second in block 0, so the job ends at
  // block 0's header with no byte out.
  task automatic test_consecutive();
    back_to_back("early_a", "early_b", 1'b1);
    back_to_back("early_b", "early_a", 1'b0);
    back_to_back("partial", "near", 1'b0);
    back_to_back("early_a", "err_keep_lit", 1'b1);
    back_to_back("early_a", "err_keep_cmd", 1'b1);
    back_to_back("early_a", "err_keep_ofs", 1'b1);
    back_to_back("early_a", "err_keep_first_lit", 1'b1);
    back_to_back("early_a", "err_keep_first_cmd", 1'b1);
    back_to_back("early_a", "err_keep_first_ofs", 1'b1);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  longint watchdog_ns = 400000;

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: no verdict after %0d ns", watchdog_ns));
      end
    end
  end

  initial begin : sequence_main
    int seed;

    core_rst_n    = 1'b1;
    fab_rst_n     = 1'b1;
    ring_rst_n    = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    out_tready    = 1'b0;
    lit_tvalid    = 1'b0;
    cmd_tvalid    = 1'b0;
    ofs_tvalid    = 1'b0;
    {lit_tlast, lit_tkeep, lit_tdata} = '0;
    {cmd_tlast, cmd_tkeep, cmd_tdata} = '0;
    {ofs_tlast, ofs_tkeep, ofs_tdata} = '0;
    fab_in_data   = '0;
    fab_in_ctrl   = '0;
    for (int stream = 0; stream < 3; stream++) begin
      source_index[stream]       = 0;
      source_count[stream]       = 0;
      source_blocks[stream]      = 0;
      source_valid[stream]       = 1'b0;
      source_taken[stream]       = 1'b0;
      source_open[stream]        = 1'b0;
      source_hold[stream]        = 1'b0;
      source_limit[stream]       = MAX_BEATS;
      case_beats[stream]         = 0;
      illegal_keep_cycle[stream] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("case=%s", only_case));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    ring_node_id = (test_name == "ring") ? 4'h5 : 4'hA;
    limit_bit    = 18 + test_name.len() % 15;

    // Resets asserted by a falling edge, since flops start at random values
    #(0.2);
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    ring_rst_n = 1'b0;

    // Resets released one domain at a time
    repeat (4) @(posedge ring_clk);
    #(2.3);
    fab_rst_n = 1'b1;
    #(1.9);
    core_rst_n = 1'b1;
    #(1.1);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    irq_rule = IRQ_LOW;

    case (test_name)
      "workload":          test_workload();
      "latency":           test_latency();
      "near":              test_near();
      "delta":             test_delta();
      "history":           test_history();
      "backpressure":      test_backpressure();
      "errors":            test_errors();
      "abort":             test_abort();
      "ring":              test_ring();
      "reset_core":        test_reset_core();
      "reset_ring_fabric": test_reset_ring_fabric();
      "consecutive":       test_consecutive();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    ring_idle(2);
    $display("FIGURE cycles %0d", core_cycle);
    if (!bench_failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
