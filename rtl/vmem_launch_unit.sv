// ============================================================================
// vmem_launch_unit.sv : bank credits, launch check, launch register
// ============================================================================

module vmem_launch_unit
  import vmem_pkg::*;
#(
  localparam int RANK_BITS    = (PORTS - 1) * PORTS / 2,
  localparam int BANK_COUNT_W = PORT_W + 1,
  localparam int CREDIT_W     = 5
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [PORTS-1:0]              pending,
  input  logic [PORTS*SLICES-1:0]       slice_select,
  input  logic [PORTS*SLICE_BANKS-1:0]  local_select,
  input  logic [RANK_BITS-1:0]          rank_select,
  input  logic [RANK_BITS-1:0]          same_bank,
  input  logic [BANKS*BANK_COUNT_W-1:0] bank_count,
  input  logic [PORTS-1:0]              store,
  input  logic [PORTS*ROW_W-1:0]        row,
  input  logic [PORTS*TAG_W-1:0]        tag,
  input  logic [PORTS*DATA_W-1:0]       data,
  output logic                          advance,
  output logic [PORTS-1:0]              launch,

  input  logic [BANKS-1:0]              dequeue,
  input  logic [CREDIT_W-1:0]           threshold,
  output logic                          threshold_hit,

  output logic [SLICES*PORTS-1:0]       launch_valid,
  output logic [PORTS*LBANK_W-1:0]      launch_bank,
  output logic [PORTS-1:0]              launch_store,
  output logic [PORTS*ROW_W-1:0]        launch_row,
  output logic [PORTS*TAG_W-1:0]        launch_tag,
  output logic [PORTS*DATA_W-1:0]       launch_data
);

  // Checks start one edge after rst has been seen high, because a random
  // start can leave rst low until the first clock edge
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Free credits reach QUEUE_DEPTH + PORTS - 1 while a row is held, which
  // five bits cover at every depth up to 16.
  logic [PORTS-1:0]    fit [BANKS];
  logic [BANKS-1:0]    dequeue_sample;
  logic [BANKS-1:0]    dequeue_q;
  logic [BANKS-1:0]    over_threshold;
  logic [PORTS-1:0]    fits;
  logic [PORTS-1:0]    clear;
  logic                any_pending;

  // Dequeue return
  always_ff @(posedge clk) begin
    if (rst) begin
      dequeue_sample <= '0;
      dequeue_q      <= '0;
    end else begin
      dequeue_sample <= dequeue;
      dequeue_q      <= dequeue_sample;
    end
  end

  // Fit of each slot
  // Slot i fits when its bank has more free credits than its rank. The flags
  // fit[bank][k] fall with k and the rank is a thermometer, so the flag at
  // the rank is the AND of the flags up to it, and no adder is needed.
  for (genvar i = 0; i < PORTS; i++) begin : g_fit
    logic [i:0] bank_fit;

    always_comb begin
      bank_fit = '0;
      for (int k = 0; k <= i; k++) begin
        for (int s = 0; s < SLICES; s++) begin
          for (int j = 0; j < SLICE_BANKS; j++) begin
            bank_fit[k] = bank_fit[k] | (slice_select[i*SLICES + s] & local_select[i*SLICE_BANKS + j] & fit[j*SLICES + s][k]);
          end
        end
      end
    end

    if (i == 0) begin : g_first
      assign fits[i] = bank_fit[0];
    end else begin : g_ranked
      localparam int BASE = (i - 1) * i / 2;

      logic [i-1:0]    waiting_ahead;
      logic [PORT_W:0] waiting_count;
      logic            crowded;

      // A bank queue takes BANK_WRITES requests a cycle, so a slot waits
      // while that many lower slots of its bank are still pending.
      assign waiting_ahead = same_bank[BASE +: i] & pending[i-1:0];

      always_comb begin
        waiting_count = '0;
        for (int j = 0; j < i; j++) begin
          waiting_count = waiting_count + (PORT_W + 1)'(waiting_ahead[j]);
        end
      end

      assign crowded = waiting_count >= (PORT_W + 1)'(BANK_WRITES);
      assign fits[i] = bank_fit[0] & (&(bank_fit[i:1] | ~rank_select[BASE +: i])) & ~crowded;
    end
  end

  // Port-order prefix
  assign clear = ~pending | fits;

  for (genvar i = 0; i < PORTS; i++) begin : g_prefix
    assign launch[i] = pending[i] & (&clear[i:0]);
  end

  assign advance = &clear;

  // Free credits and fit flags
  // On advance the whole row is charged to its banks at once. Slots that
  // launched earlier from the same row are covered by their rank.
  assign any_pending = |pending;

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic [BANK_COUNT_W-1:0] row_share;
    logic [CREDIT_W-1:0]     free_hold;
    logic [CREDIT_W-1:0]     free_advance;
    logic [PORTS-1:0]        fit_hold;
    logic [PORTS-1:0]        fit_advance;
    logic [PORTS-1:0]        fit_reset;
    logic [PORT_W:0]         launched;
    logic [CREDIT_W-1:0]     free;
    logic [CREDIT_W-1:0]     credit;
    logic [CREDIT_W-1:0]     credit_next;

    assign row_share    = any_pending ? bank_count[b*BANK_COUNT_W +: BANK_COUNT_W] : '0;
    assign free_hold    = free + CREDIT_W'(dequeue_q[b]);
    assign free_advance = free_hold - CREDIT_W'(row_share);

    for (genvar k = 0; k < PORTS; k++) begin : g_flag
      assign fit_hold[k]    = free_hold > CREDIT_W'(k);
      assign fit_advance[k] = free_advance > CREDIT_W'(k);
      assign fit_reset[k]   = QUEUE_DEPTH > k;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        free   <= CREDIT_W'(QUEUE_DEPTH);
        fit[b] <= fit_reset;
      end else if (advance) begin
        free   <= free_advance;
        fit[b] <= fit_advance;
      end else begin
        free   <= free_hold;
        fit[b] <= fit_hold;
      end
    end

    // Credits held for the threshold, counted from the launch register
    always_comb begin
      launched = '0;
      for (int p = 0; p < PORTS; p++) begin
        launched = launched + (PORT_W + 1)'(launch_valid[(b % SLICES)*PORTS + p] && launch_bank[p*LBANK_W +: LBANK_W] == LBANK_W'(b / SLICES));
      end
    end

    assign credit_next       = credit + CREDIT_W'(launched) - CREDIT_W'(dequeue_q[b]);
    assign over_threshold[b] = credit >= threshold;

    always_ff @(posedge clk) begin
      if (rst) begin
        credit <= '0;
      end else begin
        credit <= credit_next;
      end
    end

    credit_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) credit <= CREDIT_W'(QUEUE_DEPTH));
    free_bound   : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) free < CREDIT_W'(QUEUE_DEPTH + PORTS));
    row_covered  : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !advance || free_hold >= CREDIT_W'(row_share));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_hit <= 1'b0;
    end else begin
      threshold_hit <= |over_threshold;
    end
  end

  // Launch register
  always_ff @(posedge clk) begin
    if (rst) begin
      launch_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          launch_valid[s*PORTS + p] <= launch[p] & slice_select[p*SLICES + s];
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_slot
    logic [SLICE_BANKS-1:0] local_onehot;
    logic [LBANK_W-1:0]     local_bank;
    logic [LBANK_W-1:0]     bank_q;
    logic                   store_q;
    logic [ROW_W-1:0]       row_q;
    logic [TAG_W-1:0]       tag_q;
    logic [DATA_W-1:0]      data_q;
    logic                   gated_clk;

    assign local_onehot = local_select[p*SLICE_BANKS +: SLICE_BANKS];

    always_comb begin
      local_bank = '0;
      for (int j = 0; j < SLICE_BANKS; j++) begin
        local_bank = local_bank | (LBANK_W'(j) & {LBANK_W{local_onehot[j]}});
      end
    end

    vmem_clock_gate u_gate (
      .clk     (clk),
      .enable  (launch[p]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bank_q  <= local_bank;
      store_q <= store[p];
      row_q   <= row[p*ROW_W +: ROW_W];
      tag_q   <= tag[p*TAG_W +: TAG_W];
      data_q  <= data[p*DATA_W +: DATA_W];
    end

    assign launch_bank[p*LBANK_W +: LBANK_W] = bank_q;
    assign launch_store[p]                   = store_q;
    assign launch_row[p*ROW_W +: ROW_W]      = row_q;
    assign launch_tag[p*TAG_W +: TAG_W]      = tag_q;
    assign launch_data[p*DATA_W +: DATA_W]   = data_q;
  end

endmodule
