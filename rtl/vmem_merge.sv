// ============================================================================
// vmem_merge.sv : joins the two half crossbars for one port
// ============================================================================

module vmem_merge
  import vmem_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              west_valid,
  input  logic [TAG_W-1:0]  west_tag,
  input  logic [DATA_W-1:0] west_data,
  output logic              west_take,

  input  logic              east_valid,
  input  logic [TAG_W-1:0]  east_tag,
  input  logic [DATA_W-1:0] east_data,
  output logic              east_take,

  output logic              xb_valid,
  output logic [TAG_W-1:0]  xb_tag,
  output logic [DATA_W-1:0] xb_data
);

  logic prefer_east;
  logic choose_east;

  // Alternate while both halves hold a word. The half not taken keeps its
  // word for the next cycle.
  assign choose_east = east_valid & (~west_valid | prefer_east);
  assign east_take   = choose_east;
  assign west_take   = west_valid & ~choose_east;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_east <= 1'b0;
    end else if (west_valid && east_valid) begin
      prefer_east <= ~prefer_east;
    end
  end

  assign xb_valid = west_valid | east_valid;
  assign xb_tag   = choose_east ? east_tag : west_tag;
  assign xb_data  = choose_east ? east_data : west_data;

endmodule
