// ============================================================================
// vmem_bank_queue.sv : request queue of one bank
// ============================================================================

module vmem_bank_queue
  import vmem_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [PORTS-1:0]             arrive,
  input  logic [PORTS-1:0]             slot_store,
  input  logic [PORTS-1:0][ROW_W-1:0]  slot_row,
  input  logic [PORTS-1:0][DATA_W-1:0] slot_payload,
  input  logic                         access,
  input  logic                         load_ready,
  output logic                         head_valid,
  output logic                         head_store,
  output logic [ROW_W-1:0]             head_row,
  output logic [DATA_W-1:0]            head_payload,
  output logic [PORT_W:0]              waiting
);

  localparam int DEPTH   = QUEUE_DEPTH;
  localparam int ENTRY_W = 1 + ROW_W + DATA_W;

  // Pointers are one-hot, so a move is a rotation
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input int amount);
    logic [DEPTH-1:0] rotated;
    for (int e = 0; e < DEPTH; e++) begin
      rotated[e] = pointer[(e + PORTS * DEPTH - amount) % DEPTH];
    end
    return rotated;
  endfunction

  logic [DEPTH-1:0]              head;
  logic [DEPTH-1:0]              tail;
  logic [DEPTH:0]                fill;
  logic                          empty;
  logic [DEPTH-1:0][ENTRY_W-1:0] entry;

  logic [PORTS-1:0][ENTRY_W-1:0]       slot_entry;
  logic [PORTS-1:0][PORT_W-1:0]        rank;
  logic [BANK_WRITES-1:0][PORTS-1:0]   ranked;
  logic [BANK_WRITES-1:0][ENTRY_W-1:0] arrival_entry;
  logic [BANK_WRITES-1:0]              beyond;
  logic [BANK_WRITES:0]                arrived_exactly;
  logic [PORT_W:0]                     arrivals;
  logic [DEPTH-1:0]                    entry_write;
  logic [DEPTH-1:0][ENTRY_W-1:0]       entry_next;
  logic [ENTRY_W-1:0]                  head_entry;
  logic                                direct;
  logic                                passing;
  logic [DEPTH-1:0]                    head_next;
  logic [DEPTH-1:0]                    tail_next;
  logic [DEPTH:0]                      fill_added;
  logic [DEPTH:0]                      fill_next;

  // --------------------------------------------------------------------------
  // Arrivals
  // --------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      slot_entry[p] = {slot_store[p], slot_row[p], slot_payload[p]};
    end
  end

  // Port-order rank of each arrival among this bank's arrivals
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rank[p] = '0;
      for (int q = 0; q < p; q++) begin
        rank[p] = rank[p] + PORT_W'(arrive[q]);
      end
    end
  end

  // Arrivals in port order, at most BANK_WRITES of them
  always_comb begin
    for (int k = 0; k < BANK_WRITES; k++) begin
      arrival_entry[k] = '0;
      for (int p = 0; p < PORTS; p++) begin
        ranked[k][p]     = arrive[p] & (rank[p] == PORT_W'(k));
        arrival_entry[k] = arrival_entry[k] | ({ENTRY_W{ranked[k][p]}} & slot_entry[p]);
      end
      beyond[k] = |ranked[k];
    end
  end

  always_comb begin
    arrivals = '0;
    for (int k = 0; k < BANK_WRITES; k++) begin
      arrivals = arrivals + (PORT_W+1)'(beyond[k]);
    end
    arrived_exactly[0] = ~beyond[0];
    for (int k = 1; k < BANK_WRITES; k++) begin
      arrived_exactly[k] = beyond[k-1] & ~beyond[k];
    end
    arrived_exactly[BANK_WRITES] = beyond[BANK_WRITES-1];
  end

  // --------------------------------------------------------------------------
  // Queue write
  // --------------------------------------------------------------------------

  // Every arrival is written, also the one that goes straight to the SRAM.
  // Its entry is freed at the same edge, which keeps the write side free of
  // the late access decision. The clock enable of that entry is dropped when
  // a load could go as well, which needs no look at the arrival's store bit.
  // A store that passes a full return FIFO writes its entry in vain.
  assign direct  = empty & access;
  assign passing = empty & beyond[0] & load_ready;

  // Arrival k goes to the entry k places past the tail
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_next[e]  = '0;
      entry_write[e] = 1'b0;
      for (int k = 0; k < BANK_WRITES; k++) begin
        entry_next[e]  = entry_next[e] | ({ENTRY_W{tail[(e + DEPTH - k) % DEPTH]}} & arrival_entry[k]);
        entry_write[e] = entry_write[e] | (tail[(e + DEPTH - k) % DEPTH] & beyond[k]);
      end
      entry_write[e] = entry_write[e] & ~(passing & tail[e]);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : entry_register
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    vmem_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write[e]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_next[e];
    end

    assign entry[e] = stored;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  // An empty queue offers its lowest arrival directly
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_entry = head_entry | ({ENTRY_W{head[e]}} & entry[e]);
    end
  end

  assign head_valid                           = ~empty | beyond[0];
  assign {head_store, head_row, head_payload} = empty ? arrival_entry[0] : head_entry;
  assign waiting                              = arrivals - (PORT_W+1)'(direct);

  // --------------------------------------------------------------------------
  // Pointers and fill
  // --------------------------------------------------------------------------

  always_comb begin
    tail_next = '0;
    for (int k = 0; k <= BANK_WRITES; k++) begin
      tail_next = tail_next | ({DEPTH{arrived_exactly[k]}} & rotate(tail, k));
    end
  end

  // The fill is one-hot, so the late access decision is the last step
  always_comb begin
    fill_added = '0;
    for (int k = 0; k <= BANK_WRITES; k++) begin
      fill_added = fill_added | ({(DEPTH+1){arrived_exactly[k]}} & (fill << k));
    end
  end

  assign head_next = access ? rotate(head, 1) : head;
  assign fill_next = access ? (fill_added >> 1) : fill_added;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      fill <= (DEPTH+1)'(1);
    end else begin
      head <= head_next;
      tail <= tail_next;
      fill <= fill_next;
    end
  end

  assign empty = fill[0];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checks start one edge after rst has been seen high. With a random start
  // the reset flip-flops can begin at 0, and rst only rises at the first
  // clock edge, so disable iff alone would judge a random state.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Credits at the top bound what is launched to the bank. An overflow
  // shifts the fill bit out.
  queue_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    $onehot(fill) |-> |fill_added);

  // The launch unit sends a bank at most BANK_WRITES requests a cycle
  arrivals_within_writes : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    $countones(arrive) <= BANK_WRITES);

  access_without_head : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    ~access | head_valid);

endmodule
