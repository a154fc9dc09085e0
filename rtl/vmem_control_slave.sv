// ============================================================================
// vmem_control_slave.sv : AHB-Lite slave on the fabric clock
// ============================================================================

module vmem_control_slave (
  input  logic        hclk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        cross_request,
  output logic [9:0]  cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        core_up
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;

  logic ack_seen;
  logic core_seen;
  logic start;
  logic legal;
  logic hold_address;
  logic raise_request;
  logic complete;
  logic finish;
  logic gated_clk;

  // Synchronizers
  // Both keep sampling through a fabric reset, so that the first transfer
  // after it sees the core's state and the acknowledge of any access that
  // was cut off.
  vmem_sync u_ack_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (cross_ack),
    .q   (ack_seen)
  );

  vmem_sync u_core_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_up),
    .q   (core_seen)
  );

  // Address phase
  assign start = hsel & hready & (htrans == NONSEQ || htrans == SEQ) & (state == IDLE || state == ERROR_SECOND);
  assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  // Transfer sequence
  // A request is raised only after the acknowledge of the one before has
  // fallen, which keeps the handshake four-phase. An acknowledge that has
  // arrived wins over a core reset seen at the same time.
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (start) begin
          state_next = (legal && core_seen) ? DATA : ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      DATA: begin
        if (!core_seen) begin
          state_next = ERROR_FIRST;
        end else if (!ack_seen) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (ack_seen) begin
          state_next = IDLE;
        end else if (!core_seen) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign hold_address  = ~rst & start & legal & core_seen;
  assign raise_request = ~rst & (state == DATA) & core_seen & ~ack_seen;
  assign complete      = (state == WAIT) & ack_seen;
  assign finish        = (state == WAIT) & (ack_seen | ~core_seen);

  always_ff @(posedge hclk) begin
    if (rst) begin
      cross_request <= 1'b0;
    end else if (raise_request) begin
      cross_request <= 1'b1;
    end else if (finish) begin
      cross_request <= 1'b0;
    end
  end

  // Held crossing fields
  // These have no reset and no clock gate, so that a reset of either domain
  // leaves them as the core may still be reading them.
  always_ff @(posedge hclk) begin
    if (hold_address) begin
      cross_addr  <= haddr[11:2];
      cross_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (raise_request) begin
      cross_wdata <= hwdata;
    end
  end

  // Read data
  vmem_clock_gate u_rdata_gate (
    .clk     (hclk),
    .enable  (complete),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hrdata <= '0;
    end else begin
      hrdata <= cross_rdata;
    end
  end

  // Response
  // The reset terms hold the bus ready from the moment hresetn is asserted.
  assign hreadyout = (state == IDLE) | (state == ERROR_SECOND) | rst;
  assign hresp     = ((state == ERROR_FIRST) | (state == ERROR_SECOND)) & ~rst;

endmodule
