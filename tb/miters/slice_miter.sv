// ============================================================================
// slice_miter.sv : slice read data against slice mutant 4
// ============================================================================

module slice_miter
  import vmem_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [1:0]                    scan_in,
  input  logic [PORTS-1:0]              bc_valid,
  input  logic [PORTS*LBANK_W-1:0]      bc_bank,
  input  logic [PORTS-1:0]              bc_store,
  input  logic [PORTS*ROW_W-1:0]        bc_row,
  input  logic [PORTS*TAG_W-1:0]        bc_tag,
  input  logic [PORTS*DATA_W-1:0]       bc_data,
  input  logic [SLICE_BANKS-1:0]        rt_grant,
  input  logic                          xb_valid,
  input  logic [TAG_W-1:0]              xb_tag,
  input  logic [DATA_W-1:0]             xb_data,
  input  logic                          reg_sel,
  input  logic [LBANK_W-1:0]            reg_bank,
  input  logic                          reg_clear
);

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  logic [1:0][COUNT_W-1:0] reg_rdata;
  logic [1:0]              reg_rvalid;

  vmem_slice original (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (),
    .bc_valid   (bc_valid),
    .bc_bank    (bc_bank),
    .bc_store   (bc_store),
    .bc_row     (bc_row),
    .bc_tag     (bc_tag),
    .bc_data    (bc_data),
    .deq_pulse  (),
    .rt_valid   (),
    .rt_port    (),
    .rt_tag     (),
    .rt_data    (),
    .rt_next_valid (),
    .rt_next_port  (),
    .rt_grant   (rt_grant),
    .xb_valid   (xb_valid),
    .xb_tag     (xb_tag),
    .xb_data    (xb_data),
    .ld_valid   (),
    .ld_data    (),
    .reg_sel    (reg_sel),
    .reg_bank   (reg_bank),
    .reg_clear  (reg_clear),
    .reg_rdata  (reg_rdata[0]),
    .reg_rvalid (reg_rvalid[0])
  );

  vmem_slice_mutant mutant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (),
    .bc_valid   (bc_valid),
    .bc_bank    (bc_bank),
    .bc_store   (bc_store),
    .bc_row     (bc_row),
    .bc_tag     (bc_tag),
    .bc_data    (bc_data),
    .deq_pulse  (),
    .rt_valid   (),
    .rt_port    (),
    .rt_tag     (),
    .rt_data    (),
    .rt_next_valid (),
    .rt_next_port  (),
    .rt_grant   (rt_grant),
    .xb_valid   (xb_valid),
    .xb_tag     (xb_tag),
    .xb_data    (xb_data),
    .ld_valid   (),
    .ld_data    (),
    .reg_sel    (reg_sel),
    .reg_bank   (reg_bank),
    .reg_clear  (reg_clear),
    .reg_rdata  (reg_rdata[1]),
    .reg_rvalid (reg_rvalid[1])
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // The mutation lies behind the counters, which read nothing of reg_rdata,
  // so both copies count alike. The proof script cuts the counters loose,
  // which leaves them free here but equal.
  always_comb begin
    assume (original.conflicts == mutant.conflicts);
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (reg_rvalid[0] == reg_rvalid[1]);
`ifdef MITER_WITHOUT_CONDITION
      assert (reg_rdata[0] == reg_rdata[1]);
`else
      assert (!reg_rvalid[0] || reg_rdata[0] == reg_rdata[1]);
`endif
      assert (original.counter_select == mutant.counter_select);
      assert (original.counter_bank == mutant.counter_bank);
    end
  end

endmodule
