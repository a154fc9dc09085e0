// ============================================================================
// vmem_load_data_registers.sv : load-data port registers
// ============================================================================

module vmem_load_data_registers
  import vmem_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_rst,
  input  logic                    scan_en,

  input  logic [PORTS-1:0]        slice_valid,
  input  logic [PORTS*DATA_W-1:0] slice_data,

  output logic [PORTS-1:0]        ld_valid,
  output logic [PORTS*DATA_W-1:0] ld_data,
  output logic [PORTS-1:0]        released
);

  logic [PORTS-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= slice_valid;
    end
  end

  // Valid falls as soon as the core reset is asserted. The port reset comes
  // from a synchronizer of its own at the east edge and drives only these
  // gates, so that no reset path crosses the die to the outputs.
  assign ld_valid = valid_q & {PORTS{~port_rst}};
  assign released = ld_valid;

  // Data is qualified by valid and has no reset
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic              gated_clk;
    logic [DATA_W-1:0] data_q;

    vmem_clock_gate u_gate (
      .clk     (clk),
      .enable  (slice_valid[p]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= slice_data[p*DATA_W +: DATA_W];
    end

    assign ld_data[p*DATA_W +: DATA_W] = data_q;
  end

endmodule
