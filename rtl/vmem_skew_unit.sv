// ============================================================================
// vmem_skew_unit.sv : bank mapping and launch precompute
// ============================================================================

module vmem_skew_unit
  import vmem_pkg::*;
#(
  localparam int RANK_BITS    = (PORTS - 1) * PORTS / 2,
  localparam int BANK_COUNT_W = PORT_W + 1
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          head_full,
  input  logic [PORTS-1:0]              head_valid,
  input  logic [PORTS-1:0]              head_store,
  input  logic [PORTS*ADDR_W-1:0]       head_addr,
  input  logic [PORTS*TAG_W-1:0]        head_tag,
  input  logic [PORTS*DATA_W-1:0]       head_data,

  input  logic                          advance,
  input  logic [PORTS-1:0]              launch,

  output logic [PORTS-1:0]              pending,
  output logic [PORTS*SLICES-1:0]       slice_select,
  output logic [PORTS*SLICE_BANKS-1:0]  local_select,
  output logic [RANK_BITS-1:0]          rank_select,
  output logic [RANK_BITS-1:0]          same_bank,
  output logic [BANKS*BANK_COUNT_W-1:0] bank_count,
  output logic [PORTS-1:0]              store,
  output logic [PORTS*ROW_W-1:0]        row,
  output logic [PORTS*TAG_W-1:0]        tag,
  output logic [PORTS*DATA_W-1:0]       data
);

  // Checks start one edge after rst has been seen high, because a random
  // start can leave rst low until the first clock edge
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic [BANK_W-1:0]             bank [PORTS];
  logic [PORTS*SLICES-1:0]       slice_next;
  logic [PORTS*SLICE_BANKS-1:0]  local_next;
  logic [RANK_BITS-1:0]          rank_next;
  logic [RANK_BITS-1:0]          same_next;
  logic [BANKS*BANK_COUNT_W-1:0] count_next;
  logic [PORTS*ROW_W-1:0]        row_next;
  logic                          load;
  logic                          gated_clk;

  // Skew adder, carry-save first
  for (genvar i = 0; i < PORTS; i++) begin : g_bank
    logic [ADDR_W-1:0] addr;
    logic [BANK_W-1:0] low;
    logic [BANK_W-1:0] middle;
    logic [BANK_W-1:0] high;
    logic [BANK_W-1:0] partial_sum;
    logic [BANK_W-1:0] partial_carry;

    assign addr          = head_addr[i*ADDR_W +: ADDR_W];
    assign low           = addr[4:0];
    assign middle        = addr[9:5];
    assign high          = {1'b0, addr[13:10]};
    assign partial_sum   = low ^ middle ^ high;
    assign partial_carry = {(low[3:0] & middle[3:0]) | (low[3:0] & high[3:0]) | (middle[3:0] & high[3:0]), 1'b0};
    assign bank[i]       = partial_sum + partial_carry;

    assign row_next[i*ROW_W +: ROW_W] = addr[13:5];

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign slice_next[i*SLICES + s] = bank[i][2:0] == 3'(s);
    end

    for (genvar j = 0; j < SLICE_BANKS; j++) begin : g_local
      assign local_next[i*SLICE_BANKS + j] = bank[i][4:3] == 2'(j);
    end
  end

  // Rank within the row
  // The rank of slot i is a thermometer, with bit k - 1 set when at least k
  // lower slots of the row go to the same bank. An odd-even merge network
  // sorts the matches in fewer levels than a count and a decoder would take.
  localparam int STAGES = 19;
  localparam int FIRST  [STAGES] = '{0, 2, 4, 6, 0, 1, 4, 5, 1, 5, 0, 1, 2, 3, 2, 3, 1, 3, 5};
  localparam int SECOND [STAGES] = '{1, 3, 5, 7, 2, 3, 6, 7, 2, 6, 4, 5, 6, 7, 4, 5, 2, 4, 6};

  function automatic logic [PORTS-1:0] sort_ones(input logic [PORTS-1:0] bits);
    logic [PORTS-1:0] sorted;
    logic             upper;
    logic             lower;
    sorted = bits;
    for (int c = 0; c < STAGES; c++) begin
      upper             = sorted[FIRST[c]] | sorted[SECOND[c]];
      lower             = sorted[FIRST[c]] & sorted[SECOND[c]];
      sorted[FIRST[c]]  = upper;
      sorted[SECOND[c]] = lower;
    end
    return sorted;
  endfunction

  for (genvar i = 1; i < PORTS; i++) begin : g_rank
    localparam int BASE = (i - 1) * i / 2;

    logic [PORTS-1:0] match;

    // Only the low i bits of the sorted matches can be set
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PORTS-1:0] sorted;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar j = 0; j < PORTS; j++) begin : g_match
      if (j < i) begin : g_lower
        assign match[j] = head_valid[j] & (bank[j] == bank[i]);
      end else begin : g_upper
        assign match[j] = 1'b0;
      end
    end

    assign sorted               = sort_ones(match);
    assign rank_next[BASE +: i] = sorted[i-1:0];
    assign same_next[BASE +: i] = match[i-1:0];
  end

  // Requests per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_count
    logic [PORTS-1:0] in_bank;
    logic [1:0]       pair [PORTS/2];
    logic [2:0]       quad [PORTS/4];

    for (genvar i = 0; i < PORTS; i++) begin : g_slot
      assign in_bank[i] = head_valid[i] & slice_next[i*SLICES + b % SLICES] & local_next[i*SLICE_BANKS + b / SLICES];
    end

    for (genvar k = 0; k < PORTS/2; k++) begin : g_pair
      assign pair[k] = in_bank[2*k] + in_bank[2*k+1];
    end

    for (genvar k = 0; k < PORTS/4; k++) begin : g_quad
      assign quad[k] = pair[2*k] + pair[2*k+1];
    end

    assign count_next[b*BANK_COUNT_W +: BANK_COUNT_W] = quad[0] + quad[1];
  end

  // Stage registers
  // The stage takes a new row only when every slot of the row before has
  // launched. Launched slots are cleared, so the stage never reorders rows.
  assign load = advance & head_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (advance) begin
      pending <= head_valid;
    end else begin
      pending <= pending & ~launch;
    end
  end

  vmem_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    slice_select <= slice_next;
    local_select <= local_next;
    rank_select  <= rank_next;
    same_bank    <= same_next;
    bank_count   <= count_next;
    store        <= head_store;
    row          <= row_next;
    tag          <= head_tag;
    data         <= head_data;
  end

  // Checks
  launch_pending : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (launch & ~pending) == '0);

endmodule
