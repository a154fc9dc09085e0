// ============================================================================
// vmem_reset_pipeline.sv : core reset stages to the slices
// ============================================================================

module vmem_reset_pipeline
  import vmem_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  output logic [SLICES-1:0] slice_rst
);

  // The first stage stands in the west strip and the second beside each
  // slice, so every stage of the reset crossing starts and ends at a
  // register. The stages carry the inverted reset, so that registers that
  // start at zero, as in a two-state simulation, hold the slices in reset.
  logic              running;
  logic [SLICES-1:0] slice_running;

  always_ff @(posedge clk) begin
    running       <= ~rst;
    slice_running <= {SLICES{running}};
  end

  assign slice_rst = ~slice_running;

endmodule
