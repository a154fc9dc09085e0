// ============================================================================
// vmem_slice.sv : four banks and one port's return buffer
// ============================================================================

module vmem_slice
  import vmem_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  // The scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                    scan_out,

  input  logic [PORTS-1:0]              bc_valid,
  input  logic [PORTS*LBANK_W-1:0]      bc_bank,
  input  logic [PORTS-1:0]              bc_store,
  input  logic [PORTS*ROW_W-1:0]        bc_row,
  input  logic [PORTS*TAG_W-1:0]        bc_tag,
  input  logic [PORTS*DATA_W-1:0]       bc_data,

  output logic [SLICE_BANKS-1:0]        deq_pulse,

  output logic [SLICE_BANKS-1:0]        rt_valid,
  output logic [SLICE_BANKS*PORT_W-1:0] rt_port,
  output logic [SLICE_BANKS*TAG_W-1:0]  rt_tag,
  output logic [SLICE_BANKS*DATA_W-1:0] rt_data,
  output logic [SLICE_BANKS-1:0]        rt_next_valid,
  output logic [SLICE_BANKS*PORT_W-1:0] rt_next_port,
  input  logic [SLICE_BANKS-1:0]        rt_grant,

  input  logic                          xb_valid,
  input  logic [TAG_W-1:0]              xb_tag,
  input  logic [DATA_W-1:0]             xb_data,

  output logic                          ld_valid,
  output logic [DATA_W-1:0]             ld_data,

  input  logic                          reg_sel,
  input  logic [LBANK_W-1:0]            reg_bank,
  input  logic                          reg_clear,
  output logic [COUNT_W-1:0]            reg_rdata,
  output logic                          reg_rvalid
);

  logic [SLICE_BANKS-1:0][PORTS-1:0]   arrive;
  logic [SLICE_BANKS-1:0][PORTS-1:0]   arrive_next;
  logic [PORTS-1:0]                    slot_store;
  logic [PORTS-1:0][ROW_W-1:0]         slot_row;
  logic [PORTS-1:0][TAG_W-1:0]         slot_tag;
  logic [PORTS-1:0][DATA_W-1:0]        slot_data;
  logic [PORTS-1:0][DATA_W-1:0]        slot_payload;

  logic [SLICE_BANKS-1:0]              head_valid;
  logic [SLICE_BANKS-1:0]              head_store;
  logic [SLICE_BANKS-1:0][ROW_W-1:0]   head_row;
  logic [SLICE_BANKS-1:0][DATA_W-1:0]  head_payload;
  logic [SLICE_BANKS-1:0]              access;
  logic [SLICE_BANKS-1:0]              load_ready;
  logic [SLICE_BANKS-1:0][PORT_W:0]    waiting;

  logic [SLICE_BANKS-1:0][COUNT_W-1:0] conflicts;
  logic [SLICE_BANKS-1:0]              counter_clear;
  logic                                counter_select;
  logic [LBANK_W-1:0]                  counter_bank;
  logic                                counter_erase;
  logic                                read_clk;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Slice input register
  // --------------------------------------------------------------------------

  // Only the bank decode stands ahead of the register, because the
  // broadcast takes most of the cycle to reach the slice.
  always_comb begin
    for (int j = 0; j < SLICE_BANKS; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        arrive_next[j][p] = bc_valid[p] & (bc_bank[LBANK_W*p +: LBANK_W] == LBANK_W'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive <= '0;
    end else begin
      arrive <= arrive_next;
    end
  end

  // The slot registers load in every cycle. A clock gate would need its
  // enable from bc_valid ahead of the register clocks, which the broadcast
  // does not leave time for. Slots are only read under their arrive bits.
  always_ff @(posedge clk) begin
    slot_store <= bc_store;
    slot_row   <= bc_row;
    slot_tag   <= bc_tag;
    slot_data  <= bc_data;
  end

  // A load keeps its port and tag in the low payload bits, where a store
  // keeps data, so the queues hold no separate tag field.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      slot_payload[p] = slot_data[p];
      if (!slot_store[p]) begin
        slot_payload[p][PORT_W+TAG_W-1:0] = {PORT_W'(p), slot_tag[p]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank queues
  // --------------------------------------------------------------------------

  vmem_bank_queue u_queue0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .arrive       (arrive[0]),
    .slot_store   (slot_store),
    .slot_row     (slot_row),
    .slot_payload (slot_payload),
    .access       (access[0]),
    .load_ready   (load_ready[0]),
    .head_valid   (head_valid[0]),
    .head_store   (head_store[0]),
    .head_row     (head_row[0]),
    .head_payload (head_payload[0]),
    .waiting      (waiting[0])
  );

  vmem_bank_queue u_queue1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .arrive       (arrive[1]),
    .slot_store   (slot_store),
    .slot_row     (slot_row),
    .slot_payload (slot_payload),
    .access       (access[1]),
    .load_ready   (load_ready[1]),
    .head_valid   (head_valid[1]),
    .head_store   (head_store[1]),
    .head_row     (head_row[1]),
    .head_payload (head_payload[1]),
    .waiting      (waiting[1])
  );

  vmem_bank_queue u_queue2 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .arrive       (arrive[2]),
    .slot_store   (slot_store),
    .slot_row     (slot_row),
    .slot_payload (slot_payload),
    .access       (access[2]),
    .load_ready   (load_ready[2]),
    .head_valid   (head_valid[2]),
    .head_store   (head_store[2]),
    .head_row     (head_row[2]),
    .head_payload (head_payload[2]),
    .waiting      (waiting[2])
  );

  vmem_bank_queue u_queue3 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .arrive       (arrive[3]),
    .slot_store   (slot_store),
    .slot_row     (slot_row),
    .slot_payload (slot_payload),
    .access       (access[3]),
    .load_ready   (load_ready[3]),
    .head_valid   (head_valid[3]),
    .head_store   (head_store[3]),
    .head_row     (head_row[3]),
    .head_payload (head_payload[3]),
    .waiting      (waiting[3])
  );

  // --------------------------------------------------------------------------
  // Bank controllers
  // --------------------------------------------------------------------------

  vmem_bank_controller u_bank0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid[0]),
    .head_store    (head_store[0]),
    .head_row      (head_row[0]),
    .head_payload  (head_payload[0]),
    .access        (access[0]),
    .load_ready    (load_ready[0]),
    .deq_pulse     (deq_pulse[0]),
    .rt_valid      (rt_valid[0]),
    .rt_port       (rt_port[0*PORT_W +: PORT_W]),
    .rt_tag        (rt_tag[0*TAG_W +: TAG_W]),
    .rt_data       (rt_data[0*DATA_W +: DATA_W]),
    .rt_next_valid (rt_next_valid[0]),
    .rt_next_port  (rt_next_port[0*PORT_W +: PORT_W]),
    .rt_grant      (rt_grant[0])
  );

  vmem_bank_controller u_bank1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid[1]),
    .head_store    (head_store[1]),
    .head_row      (head_row[1]),
    .head_payload  (head_payload[1]),
    .access        (access[1]),
    .load_ready    (load_ready[1]),
    .deq_pulse     (deq_pulse[1]),
    .rt_valid      (rt_valid[1]),
    .rt_port       (rt_port[1*PORT_W +: PORT_W]),
    .rt_tag        (rt_tag[1*TAG_W +: TAG_W]),
    .rt_data       (rt_data[1*DATA_W +: DATA_W]),
    .rt_next_valid (rt_next_valid[1]),
    .rt_next_port  (rt_next_port[1*PORT_W +: PORT_W]),
    .rt_grant      (rt_grant[1])
  );

  vmem_bank_controller u_bank2 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid[2]),
    .head_store    (head_store[2]),
    .head_row      (head_row[2]),
    .head_payload  (head_payload[2]),
    .access        (access[2]),
    .load_ready    (load_ready[2]),
    .deq_pulse     (deq_pulse[2]),
    .rt_valid      (rt_valid[2]),
    .rt_port       (rt_port[2*PORT_W +: PORT_W]),
    .rt_tag        (rt_tag[2*TAG_W +: TAG_W]),
    .rt_data       (rt_data[2*DATA_W +: DATA_W]),
    .rt_next_valid (rt_next_valid[2]),
    .rt_next_port  (rt_next_port[2*PORT_W +: PORT_W]),
    .rt_grant      (rt_grant[2])
  );

  vmem_bank_controller u_bank3 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid[3]),
    .head_store    (head_store[3]),
    .head_row      (head_row[3]),
    .head_payload  (head_payload[3]),
    .access        (access[3]),
    .load_ready    (load_ready[3]),
    .deq_pulse     (deq_pulse[3]),
    .rt_valid      (rt_valid[3]),
    .rt_port       (rt_port[3*PORT_W +: PORT_W]),
    .rt_tag        (rt_tag[3*TAG_W +: TAG_W]),
    .rt_data       (rt_data[3*DATA_W +: DATA_W]),
    .rt_next_valid (rt_next_valid[3]),
    .rt_next_port  (rt_next_port[3*PORT_W +: PORT_W]),
    .rt_grant      (rt_grant[3])
  );

  // --------------------------------------------------------------------------
  // Return buffer
  // --------------------------------------------------------------------------

  vmem_return_buffer u_return (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .xb_valid (xb_valid),
    .xb_tag   (xb_tag),
    .xb_data  (xb_data),
    .ld_valid (ld_valid),
    .ld_data  (ld_data)
  );

  // --------------------------------------------------------------------------
  // Conflict counters
  // --------------------------------------------------------------------------

  vmem_conflict_counter u_counter0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .waiting (waiting[0]),
    .clear   (counter_clear[0]),
    .count   (conflicts[0])
  );

  vmem_conflict_counter u_counter1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .waiting (waiting[1]),
    .clear   (counter_clear[1]),
    .count   (conflicts[1])
  );

  vmem_conflict_counter u_counter2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .waiting (waiting[2]),
    .clear   (counter_clear[2]),
    .count   (conflicts[2])
  );

  vmem_conflict_counter u_counter3 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .waiting (waiting[3]),
    .clear   (counter_clear[3]),
    .count   (conflicts[3])
  );

  // --------------------------------------------------------------------------
  // Counter read and clear
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_select <= 1'b0;
    end else begin
      counter_select <= reg_sel;
    end
  end

  always_ff @(posedge clk) begin
    counter_bank  <= reg_bank;
    counter_erase <= reg_clear;
  end

  always_comb begin
    for (int j = 0; j < SLICE_BANKS; j++) begin
      counter_clear[j] = counter_select & counter_erase & (counter_bank == LBANK_W'(j));
    end
  end

  // The value read is the one before a clear at the same edge
  vmem_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (counter_select),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= conflicts[counter_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rvalid <= 1'b0;
    end else begin
      reg_rvalid <= counter_select;
    end
  end

endmodule
