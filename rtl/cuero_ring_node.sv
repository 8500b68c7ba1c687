// =============================================================================
// cuero_ring_node.sv : register ring node and register map
// =============================================================================

module cuero_ring_node #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   node_id,
  input  logic         in_valid,
  input  logic [47:0]  in_data,
  output logic         out_valid,
  output logic [47:0]  out_data,
  output logic [1:0]   irq_enable,
  output logic         freeze,
  output logic [31:0]  out_limit,
  output logic         command_launch,
  output logic         command_start,
  output logic         command_abort,
  input  logic         command_pending,
  input  logic [1:0]   status_state,
  input  logic         status_irq,
  input  logic         status_rejected,
  input  logic [3:0]   status_error_code,
  input  logic [31:0]  status_error_position,
  input  logic [191:0] status_counters
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0]  ADDRESS_ID             = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL        = 10'h001;
  localparam logic [9:0]  ADDRESS_CONFIG         = 10'h002;
  localparam logic [9:0]  ADDRESS_OUT_LIMIT      = 10'h003;
  localparam logic [9:0]  ADDRESS_STATUS         = 10'h004;
  localparam logic [9:0]  ADDRESS_ERROR_POSITION = 10'h005;
  localparam logic [9:0]  ADDRESS_OUT_BYTES      = 10'h006;
  localparam logic [9:0]  ADDRESS_BUSY_CYCLES    = 10'h007;
  localparam logic [9:0]  ADDRESS_COMMANDS       = 10'h008;
  localparam logic [9:0]  ADDRESS_OUTPUT_STALLS  = 10'h009;
  localparam logic [9:0]  ADDRESS_BANK_STALLS    = 10'h00A;
  localparam logic [9:0]  ADDRESS_BLOCKS         = 10'h00B;
  localparam logic [9:0]  ADDRESS_METAL_REVISION = 10'h00C;
  localparam logic [31:0] ID_VALUE               = {16'h4C5A, 8'h01, 8'(LANES)};
  localparam logic [2:0]  CONFIG_RESET           = 3'b011;

  logic [2:0]  configuration;
  logic        rejected;
  logic        addressed;
  logic        write;
  logic [9:0]  address;
  logic [31:0] value;
  logic        control_write;
  logic        command_request;
  logic [31:0] read_value;
  logic [31:0] response_value;
  logic [3:0]  metal_revision;

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------

  assign addressed = in_valid && (in_data[47:44] == node_id) && !in_data[43];
  assign write     = in_data[42];
  assign address   = in_data[41:32];
  assign value     = in_data[31:0];

  assign control_write   = addressed && write && (address == ADDRESS_CONTROL);
  assign command_request = control_write && (value[0] || value[1]);

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configuration <= CONFIG_RESET;
      out_limit     <= '0;
    end else if (addressed && write) begin
      if (address == ADDRESS_CONFIG) begin
        configuration <= value[2:0];
      end
      if (address == ADDRESS_OUT_LIMIT) begin
        out_limit <= value;
      end
    end
  end

  assign irq_enable = configuration[1:0];
  assign freeze     = configuration[2];

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  assign command_launch = command_request && !command_pending;
  assign command_start  = value[0];
  assign command_abort  = value[1];

  // A command met by one still in transfer is dropped and marked rejected
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejected <= 1'b0;
    end else if (command_request && command_pending) begin
      rejected <= 1'b1;
    end else if (command_launch && value[0] && !value[1]) begin
      rejected <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Metal revision
  // ---------------------------------------------------------------------------

  // Tie cells that a metal-only ECO reconnects; the field reads 0 in release 1.1
  cuero_metal_revision u_metal_revision (
    .revision (metal_revision)
  );

  // ---------------------------------------------------------------------------
  // Read and response
  // ---------------------------------------------------------------------------

  always_comb begin
    case (address)
      ADDRESS_ID:             read_value = ID_VALUE;
      ADDRESS_CONFIG:         read_value = {29'd0, configuration};
      ADDRESS_OUT_LIMIT:      read_value = out_limit;
      ADDRESS_STATUS:         read_value = {23'd0, command_pending, status_error_code,
                                            status_rejected || rejected, status_irq, status_state};
      ADDRESS_ERROR_POSITION: read_value = status_error_position;
      ADDRESS_OUT_BYTES:      read_value = status_counters[31:0];
      ADDRESS_BUSY_CYCLES:    read_value = status_counters[63:32];
      ADDRESS_COMMANDS:       read_value = status_counters[95:64];
      ADDRESS_OUTPUT_STALLS:  read_value = status_counters[127:96];
      ADDRESS_BANK_STALLS:    read_value = status_counters[159:128];
      ADDRESS_BLOCKS:         read_value = status_counters[191:160];
      ADDRESS_METAL_REVISION: read_value = {28'd0, metal_revision};
      default:                read_value = '0;
    endcase
  end

  // A write answers with the value as it will read back
  always_comb begin
    response_value = read_value;
    if (write && address == ADDRESS_CONFIG) begin
      response_value = {29'd0, value[2:0]};
    end
    if (write && address == ADDRESS_OUT_LIMIT) begin
      response_value = value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // The frame register has no reset, so a reset close to an edge decides
  // only whether a frame leaves. STATUS.COMMAND_PENDING is the exception: it
  // reads the command crossing's acknowledge synchronizer, which the ring
  // reset clears asynchronously.
  always_ff @(posedge clk) begin
    out_data <= addressed ? {in_data[47:44], 1'b1, write, address, response_value} : in_data;
  end

endmodule
