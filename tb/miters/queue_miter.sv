// ============================================================================
// queue_miter.sv : bank queue against slice mutants 94 and 108
// ============================================================================

module queue_miter
  import vmem_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [PORTS-1:0]             arrive,
  input  logic [PORTS-1:0]             slot_store,
  input  logic [PORTS-1:0][ROW_W-1:0]  slot_row,
  input  logic [PORTS-1:0][DATA_W-1:0] slot_payload,
  input  logic                         load_ready,
  input  logic                         free_access
);

  localparam int DEPTH = QUEUE_DEPTH;

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  logic [1:0]              head_valid;
  logic [1:0]              head_store;
  logic [1:0][ROW_W-1:0]   head_row;
  logic [1:0][DATA_W-1:0]  head_payload;
  logic [1:0][PORT_W:0]    waiting;
  logic                    access;

  // The bank controller starts an access for a valid head that is a store
  // or that its return FIFO can take
`ifdef MITER_ACCESS_FREE
  assign access = free_access;
`else
  assign access = head_valid[0] & (head_store[0] | load_ready);
`endif

  vmem_bank_queue original (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .arrive       (arrive),
    .slot_store   (slot_store),
    .slot_row     (slot_row),
    .slot_payload (slot_payload),
    .access       (access),
    .load_ready   (load_ready),
    .head_valid   (head_valid[0]),
    .head_store   (head_store[0]),
    .head_row     (head_row[0]),
    .head_payload (head_payload[0]),
    .waiting      (waiting[0])
  );

  vmem_bank_queue_mutant mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .arrive       (arrive),
    .slot_store   (slot_store),
    .slot_row     (slot_row),
    .slot_payload (slot_payload),
    .access       (access),
    .load_ready   (load_ready),
    .head_valid   (head_valid[1]),
    .head_store   (head_store[1]),
    .head_row     (head_row[1]),
    .head_payload (head_payload[1]),
    .waiting      (waiting[1])
  );

  // --------------------------------------------------------------------------
  // Launch rule and credits
  // --------------------------------------------------------------------------

  // The launch unit sends a bank at most BANK_WRITES requests a cycle, and
  // the credits never let the queue overfill
  always_comb begin
    assume ($countones(arrive) <= BANK_WRITES);
    assume (rst || |original.fill_added);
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

  // Entry e holds a request when it lies less than the fill past the head
  function automatic logic occupied(int e);
    logic held = 1'b0;
    for (int h = 0; h < DEPTH; h++) begin
      for (int n = 0; n <= DEPTH; n++) begin
        held |= original.head[h] & original.fill[n] & (((e - h + DEPTH) % DEPTH) < n);
      end
    end
    return held;
  endfunction

  function automatic logic one_hot(logic [DEPTH:0] value);
    return value != '0 && (value & (value - 1'b1)) == '0;
  endfunction

  // Tail that the head and the fill give
  function automatic logic [DEPTH-1:0] expected_tail();
    logic [DEPTH-1:0] tail = '0;
    for (int h = 0; h < DEPTH; h++) begin
      for (int n = 0; n <= DEPTH; n++) begin
        tail[(h + n) % DEPTH] |= original.head[h] & original.fill[n];
      end
    end
    return tail;
  endfunction

  // The outputs are the claim. The pointers and the held entries are the
  // invariant that makes it inductive.
  always_comb begin
    if (reset_seen) begin
      assert ({head_valid[0], head_store[0], head_row[0], head_payload[0], waiting[0]} ==
              {head_valid[1], head_store[1], head_row[1], head_payload[1], waiting[1]});
      assert (original.head == mutant.head);
      assert (original.tail == mutant.tail);
      assert (original.fill == mutant.fill);
      assert (one_hot(original.head) && one_hot(original.fill));
      assert (original.tail == expected_tail());
      for (int e = 0; e < DEPTH; e++) begin
        assert (!occupied(e) || original.entry[e] == mutant.entry[e]);
      end
    end
  end

endmodule
