// ============================================================================
// vmem_reset_pipeline.sv : core reset stages to the slices
// ============================================================================

module vmem_reset_pipeline
  import vmem_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst,
  output logic [SLICES-1:0] slice_rst,
  output logic              west_crossbar_rst,
  output logic              east_crossbar_rst,
  output logic              merge_rst,
  output logic              load_rst
);

  // The first stage stands in the west strip beside rst_n, which clears it
  // at once, as it does the synchronizer before it. The second stage
  // stands beside each slice and each far region and clears at the next
  // clk edge from the first stage or the core reset. rst_n thus reaches
  // only flip-flops at its own pin, and no asynchronous reset has to
  // cross the die within a cycle. A slice enters reset at the first edge
  // after rst_n falls and leaves it two edges after the top.
  logic              running;
  logic [SLICES-1:0] slice_running;
  logic [3:0]        region_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= ~rst;
    end
  end

  always_ff @(posedge clk) begin
    slice_running  <= {SLICES{running}};
    region_running <= {4{~rst}};
  end

  // One stage for each region of the top away from the west strip, so that
  // no synchronous reset crosses the die within a cycle
  assign west_crossbar_rst = ~region_running[0];
  assign east_crossbar_rst = ~region_running[1];
  assign merge_rst         = ~region_running[2];
  assign load_rst          = ~region_running[3];

  assign slice_rst = ~slice_running;

endmodule
