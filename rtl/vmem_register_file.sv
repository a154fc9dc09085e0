// ============================================================================
// vmem_register_file.sv : core side of the register crossing
// ============================================================================

module vmem_register_file
  import vmem_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      cross_request,
  input  logic [9:0]                cross_addr,
  input  logic                      cross_write,
  input  logic [31:0]               cross_wdata,
  output logic                      cross_ack,
  output logic [31:0]               cross_rdata,
  output logic                      core_up,

  output logic [4:0]                threshold,
  input  logic [PORTS-1:0]          tag_error,
  output logic [PORTS-1:0]          tag_error_clear,

  output logic [SLICES-1:0]         reg_sel,
  output logic [LBANK_W-1:0]        reg_bank,
  output logic                      reg_clear,
  input  logic [SLICES-1:0]         reg_rvalid,
  input  logic [SLICES*COUNT_W-1:0] reg_rdata
);

  // Word addresses
  localparam logic [9:0] THRESHOLD_WORD = 10'h000;
  localparam logic [9:0] TAG_ERROR_WORD = 10'h001;
  localparam logic [9:0] CONFIG_WORD    = 10'h002;
  localparam logic [4:0] CONFLICT_BLOCK = 5'h01;

  logic        request_seen;
  logic        busy;
  logic        start;
  logic        counter_access;
  logic        local_access;
  logic        response;
  logic        load_rdata;
  logic [31:0] local_rdata;
  logic [31:0] counter_rdata;
  logic [4:0]  threshold_written;

  vmem_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (cross_request),
    .q   (request_seen)
  );

  // Access decode
  // The fabric side holds address and data stable from the request until
  // it has seen the acknowledge.
  assign start          = request_seen & ~cross_ack & ~busy;
  assign counter_access = cross_addr[9:5] == CONFLICT_BLOCK;
  assign local_access   = start & ~counter_access;

  always_comb begin
    case (cross_addr)
      THRESHOLD_WORD: local_rdata = {27'b0, threshold};
      TAG_ERROR_WORD: local_rdata = {{(32 - PORTS){1'b0}}, tag_error};
      CONFIG_WORD:    local_rdata = 32'(QUEUE_DEPTH);
      default:        local_rdata = '0;
    endcase
  end

  // The whole written word is compared, so a large value is clamped to the
  // depth and not wrapped.
  always_comb begin
    if (cross_wdata == '0) begin
      threshold_written = 5'd1;
    end else if (cross_wdata > 32'(QUEUE_DEPTH)) begin
      threshold_written = 5'(QUEUE_DEPTH);
    end else begin
      threshold_written = cross_wdata[4:0];
    end
  end

  assign tag_error_clear = {PORTS{local_access & cross_write & (cross_addr == TAG_ERROR_WORD)}} & cross_wdata[PORTS-1:0];

  // Counter responses
  always_comb begin
    counter_rdata = '0;
    for (int s = 0; s < SLICES; s++) begin
      counter_rdata = counter_rdata | ({COUNT_W{reg_rvalid[s]}} & reg_rdata[s*COUNT_W +: COUNT_W]);
    end
  end

  assign response = |reg_rvalid;

  // Handshake and registers
  always_ff @(posedge clk) begin
    if (rst) begin
      core_up   <= 1'b0;
      cross_ack <= 1'b0;
      busy      <= 1'b0;
      threshold <= 5'(QUEUE_DEPTH);
      reg_sel   <= '0;
      reg_bank  <= '0;
      reg_clear <= 1'b0;
    end else begin
      core_up <= 1'b1;
      reg_sel <= '0;
      if (start && counter_access) begin
        reg_sel   <= SLICES'(1) << cross_addr[2:0];
        reg_bank  <= cross_addr[4:3];
        reg_clear <= cross_write;
        busy      <= 1'b1;
      end
      if (local_access && cross_write && cross_addr == THRESHOLD_WORD) begin
        threshold <= threshold_written;
      end
      if (local_access || (busy && response)) begin
        cross_ack <= 1'b1;
      end else if (!request_seen) begin
        cross_ack <= 1'b0;
      end
      if (busy && response) begin
        busy <= 1'b0;
      end
    end
  end

  // Held read data
  // No reset and no clock gate, so that a core reset after the acknowledge
  // cannot change the word the fabric side is about to return.
  assign load_rdata = ~rst & (local_access | (busy & response));

  always_ff @(posedge clk) begin
    if (load_rdata) begin
      cross_rdata <= busy ? counter_rdata : local_rdata;
    end
  end

endmodule
