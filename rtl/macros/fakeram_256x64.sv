// ============================================================================
// fakeram_256x64.sv : behavioural model of the 256x64 bank macro
// ============================================================================

// The platform's own model ORs write data into the word, so this model
// stands in for it in every simulation. Read data is valid only in the
// cycle after a read; at all other times it is unknown.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= 'x;
    end else if (ce_in) begin
      rd_out       <= mem[addr_in];
    end else begin
      rd_out       <= 'x;
    end
  end

endmodule
