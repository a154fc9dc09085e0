// ============================================================================
// broadcast_miter.sv : broadcast register against top mutant 4
// ============================================================================

module broadcast_miter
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
  input  logic [PORTS*DATA_W-1:0]  launch_data
);

  localparam int FIELD_W = LBANK_W + 1 + ROW_W + TAG_W + DATA_W;

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  logic [1:0][SLICES*PORTS-1:0]  valid;
  logic [1:0][PORTS*LBANK_W-1:0] bank;
  logic [1:0][PORTS-1:0]         store;
  logic [1:0][PORTS*ROW_W-1:0]   row;
  logic [1:0][PORTS*TAG_W-1:0]   tag;
  logic [1:0][PORTS*DATA_W-1:0]  data;

  vmem_broadcast_register original (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .launch_valid (launch_valid),
    .launch_bank  (launch_bank),
    .launch_store (launch_store),
    .launch_row   (launch_row),
    .launch_tag   (launch_tag),
    .launch_data  (launch_data),
    .bc_valid     (valid[0]),
    .bc_bank      (bank[0]),
    .bc_store     (store[0]),
    .bc_row       (row[0]),
    .bc_tag       (tag[0]),
    .bc_data      (data[0])
  );

  vmem_broadcast_register_mutant mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .launch_valid (launch_valid),
    .launch_bank  (launch_bank),
    .launch_store (launch_store),
    .launch_row   (launch_row),
    .launch_tag   (launch_tag),
    .launch_data  (launch_data),
    .bc_valid     (valid[1]),
    .bc_bank      (bank[1]),
    .bc_store     (store[1]),
    .bc_row       (row[1]),
    .bc_tag       (tag[1]),
    .bc_data      (data[1])
  );

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // Both start from any state, so the checks begin at the first clock edge
  // that sees the reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  function automatic logic [FIELD_W-1:0] fields(int copy, int p);
    return {bank[copy][p*LBANK_W +: LBANK_W], store[copy][p], row[copy][p*ROW_W +: ROW_W],
            tag[copy][p*TAG_W +: TAG_W], data[copy][p*DATA_W +: DATA_W]};
  endfunction

  // A slice reads a slot's fields only while one of the slot's bc_valid bits
  // is set
  function automatic logic slot_valid(int p);
    logic any = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      any |= valid[0][s*PORTS + p];
    end
    return any;
  endfunction

  always_comb begin
    if (reset_seen) begin
      assert (valid[0] == valid[1]);
      for (int p = 0; p < PORTS; p++) begin
`ifdef MITER_WITHOUT_CONDITION
        assert (fields(0, p) == fields(1, p));
`else
        assert (!slot_valid(p) || fields(0, p) == fields(1, p));
`endif
      end
    end
  end

endmodule
