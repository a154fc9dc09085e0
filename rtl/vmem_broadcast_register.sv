// ============================================================================
// vmem_broadcast_register.sv : launched row at the west end of the spine
// ============================================================================

module vmem_broadcast_register
  import vmem_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [SLICES*PORTS-1:0]  launch_valid,
  input  logic [PORTS*LBANK_W-1:0] launch_bank,
  input  logic [PORTS-1:0]         launch_store,
  input  logic [PORTS*ROW_W-1:0]   launch_row,
  input  logic [PORTS*TAG_W-1:0]   launch_tag,
  input  logic [PORTS*DATA_W-1:0]  launch_data,

  output logic [SLICES*PORTS-1:0]  bc_valid,
  output logic [PORTS*LBANK_W-1:0] bc_bank,
  output logic [PORTS-1:0]         bc_store,
  output logic [PORTS*ROW_W-1:0]   bc_row,
  output logic [PORTS*TAG_W-1:0]   bc_tag,
  output logic [PORTS*DATA_W-1:0]  bc_data
);

  // Valid bits by slice
  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= launch_valid;
    end
  end

  // Request fields by port
  for (genvar p = 0; p < PORTS; p++) begin : g_slot
    logic               launched;
    logic               gated_clk;
    logic [LBANK_W-1:0] bank_q;
    logic               store_q;
    logic [ROW_W-1:0]   row_q;
    logic [TAG_W-1:0]   tag_q;
    logic [DATA_W-1:0]  data_q;

    always_comb begin
      launched = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        launched = launched | launch_valid[s*PORTS + p];
      end
    end

    vmem_clock_gate u_gate (
      .clk     (clk),
      .enable  (launched),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bank_q  <= launch_bank[p*LBANK_W +: LBANK_W];
      store_q <= launch_store[p];
      row_q   <= launch_row[p*ROW_W +: ROW_W];
      tag_q   <= launch_tag[p*TAG_W +: TAG_W];
      data_q  <= launch_data[p*DATA_W +: DATA_W];
    end

    assign bc_bank[p*LBANK_W +: LBANK_W] = bank_q;
    assign bc_store[p]                   = store_q;
    assign bc_row[p*ROW_W +: ROW_W]      = row_q;
    assign bc_tag[p*TAG_W +: TAG_W]      = tag_q;
    assign bc_data[p*DATA_W +: DATA_W]   = data_q;
  end

endmodule
