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
  // register. The core reset sets the stages at once, like the
  // synchronizer before them, so a slice is in reset from the moment rst_n
  // falls and leaves it two edges after the top.
  logic              running;
  logic [SLICES-1:0] slice_running;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running       <= 1'b0;
      slice_running <= '0;
    end else begin
      running       <= 1'b1;
      slice_running <= {SLICES{running}};
    end
  end

  assign slice_rst = ~slice_running;

endmodule
