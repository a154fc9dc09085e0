// ============================================================================
// vmem_bank_controller.sv : SRAM access and return FIFO of one bank
// ============================================================================

module vmem_bank_controller
  import vmem_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              head_valid,
  input  logic              head_store,
  input  logic [ROW_W-1:0]  head_row,
  input  logic [DATA_W-1:0] head_payload,
  output logic              access,
  output logic              load_ready,
  output logic              deq_pulse,
  output logic              rt_valid,
  output logic [PORT_W-1:0] rt_port,
  output logic [TAG_W-1:0]  rt_tag,
  output logic [DATA_W-1:0] rt_data,
  output logic              rt_next_valid,
  output logic [PORT_W-1:0] rt_next_port,
  input  logic              rt_grant
);

  // Checks start one edge after rst has been seen high, because a random
  // start can leave rst low until the first clock edge
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int LABEL_W = PORT_W + TAG_W;
  localparam int WORD_W  = LABEL_W + DATA_W;
  localparam int SLOTS   = 3;

  logic                         room;
  logic                         load;
  logic [DATA_W-1:0]            read_data;
  logic                         pending_valid;
  logic [LABEL_W-1:0]           pending_label;

  logic [SLOTS-1:0][WORD_W-1:0] word;
  logic [SLOTS-1:0]             held;
  logic [SLOTS-1:0]             kept;
  logic [SLOTS-1:0]             held_next;
  logic [SLOTS-1:0]             shift_in;
  logic [SLOTS-1:0]             push_in;
  logic [SLOTS-1:0][WORD_W-1:0] word_next;
  logic [WORD_W-1:0]            incoming;
  logic                         push;
  logic                         pop;
  logic                         grant;

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  // The crossbar's pick is registered here, beside the FIFO, so that the
  // grant that switches the offered word comes from a local flip-flop. It
  // has no reset: rt_grant sits on the slice's tightest input path, and the
  // crossbar grants nothing while this bank offers no word, which is so
  // from the first edge of reset, so the register is low when reset ends.
  always_ff @(posedge clk) begin
    grant <= rt_grant;
  end

  // --------------------------------------------------------------------------
  // SRAM access
  // --------------------------------------------------------------------------

  // A load needs room in the return FIFO. The word that the crossbar takes
  // at this edge frees its place, so a grant always gives room.
  assign load_ready = room | grant;
  assign access     = head_valid & (head_store | load_ready);
  assign load       = access & ~head_store;

  vmem_bank_ram u_ram (
    .clk        (clk),
    .select     (access),
    .write      (head_store),
    .row        (head_row),
    .write_data (head_payload),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      deq_pulse     <= 1'b0;
    end else begin
      pending_valid <= load;
      deq_pulse     <= access;
    end
  end

  // Loads carry their port and tag in the low payload bits
  always_ff @(posedge clk) begin
    pending_label <= head_payload[LABEL_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Return FIFO
  // --------------------------------------------------------------------------

  // Slot 0 is the oldest word. A grant pops it and the others move down,
  // which leaves one multiplexer between the slots and the return port.
  assign push     = pending_valid;
  assign pop      = grant;
  assign incoming = {pending_label, read_data};
  assign kept     = pop ? {1'b0, held[SLOTS-1:1]} : held;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (k < SLOTS - 1) begin
        shift_in[k] = pop & held[k+1];
      end else begin
        shift_in[k] = 1'b0;
      end
      if (k == 0) begin
        push_in[k] = push & ~kept[k];
      end else begin
        push_in[k] = push & ~kept[k] & kept[k-1];
      end
      if (shift_in[k]) begin
        word_next[k] = word[(k+1) % SLOTS];
      end else begin
        word_next[k] = incoming;
      end
      held_next[k] = kept[k] | push_in[k];
    end
  end

  // The port field is reset, so the offered ports are never unknown
  for (genvar k = 0; k < SLOTS; k++) begin : word_register
    logic                     word_clk;
    logic [PORT_W-1:0]        port;
    logic [WORD_W-PORT_W-1:0] rest;

    vmem_clock_gate u_gate (
      .clk     (clk),
      .enable  (shift_in[k] | push_in[k]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        port <= '0;
      end else begin
        port <= word_next[k][WORD_W-1 -: PORT_W];
      end
    end

    always_ff @(posedge word_clk) begin
      rest <= word_next[k][WORD_W-PORT_W-1:0];
    end

    assign word[k] = {port, rest};
  end

  // Room counts the FIFO and the load in flight against its three slots
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      room <= 1'b1;
    end else begin
      held <= held_next;
      room <= ~held_next[2] & ~(held_next[1] & load);
    end
  end

  // --------------------------------------------------------------------------
  // Return port
  // --------------------------------------------------------------------------

  // The valid bits leave from copies of their own, because the port budget
  // leaves the slice little more than clock to output.
  always_ff @(posedge clk) begin
    if (rst) begin
      rt_valid      <= 1'b0;
      rt_next_valid <= 1'b0;
    end else begin
      rt_valid      <= held_next[0];
      rt_next_valid <= held_next[1];
    end
  end

  assign rt_port      = word[0][WORD_W-1 -: PORT_W];
  assign rt_next_port = word[1][WORD_W-1 -: PORT_W];

  // The grant of the last pick switches the offered tag and data to the
  // second word, so the crossbar can take one word in every cycle.
  assign {rt_tag, rt_data} = grant ? word[1][TAG_W+DATA_W-1:0] : word[0][TAG_W+DATA_W-1:0];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  grant_on_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    ~grant | held[0]);

  offer_copy : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    (rt_valid == held[0]) && (rt_next_valid == held[1]));

  fifo_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    ~(push & ~pop & held[SLOTS-1]));

endmodule
