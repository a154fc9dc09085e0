// ============================================================================
// vmem_conflict_counter.sv : saturating conflict counter of one bank
// ============================================================================

module vmem_conflict_counter
  import vmem_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [PORT_W:0]    waiting,
  input  logic               clear,
  output logic [COUNT_W-1:0] count
);

  logic [PORT_W:0]  increment;
  logic [COUNT_W:0] sum;
  logic             count_clk;

  // The increment is registered first to keep the late access decision out
  // of the adder. A clear loses the increment held here at that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment <= waiting;
    end
  end

  assign sum = {1'b0, count} + (COUNT_W+1)'(increment);

  vmem_clock_gate u_gate (
    .clk     (clk),
    .enable  (clear | (|increment)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  // Saturate at all ones
  always_ff @(posedge count_clk) begin
    if (rst | clear) begin
      count <= '0;
    end else if (sum[COUNT_W]) begin
      count <= '1;
    end else begin
      count <= sum[COUNT_W-1:0];
    end
  end

endmodule
