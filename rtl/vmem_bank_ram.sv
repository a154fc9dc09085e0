// ============================================================================
// vmem_bank_ram.sv : one bank of 512 words in two SRAM macros
// ============================================================================

module vmem_bank_ram
  import vmem_pkg::*;
(
  input  logic              clk,
  input  logic              select,
  input  logic              write,
  input  logic [ROW_W-1:0]  row,
  input  logic [DATA_W-1:0] write_data,
  output logic [DATA_W-1:0] read_data
);

  logic              select_low;
  logic              select_high;
  logic [DATA_W-1:0] read_low;
  logic [DATA_W-1:0] read_high;
  logic              read_from_high;

  // Macro select by the top row bit
  assign select_low  = select & ~row[ROW_W-1];
  assign select_high = select & row[ROW_W-1];

  fakeram_256x64 u_ram_lo (
    .clk     (clk),
    .ce_in   (select_low),
    .we_in   (write),
    .addr_in (row[ROW_W-2:0]),
    .wd_in   (write_data),
    .rd_out  (read_low)
  );

  fakeram_256x64 u_ram_hi (
    .clk     (clk),
    .ce_in   (select_high),
    .we_in   (write),
    .addr_in (row[ROW_W-2:0]),
    .wd_in   (write_data),
    .rd_out  (read_high)
  );

  // Read data select
  // The select is loaded in every cycle. Read data is used only in the cycle
  // after a read, and then it holds that read's row bit.
  always_ff @(posedge clk) begin
    read_from_high <= row[ROW_W-1];
  end

  assign read_data = read_from_high ? read_high : read_low;

endmodule
