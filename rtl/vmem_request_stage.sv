// ============================================================================
// vmem_request_stage.sv : port row queue, ready and tag check
// ============================================================================

module vmem_request_stage
  import vmem_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_rst,
  input  logic                     scan_en,

  input  logic [PORTS-1:0]         req_valid,
  output logic [PORTS-1:0]         req_ready,
  input  logic [PORTS-1:0]         req_store,
  input  logic [PORTS*ADDR_W-1:0]  req_addr,
  input  logic [PORTS*TAG_W-1:0]   req_tag,
  input  logic [PORTS*DATA_W-1:0]  req_wdata,

  output logic                     head_full,
  output logic [PORTS-1:0]         head_valid,
  output logic [PORTS-1:0]         head_store,
  output logic [PORTS*ADDR_W-1:0]  head_addr,
  output logic [PORTS*TAG_W-1:0]   head_tag,
  output logic [PORTS*DATA_W-1:0]  head_data,
  input  logic                     advance,

  input  logic                     threshold_hit,
  input  logic [PORTS-1:0]         load_release,

  output logic [PORTS-1:0]         tag_error,
  input  logic [PORTS-1:0]         tag_error_clear
);

  localparam int SLOT_W     = 1 + TAG_W + ADDR_W + DATA_W;
  localparam int DATA_GATES = 3;
  localparam int DATA_BITS  = (DATA_W + DATA_GATES - 1) / DATA_GATES;
  localparam int SLOT_GATES = DATA_GATES + 1;
  localparam int OUTSTAND_W = TAG_W + 1;

  logic [PORTS-1:0] transfer;
  logic [PORTS-1:0] load_transfer;
  logic             push;
  logic             pop;

  logic             skid_full;
  logic [PORTS-1:0] skid_valid;
  logic             skid_stays;
  logic             skid_fills;

  logic [PORTS-1:0] ready_q;
  logic [PORTS-1:0] ready_next;
  logic [PORTS-1:0] ready_gated;
  logic [PORTS-1:0] release_q;

  logic [PORTS*TAG_W-1:0] load_count;

  // Transfers
  // The valid inputs arrive late in the cycle, so every cone below is built
  // from registered terms first and takes req_valid in its last gate.
  assign ready_gated   = ready_q & {PORTS{~port_rst}};
  assign transfer      = req_valid & ready_gated;
  assign load_transfer = transfer & ~req_store;
  assign push          = |transfer;
  assign pop           = advance & head_full;

  // The port row is the head of the queue and the skid row the tail. A row
  // enters the tail only while the head is held. The skid is never written
  // while full, because ready was dropped one cycle ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_full  <= 1'b0;
      head_valid <= '0;
      skid_full  <= 1'b0;
      skid_valid <= '0;
    end else if (skid_full) begin
      if (pop) begin
        head_valid <= skid_valid;
        skid_full  <= 1'b0;
      end
    end else if (head_full && !pop) begin
      skid_full  <= push;
      skid_valid <= transfer;
    end else begin
      head_full  <= push;
      head_valid <= transfer;
    end
  end

  // Slot registers
  // Each slot side has a clock gate for each third of the write data and
  // one for the store bit, tag and address, so that each gate's registers
  // stand together and the gate drives them without a buffer of the tree
  // below it. A gate with a tree below it is clocked that much earlier,
  // which the enable from req_valid can't afford.
  for (genvar p = 0; p < PORTS; p++) begin : g_slot
    logic [SLOT_W-1:0] incoming;
    logic [SLOT_W-1:0] head_slot;
    logic [SLOT_W-1:0] skid_slot;
    logic              head_load;
    logic              skid_load;
    logic              head_take;
    logic              head_keep;
    logic              skid_take;

    assign incoming = {req_store[p], load_count[p*TAG_W +: TAG_W], req_addr[p*ADDR_W +: ADDR_W], req_wdata[p*DATA_W +: DATA_W]};

    assign head_take = ~skid_full & ready_gated[p] & (~head_full | pop);
    assign head_keep = skid_full & pop & skid_valid[p];
    assign skid_take = ready_gated[p] & head_full & ~pop;
    assign head_load = (req_valid[p] & head_take) | head_keep;
    assign skid_load = req_valid[p] & skid_take;

    for (genvar g = 0; g < SLOT_GATES; g++) begin : g_gate
      localparam int LOW  = (g < DATA_GATES) ? g * DATA_BITS : DATA_W;
      localparam int HIGH = (g < DATA_GATES - 1) ? LOW + DATA_BITS : ((g < DATA_GATES) ? DATA_W : SLOT_W);
      localparam int BITS = HIGH - LOW;

      logic head_clk;
      logic skid_clk;

      vmem_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_load),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (head_clk)
      );

      vmem_clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (skid_load),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_slot[LOW +: BITS] <= incoming[LOW +: BITS];
      end

      always_ff @(posedge head_clk) begin
        head_slot[LOW +: BITS] <= skid_full ? skid_slot[LOW +: BITS] : incoming[LOW +: BITS];
      end
    end

    assign head_store[p]                   = head_slot[SLOT_W-1];
    assign head_tag[p*TAG_W +: TAG_W]      = head_slot[DATA_W+ADDR_W +: TAG_W];
    assign head_addr[p*ADDR_W +: ADDR_W]   = head_slot[DATA_W +: ADDR_W];
    assign head_data[p*DATA_W +: DATA_W]   = head_slot[DATA_W-1:0];
  end

  // Tag count and check
  // A load carries its port's count onward in place of its own tag, so a
  // wrong tag is recorded but never reaches the return buffer.
  for (genvar p = 0; p < PORTS; p++) begin : g_tag
    logic [TAG_W-1:0] count;
    logic             mismatch;

    assign mismatch = load_transfer[p] & (req_tag[p*TAG_W +: TAG_W] != count);

    always_ff @(posedge clk) begin
      if (rst) begin
        count        <= '0;
        tag_error[p] <= 1'b0;
      end else begin
        if (load_transfer[p]) begin
          count <= count + 1'b1;
        end
        tag_error[p] <= mismatch | (tag_error[p] & ~tag_error_clear[p]);
      end
    end

    assign load_count[p*TAG_W +: TAG_W] = count;
  end

  // Outstanding loads
  // Releases arrive one cycle late from the east edge. The late decrement
  // only holds ready low a cycle longer.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= '0;
    end else begin
      release_q <= load_release;
    end
  end

  // Checks start one edge after rst has been seen high. With a random start
  // the reset synchronizer can begin at 0, and rst only rises at the first
  // clock edge, so disable iff alone would judge a random state.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Ready is worked out for each case of this cycle's transfers ahead of
  // them: no transfer at any port, a transfer at another port, and a load
  // at this port. Without a push the skid only stays full, and with one it
  // fills behind a held head. The push, which gathers all eight ports,
  // selects last.
  assign skid_stays = skid_full & ~pop;
  assign skid_fills = skid_full ? ~pop : (head_full & ~pop);

  for (genvar p = 0; p < PORTS; p++) begin : g_limit
    logic [OUTSTAND_W-1:0] outstanding;
    logic [OUTSTAND_W-1:0] remaining;
    logic [OUTSTAND_W-1:0] remaining_load;
    logic                  room_with_load;
    logic                  room_without_load;
    logic                  ready_idle;
    logic                  ready_push;
    logic                  ready_load;

    assign remaining         = outstanding - OUTSTAND_W'(release_q[p]);
    assign remaining_load    = remaining + 1'b1;
    assign room_with_load    = remaining < OUTSTAND_W'(TAGS - 1);
    assign room_without_load = ~remaining[OUTSTAND_W-1];
    assign ready_idle        = ~threshold_hit & ~skid_stays & room_without_load;
    assign ready_push        = ~threshold_hit & ~skid_fills & room_without_load;
    assign ready_load        = ~threshold_hit & ~skid_fills & room_with_load;
    assign ready_next[p]     = push ? (load_transfer[p] ? ready_load : ready_push) : ready_idle;

    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding <= '0;
      end else begin
        outstanding <= load_transfer[p] ? remaining_load : remaining;
      end
    end

    load_limit : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) outstanding <= OUTSTAND_W'(TAGS));
  end

  // Ready
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Ready falls as soon as the core reset is asserted, ahead of the next
  // clock edge. The port reset comes from a synchronizer of its own beside
  // the ports, so this output path does not wait for the main reset tree.
  // Transfers are taken from the gated ready, because the two synchronizers
  // may release one cycle apart.
  assign req_ready = ready_gated;

  // Checks
  skid_closed : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(skid_full && push));

endmodule
