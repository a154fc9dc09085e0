// ============================================================================
// vmem_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module vmem_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // The domain's reset opens the gate, so that every gated register sees
  // its synchronous reset. Registers that must keep their value through a
  // reset tie rst low here.
  logic open;

  assign open = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
