// ============================================================================
// vmem_return_ram.sv : two-port return buffer macro
// ============================================================================

module vmem_return_ram
  import vmem_pkg::*;
(
  input  logic              clk,
  input  logic              write,
  input  logic [TAG_W-1:0]  write_addr,
  input  logic [DATA_W-1:0] write_data,
  input  logic              read,
  input  logic [TAG_W-1:0]  read_addr,
  output logic [DATA_W-1:0] read_data
);

  // Whole words only
  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({DATA_W{1'b1}}),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
