// ============================================================================
// vmem.sv : Denbigh-VMEM top level
// ============================================================================

module vmem
  import vmem_pkg::*;
(
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic        req0_store,
  input  logic [13:0] req0_addr,
  input  logic [5:0]  req0_tag,
  input  logic [63:0] req0_wdata,

  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic        req1_store,
  input  logic [13:0] req1_addr,
  input  logic [5:0]  req1_tag,
  input  logic [63:0] req1_wdata,

  input  logic        req2_valid,
  output logic        req2_ready,
  input  logic        req2_store,
  input  logic [13:0] req2_addr,
  input  logic [5:0]  req2_tag,
  input  logic [63:0] req2_wdata,

  input  logic        req3_valid,
  output logic        req3_ready,
  input  logic        req3_store,
  input  logic [13:0] req3_addr,
  input  logic [5:0]  req3_tag,
  input  logic [63:0] req3_wdata,

  input  logic        req4_valid,
  output logic        req4_ready,
  input  logic        req4_store,
  input  logic [13:0] req4_addr,
  input  logic [5:0]  req4_tag,
  input  logic [63:0] req4_wdata,

  input  logic        req5_valid,
  output logic        req5_ready,
  input  logic        req5_store,
  input  logic [13:0] req5_addr,
  input  logic [5:0]  req5_tag,
  input  logic [63:0] req5_wdata,

  input  logic        req6_valid,
  output logic        req6_ready,
  input  logic        req6_store,
  input  logic [13:0] req6_addr,
  input  logic [5:0]  req6_tag,
  input  logic [63:0] req6_wdata,

  input  logic        req7_valid,
  output logic        req7_ready,
  input  logic        req7_store,
  input  logic [13:0] req7_addr,
  input  logic [5:0]  req7_tag,
  input  logic [63:0] req7_wdata,

  output logic        ld0_valid,
  output logic [63:0] ld0_data,
  output logic        ld1_valid,
  output logic [63:0] ld1_data,
  output logic        ld2_valid,
  output logic [63:0] ld2_data,
  output logic        ld3_valid,
  output logic [63:0] ld3_data,
  output logic        ld4_valid,
  output logic [63:0] ld4_data,
  output logic        ld5_valid,
  output logic [63:0] ld5_data,
  output logic        ld6_valid,
  output logic [63:0] ld6_data,
  output logic        ld7_valid,
  output logic [63:0] ld7_data,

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

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out
);

  localparam int HALF_BANKS = BANKS / 2;
  localparam int RANK_BITS  = (PORTS - 1) * PORTS / 2;
  localparam int COUNT_BITS = BANKS * (PORT_W + 1);

  // Resets
  logic              rst_core;
  logic              rst_fabric;
  logic              rst_request;
  logic              rst_load;
  logic              rst_west_crossbar;
  logic              rst_east_crossbar;
  logic              rst_merge;
  logic              rst_load_registers;
  logic [SLICES-1:0] slice_rst;

  // Request ports, packed by port
  logic [PORTS-1:0]        request_valid;
  logic [PORTS-1:0]        request_ready;
  logic [PORTS-1:0]        request_store;
  logic [PORTS*ADDR_W-1:0] request_addr;
  logic [PORTS*TAG_W-1:0]  request_tag;
  logic [PORTS*DATA_W-1:0] request_wdata;

  // Head row
  logic                    head_full;
  logic [PORTS-1:0]        head_valid;
  logic [PORTS-1:0]        head_store;
  logic [PORTS*ADDR_W-1:0] head_addr;
  logic [PORTS*TAG_W-1:0]  head_tag;
  logic [PORTS*DATA_W-1:0] head_data;

  // Skew stage
  logic [PORTS-1:0]             pending;
  logic [PORTS*SLICES-1:0]      slice_select;
  logic [PORTS*SLICE_BANKS-1:0] local_select;
  logic [RANK_BITS-1:0]         rank_select;
  logic [RANK_BITS-1:0]         same_bank;
  logic [COUNT_BITS-1:0]        bank_count;
  logic [PORTS-1:0]             skew_store;
  logic [PORTS*ROW_W-1:0]       skew_row;
  logic [PORTS*TAG_W-1:0]       skew_tag;
  logic [PORTS*DATA_W-1:0]      skew_data;
  logic                         advance;
  logic [PORTS-1:0]             launch;

  // Launch register and broadcast
  logic [SLICES*PORTS-1:0]  launch_valid;
  logic [PORTS*LBANK_W-1:0] launch_bank;
  logic [PORTS-1:0]         launch_store;
  logic [PORTS*ROW_W-1:0]   launch_row;
  logic [PORTS*TAG_W-1:0]   launch_tag;
  logic [PORTS*DATA_W-1:0]  launch_data;
  logic [SLICES*PORTS-1:0]  bc_valid;
  logic [PORTS*LBANK_W-1:0] bc_bank;
  logic [PORTS-1:0]         bc_store;
  logic [PORTS*ROW_W-1:0]   bc_row;
  logic [PORTS*TAG_W-1:0]   bc_tag;
  logic [PORTS*DATA_W-1:0]  bc_data;

  // Credits
  logic [SLICES*SLICE_BANKS-1:0] slice_dequeue;
  logic [BANKS-1:0]              dequeue;
  logic [4:0]                    threshold;
  logic                          threshold_hit;

  // Return path, by slice and local bank
  logic [BANKS-1:0]        slice_rt_valid;
  logic [BANKS*PORT_W-1:0] slice_rt_port;
  logic [BANKS*TAG_W-1:0]  slice_rt_tag;
  logic [BANKS*DATA_W-1:0] slice_rt_data;
  logic [BANKS-1:0]        slice_rt_next_valid;
  logic [BANKS*PORT_W-1:0] slice_rt_next_port;
  logic [BANKS-1:0]        slice_rt_grant;

  // Half crossbars, by half bank
  logic [HALF_BANKS-1:0]        west_rt_valid;
  logic [HALF_BANKS*PORT_W-1:0] west_rt_port;
  logic [HALF_BANKS*TAG_W-1:0]  west_rt_tag;
  logic [HALF_BANKS*DATA_W-1:0] west_rt_data;
  logic [HALF_BANKS-1:0]        west_rt_next_valid;
  logic [HALF_BANKS*PORT_W-1:0] west_rt_next_port;
  logic [HALF_BANKS-1:0]        west_rt_grant;
  logic [HALF_BANKS-1:0]        east_rt_valid;
  logic [HALF_BANKS*PORT_W-1:0] east_rt_port;
  logic [HALF_BANKS*TAG_W-1:0]  east_rt_tag;
  logic [HALF_BANKS*DATA_W-1:0] east_rt_data;
  logic [HALF_BANKS-1:0]        east_rt_next_valid;
  logic [HALF_BANKS*PORT_W-1:0] east_rt_next_port;
  logic [HALF_BANKS-1:0]        east_rt_grant;

  logic [PORTS-1:0]        west_valid;
  logic [PORTS*TAG_W-1:0]  west_tag;
  logic [PORTS*DATA_W-1:0] west_data;
  logic [PORTS-1:0]        west_take;
  logic [PORTS-1:0]        east_valid;
  logic [PORTS*TAG_W-1:0]  east_tag;
  logic [PORTS*DATA_W-1:0] east_data;
  logic [PORTS-1:0]        east_take;

  logic [PORTS-1:0]        xb_valid;
  logic [PORTS*TAG_W-1:0]  xb_tag;
  logic [PORTS*DATA_W-1:0] xb_data;

  // Load data
  logic [PORTS-1:0]        slice_ld_valid;
  logic [PORTS*DATA_W-1:0] slice_ld_data;
  logic [PORTS-1:0]        ld_valid;
  logic [PORTS*DATA_W-1:0] ld_data;
  logic [PORTS-1:0]        load_release;

  // Register crossing and counter bus
  logic                      cross_request;
  logic [9:0]                cross_addr;
  logic                      cross_write;
  logic [31:0]               cross_wdata;
  logic                      cross_ack;
  logic [31:0]               cross_rdata;
  logic                      core_up;
  logic [PORTS-1:0]          tag_error;
  logic [PORTS-1:0]          tag_error_clear;
  logic [SLICES-1:0]         reg_sel;
  logic [LBANK_W-1:0]        reg_bank;
  logic                      reg_clear;
  logic [SLICES-1:0]         slice_reg_rvalid;
  logic [SLICES*COUNT_W-1:0] slice_reg_rdata;

  // ==========================================================================
  // Resets
  // ==========================================================================

  vmem_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_core)
  );

  vmem_reset_sync u_fabric_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .rst   (rst_fabric)
  );

  // Two more core synchronizers stand beside the request ports and beside
  // the load-data registers at the east edge. They clear those outputs as
  // soon as rst_n is asserted, with no path from the main reset tree.
  vmem_reset_sync u_request_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_request)
  );

  vmem_reset_sync u_load_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_load)
  );

  vmem_reset_pipeline u_reset_pipeline (
    .clk       (clk),
    .rst_n             (rst_n),
    .rst               (rst_core),
    .slice_rst         (slice_rst),
    .west_crossbar_rst (rst_west_crossbar),
    .east_crossbar_rst (rst_east_crossbar),
    .merge_rst         (rst_merge),
    .load_rst          (rst_load_registers)
  );

  // ==========================================================================
  // Request path
  // ==========================================================================

  // Port packing
  assign request_valid[0]                 = req0_valid;
  assign request_valid[1]                 = req1_valid;
  assign request_valid[2]                 = req2_valid;
  assign request_valid[3]                 = req3_valid;
  assign request_valid[4]                 = req4_valid;
  assign request_valid[5]                 = req5_valid;
  assign request_valid[6]                 = req6_valid;
  assign request_valid[7]                 = req7_valid;
  assign request_store[0]                 = req0_store;
  assign request_store[1]                 = req1_store;
  assign request_store[2]                 = req2_store;
  assign request_store[3]                 = req3_store;
  assign request_store[4]                 = req4_store;
  assign request_store[5]                 = req5_store;
  assign request_store[6]                 = req6_store;
  assign request_store[7]                 = req7_store;
  assign request_addr[0*ADDR_W +: ADDR_W]  = req0_addr;
  assign request_addr[1*ADDR_W +: ADDR_W]  = req1_addr;
  assign request_addr[2*ADDR_W +: ADDR_W]  = req2_addr;
  assign request_addr[3*ADDR_W +: ADDR_W]  = req3_addr;
  assign request_addr[4*ADDR_W +: ADDR_W]  = req4_addr;
  assign request_addr[5*ADDR_W +: ADDR_W]  = req5_addr;
  assign request_addr[6*ADDR_W +: ADDR_W]  = req6_addr;
  assign request_addr[7*ADDR_W +: ADDR_W]  = req7_addr;
  assign request_tag[0*TAG_W +: TAG_W]     = req0_tag;
  assign request_tag[1*TAG_W +: TAG_W]     = req1_tag;
  assign request_tag[2*TAG_W +: TAG_W]     = req2_tag;
  assign request_tag[3*TAG_W +: TAG_W]     = req3_tag;
  assign request_tag[4*TAG_W +: TAG_W]     = req4_tag;
  assign request_tag[5*TAG_W +: TAG_W]     = req5_tag;
  assign request_tag[6*TAG_W +: TAG_W]     = req6_tag;
  assign request_tag[7*TAG_W +: TAG_W]     = req7_tag;
  assign request_wdata[0*DATA_W +: DATA_W] = req0_wdata;
  assign request_wdata[1*DATA_W +: DATA_W] = req1_wdata;
  assign request_wdata[2*DATA_W +: DATA_W] = req2_wdata;
  assign request_wdata[3*DATA_W +: DATA_W] = req3_wdata;
  assign request_wdata[4*DATA_W +: DATA_W] = req4_wdata;
  assign request_wdata[5*DATA_W +: DATA_W] = req5_wdata;
  assign request_wdata[6*DATA_W +: DATA_W] = req6_wdata;
  assign request_wdata[7*DATA_W +: DATA_W] = req7_wdata;
  assign req0_ready                        = request_ready[0];
  assign req1_ready                        = request_ready[1];
  assign req2_ready                        = request_ready[2];
  assign req3_ready                        = request_ready[3];
  assign req4_ready                        = request_ready[4];
  assign req5_ready                        = request_ready[5];
  assign req6_ready                        = request_ready[6];
  assign req7_ready                        = request_ready[7];

  vmem_request_stage u_request_stage (
    .clk             (clk),
    .rst             (rst_core),
    .port_rst        (rst_request),
    .scan_en         (scan_en),
    .req_valid       (request_valid),
    .req_ready       (request_ready),
    .req_store       (request_store),
    .req_addr        (request_addr),
    .req_tag         (request_tag),
    .req_wdata       (request_wdata),
    .head_full       (head_full),
    .head_valid      (head_valid),
    .head_store      (head_store),
    .head_addr       (head_addr),
    .head_tag        (head_tag),
    .head_data       (head_data),
    .advance         (advance),
    .threshold_hit   (threshold_hit),
    .load_release    (load_release),
    .tag_error       (tag_error),
    .tag_error_clear (tag_error_clear)
  );

  vmem_skew_unit u_skew_unit (
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .head_full    (head_full),
    .head_valid   (head_valid),
    .head_store   (head_store),
    .head_addr    (head_addr),
    .head_tag     (head_tag),
    .head_data    (head_data),
    .advance      (advance),
    .launch       (launch),
    .pending      (pending),
    .slice_select (slice_select),
    .local_select (local_select),
    .rank_select  (rank_select),
    .same_bank    (same_bank),
    .bank_count   (bank_count),
    .store        (skew_store),
    .row          (skew_row),
    .tag          (skew_tag),
    .data         (skew_data)
  );

  // Dequeue pulses in global bank order (bank 8j + s is local bank j of slice s)
  for (genvar s = 0; s < SLICES; s++) begin : g_dequeue
    for (genvar j = 0; j < SLICE_BANKS; j++) begin : g_bank
      assign dequeue[j*SLICES + s] = slice_dequeue[s*SLICE_BANKS + j];
    end
  end

  vmem_launch_unit u_launch_unit (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .pending       (pending),
    .slice_select  (slice_select),
    .local_select  (local_select),
    .rank_select   (rank_select),
    .same_bank     (same_bank),
    .bank_count    (bank_count),
    .store         (skew_store),
    .row           (skew_row),
    .tag           (skew_tag),
    .data          (skew_data),
    .advance       (advance),
    .launch        (launch),
    .dequeue       (dequeue),
    .threshold     (threshold),
    .threshold_hit (threshold_hit),
    .launch_valid  (launch_valid),
    .launch_bank   (launch_bank),
    .launch_store  (launch_store),
    .launch_row    (launch_row),
    .launch_tag    (launch_tag),
    .launch_data   (launch_data)
  );

  vmem_broadcast_register u_broadcast_register (
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .launch_valid (launch_valid),
    .launch_bank  (launch_bank),
    .launch_store (launch_store),
    .launch_row   (launch_row),
    .launch_tag   (launch_tag),
    .launch_data  (launch_data),
    .bc_valid     (bc_valid),
    .bc_bank      (bc_bank),
    .bc_store     (bc_store),
    .bc_row       (bc_row),
    .bc_tag       (bc_tag),
    .bc_data      (bc_data)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // The scan chains are stitched in the layout, so scan ports stay open in
  // the RTL.
  assign scan_out = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  vmem_slice u_slice0 (
    .clk           (clk),
    .rst           (slice_rst[0]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (),
    .bc_valid      (bc_valid[0*PORTS +: PORTS]),
    .bc_bank       (bc_bank),
    .bc_store      (bc_store),
    .bc_row        (bc_row),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .deq_pulse     (slice_dequeue[0*SLICE_BANKS +: SLICE_BANKS]),
    .rt_valid      (slice_rt_valid[0*SLICE_BANKS +: SLICE_BANKS]),
    .rt_port       (slice_rt_port[0*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_tag        (slice_rt_tag[0*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W]),
    .rt_data       (slice_rt_data[0*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W]),
    .rt_next_valid (slice_rt_next_valid[0*SLICE_BANKS +: SLICE_BANKS]),
    .rt_next_port  (slice_rt_next_port[0*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_grant      (slice_rt_grant[0*SLICE_BANKS +: SLICE_BANKS]),
    .xb_valid      (xb_valid[0]),
    .xb_tag        (xb_tag[0*TAG_W +: TAG_W]),
    .xb_data       (xb_data[0*DATA_W +: DATA_W]),
    .ld_valid      (slice_ld_valid[0]),
    .ld_data       (slice_ld_data[0*DATA_W +: DATA_W]),
    .reg_sel       (reg_sel[0]),
    .reg_bank      (reg_bank),
    .reg_clear     (reg_clear),
    .reg_rdata     (slice_reg_rdata[0*COUNT_W +: COUNT_W]),
    .reg_rvalid    (slice_reg_rvalid[0])
  );

  vmem_slice u_slice1 (
    .clk           (clk),
    .rst           (slice_rst[1]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (),
    .bc_valid      (bc_valid[1*PORTS +: PORTS]),
    .bc_bank       (bc_bank),
    .bc_store      (bc_store),
    .bc_row        (bc_row),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .deq_pulse     (slice_dequeue[1*SLICE_BANKS +: SLICE_BANKS]),
    .rt_valid      (slice_rt_valid[1*SLICE_BANKS +: SLICE_BANKS]),
    .rt_port       (slice_rt_port[1*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_tag        (slice_rt_tag[1*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W]),
    .rt_data       (slice_rt_data[1*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W]),
    .rt_next_valid (slice_rt_next_valid[1*SLICE_BANKS +: SLICE_BANKS]),
    .rt_next_port  (slice_rt_next_port[1*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_grant      (slice_rt_grant[1*SLICE_BANKS +: SLICE_BANKS]),
    .xb_valid      (xb_valid[1]),
    .xb_tag        (xb_tag[1*TAG_W +: TAG_W]),
    .xb_data       (xb_data[1*DATA_W +: DATA_W]),
    .ld_valid      (slice_ld_valid[1]),
    .ld_data       (slice_ld_data[1*DATA_W +: DATA_W]),
    .reg_sel       (reg_sel[1]),
    .reg_bank      (reg_bank),
    .reg_clear     (reg_clear),
    .reg_rdata     (slice_reg_rdata[1*COUNT_W +: COUNT_W]),
    .reg_rvalid    (slice_reg_rvalid[1])
  );

  vmem_slice u_slice2 (
    .clk           (clk),
    .rst           (slice_rst[2]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (),
    .bc_valid      (bc_valid[2*PORTS +: PORTS]),
    .bc_bank       (bc_bank),
    .bc_store      (bc_store),
    .bc_row        (bc_row),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .deq_pulse     (slice_dequeue[2*SLICE_BANKS +: SLICE_BANKS]),
    .rt_valid      (slice_rt_valid[2*SLICE_BANKS +: SLICE_BANKS]),
    .rt_port       (slice_rt_port[2*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_tag        (slice_rt_tag[2*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W]),
    .rt_data       (slice_rt_data[2*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W]),
    .rt_next_valid (slice_rt_next_valid[2*SLICE_BANKS +: SLICE_BANKS]),
    .rt_next_port  (slice_rt_next_port[2*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_grant      (slice_rt_grant[2*SLICE_BANKS +: SLICE_BANKS]),
    .xb_valid      (xb_valid[2]),
    .xb_tag        (xb_tag[2*TAG_W +: TAG_W]),
    .xb_data       (xb_data[2*DATA_W +: DATA_W]),
    .ld_valid      (slice_ld_valid[2]),
    .ld_data       (slice_ld_data[2*DATA_W +: DATA_W]),
    .reg_sel       (reg_sel[2]),
    .reg_bank      (reg_bank),
    .reg_clear     (reg_clear),
    .reg_rdata     (slice_reg_rdata[2*COUNT_W +: COUNT_W]),
    .reg_rvalid    (slice_reg_rvalid[2])
  );

  vmem_slice u_slice3 (
    .clk           (clk),
    .rst           (slice_rst[3]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (),
    .bc_valid      (bc_valid[3*PORTS +: PORTS]),
    .bc_bank       (bc_bank),
    .bc_store      (bc_store),
    .bc_row        (bc_row),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .deq_pulse     (slice_dequeue[3*SLICE_BANKS +: SLICE_BANKS]),
    .rt_valid      (slice_rt_valid[3*SLICE_BANKS +: SLICE_BANKS]),
    .rt_port       (slice_rt_port[3*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_tag        (slice_rt_tag[3*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W]),
    .rt_data       (slice_rt_data[3*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W]),
    .rt_next_valid (slice_rt_next_valid[3*SLICE_BANKS +: SLICE_BANKS]),
    .rt_next_port  (slice_rt_next_port[3*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_grant      (slice_rt_grant[3*SLICE_BANKS +: SLICE_BANKS]),
    .xb_valid      (xb_valid[3]),
    .xb_tag        (xb_tag[3*TAG_W +: TAG_W]),
    .xb_data       (xb_data[3*DATA_W +: DATA_W]),
    .ld_valid      (slice_ld_valid[3]),
    .ld_data       (slice_ld_data[3*DATA_W +: DATA_W]),
    .reg_sel       (reg_sel[3]),
    .reg_bank      (reg_bank),
    .reg_clear     (reg_clear),
    .reg_rdata     (slice_reg_rdata[3*COUNT_W +: COUNT_W]),
    .reg_rvalid    (slice_reg_rvalid[3])
  );

  vmem_slice u_slice4 (
    .clk           (clk),
    .rst           (slice_rst[4]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (),
    .bc_valid      (bc_valid[4*PORTS +: PORTS]),
    .bc_bank       (bc_bank),
    .bc_store      (bc_store),
    .bc_row        (bc_row),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .deq_pulse     (slice_dequeue[4*SLICE_BANKS +: SLICE_BANKS]),
    .rt_valid      (slice_rt_valid[4*SLICE_BANKS +: SLICE_BANKS]),
    .rt_port       (slice_rt_port[4*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_tag        (slice_rt_tag[4*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W]),
    .rt_data       (slice_rt_data[4*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W]),
    .rt_next_valid (slice_rt_next_valid[4*SLICE_BANKS +: SLICE_BANKS]),
    .rt_next_port  (slice_rt_next_port[4*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_grant      (slice_rt_grant[4*SLICE_BANKS +: SLICE_BANKS]),
    .xb_valid      (xb_valid[4]),
    .xb_tag        (xb_tag[4*TAG_W +: TAG_W]),
    .xb_data       (xb_data[4*DATA_W +: DATA_W]),
    .ld_valid      (slice_ld_valid[4]),
    .ld_data       (slice_ld_data[4*DATA_W +: DATA_W]),
    .reg_sel       (reg_sel[4]),
    .reg_bank      (reg_bank),
    .reg_clear     (reg_clear),
    .reg_rdata     (slice_reg_rdata[4*COUNT_W +: COUNT_W]),
    .reg_rvalid    (slice_reg_rvalid[4])
  );

  vmem_slice u_slice5 (
    .clk           (clk),
    .rst           (slice_rst[5]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (),
    .bc_valid      (bc_valid[5*PORTS +: PORTS]),
    .bc_bank       (bc_bank),
    .bc_store      (bc_store),
    .bc_row        (bc_row),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .deq_pulse     (slice_dequeue[5*SLICE_BANKS +: SLICE_BANKS]),
    .rt_valid      (slice_rt_valid[5*SLICE_BANKS +: SLICE_BANKS]),
    .rt_port       (slice_rt_port[5*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_tag        (slice_rt_tag[5*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W]),
    .rt_data       (slice_rt_data[5*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W]),
    .rt_next_valid (slice_rt_next_valid[5*SLICE_BANKS +: SLICE_BANKS]),
    .rt_next_port  (slice_rt_next_port[5*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_grant      (slice_rt_grant[5*SLICE_BANKS +: SLICE_BANKS]),
    .xb_valid      (xb_valid[5]),
    .xb_tag        (xb_tag[5*TAG_W +: TAG_W]),
    .xb_data       (xb_data[5*DATA_W +: DATA_W]),
    .ld_valid      (slice_ld_valid[5]),
    .ld_data       (slice_ld_data[5*DATA_W +: DATA_W]),
    .reg_sel       (reg_sel[5]),
    .reg_bank      (reg_bank),
    .reg_clear     (reg_clear),
    .reg_rdata     (slice_reg_rdata[5*COUNT_W +: COUNT_W]),
    .reg_rvalid    (slice_reg_rvalid[5])
  );

  vmem_slice u_slice6 (
    .clk           (clk),
    .rst           (slice_rst[6]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (),
    .bc_valid      (bc_valid[6*PORTS +: PORTS]),
    .bc_bank       (bc_bank),
    .bc_store      (bc_store),
    .bc_row        (bc_row),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .deq_pulse     (slice_dequeue[6*SLICE_BANKS +: SLICE_BANKS]),
    .rt_valid      (slice_rt_valid[6*SLICE_BANKS +: SLICE_BANKS]),
    .rt_port       (slice_rt_port[6*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_tag        (slice_rt_tag[6*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W]),
    .rt_data       (slice_rt_data[6*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W]),
    .rt_next_valid (slice_rt_next_valid[6*SLICE_BANKS +: SLICE_BANKS]),
    .rt_next_port  (slice_rt_next_port[6*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_grant      (slice_rt_grant[6*SLICE_BANKS +: SLICE_BANKS]),
    .xb_valid      (xb_valid[6]),
    .xb_tag        (xb_tag[6*TAG_W +: TAG_W]),
    .xb_data       (xb_data[6*DATA_W +: DATA_W]),
    .ld_valid      (slice_ld_valid[6]),
    .ld_data       (slice_ld_data[6*DATA_W +: DATA_W]),
    .reg_sel       (reg_sel[6]),
    .reg_bank      (reg_bank),
    .reg_clear     (reg_clear),
    .reg_rdata     (slice_reg_rdata[6*COUNT_W +: COUNT_W]),
    .reg_rvalid    (slice_reg_rvalid[6])
  );

  vmem_slice u_slice7 (
    .clk           (clk),
    .rst           (slice_rst[7]),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (),
    .bc_valid      (bc_valid[7*PORTS +: PORTS]),
    .bc_bank       (bc_bank),
    .bc_store      (bc_store),
    .bc_row        (bc_row),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .deq_pulse     (slice_dequeue[7*SLICE_BANKS +: SLICE_BANKS]),
    .rt_valid      (slice_rt_valid[7*SLICE_BANKS +: SLICE_BANKS]),
    .rt_port       (slice_rt_port[7*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_tag        (slice_rt_tag[7*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W]),
    .rt_data       (slice_rt_data[7*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W]),
    .rt_next_valid (slice_rt_next_valid[7*SLICE_BANKS +: SLICE_BANKS]),
    .rt_next_port  (slice_rt_next_port[7*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]),
    .rt_grant      (slice_rt_grant[7*SLICE_BANKS +: SLICE_BANKS]),
    .xb_valid      (xb_valid[7]),
    .xb_tag        (xb_tag[7*TAG_W +: TAG_W]),
    .xb_data       (xb_data[7*DATA_W +: DATA_W]),
    .ld_valid      (slice_ld_valid[7]),
    .ld_data       (slice_ld_data[7*DATA_W +: DATA_W]),
    .reg_sel       (reg_sel[7]),
    .reg_bank      (reg_bank),
    .reg_clear     (reg_clear),
    .reg_rdata     (slice_reg_rdata[7*COUNT_W +: COUNT_W]),
    .reg_rvalid    (slice_reg_rvalid[7])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Return crossbar
  // ==========================================================================

  // The west half serves slices 0, 1, 4 and 5, the east half slices 2, 3, 6
  // and 7. Half bank 4h + j is local bank j of the half's slice h.
  for (genvar h = 0; h < SLICES / 2; h++) begin : g_half
    localparam int WEST = (h < 2) ? h : h + 2;
    localparam int EAST = WEST + 2;

    assign west_rt_valid[h*SLICE_BANKS +: SLICE_BANKS]                   = slice_rt_valid[WEST*SLICE_BANKS +: SLICE_BANKS];
    assign west_rt_port[h*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]      = slice_rt_port[WEST*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W];
    assign west_rt_tag[h*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W]         = slice_rt_tag[WEST*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W];
    assign west_rt_data[h*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W]      = slice_rt_data[WEST*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W];
    assign west_rt_next_valid[h*SLICE_BANKS +: SLICE_BANKS]              = slice_rt_next_valid[WEST*SLICE_BANKS +: SLICE_BANKS];
    assign west_rt_next_port[h*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W] = slice_rt_next_port[WEST*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W];
    assign slice_rt_grant[WEST*SLICE_BANKS +: SLICE_BANKS]               = west_rt_grant[h*SLICE_BANKS +: SLICE_BANKS];

    assign east_rt_valid[h*SLICE_BANKS +: SLICE_BANKS]                   = slice_rt_valid[EAST*SLICE_BANKS +: SLICE_BANKS];
    assign east_rt_port[h*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W]      = slice_rt_port[EAST*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W];
    assign east_rt_tag[h*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W]         = slice_rt_tag[EAST*SLICE_BANKS*TAG_W +: SLICE_BANKS*TAG_W];
    assign east_rt_data[h*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W]      = slice_rt_data[EAST*SLICE_BANKS*DATA_W +: SLICE_BANKS*DATA_W];
    assign east_rt_next_valid[h*SLICE_BANKS +: SLICE_BANKS]              = slice_rt_next_valid[EAST*SLICE_BANKS +: SLICE_BANKS];
    assign east_rt_next_port[h*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W] = slice_rt_next_port[EAST*SLICE_BANKS*PORT_W +: SLICE_BANKS*PORT_W];
    assign slice_rt_grant[EAST*SLICE_BANKS +: SLICE_BANKS]               = east_rt_grant[h*SLICE_BANKS +: SLICE_BANKS];
  end

  vmem_half_crossbar u_west_crossbar (
    .clk           (clk),
    .rst           (rst_west_crossbar),
    .scan_en       (scan_en),
    .rt_valid      (west_rt_valid),
    .rt_port       (west_rt_port),
    .rt_tag        (west_rt_tag),
    .rt_data       (west_rt_data),
    .rt_next_valid (west_rt_next_valid),
    .rt_next_port  (west_rt_next_port),
    .rt_grant      (west_rt_grant),
    .take          (west_take),
    .out_valid     (west_valid),
    .out_tag       (west_tag),
    .out_data      (west_data)
  );

  vmem_half_crossbar u_east_crossbar (
    .clk           (clk),
    .rst           (rst_east_crossbar),
    .scan_en       (scan_en),
    .rt_valid      (east_rt_valid),
    .rt_port       (east_rt_port),
    .rt_tag        (east_rt_tag),
    .rt_data       (east_rt_data),
    .rt_next_valid (east_rt_next_valid),
    .rt_next_port  (east_rt_next_port),
    .rt_grant      (east_rt_grant),
    .take          (east_take),
    .out_valid     (east_valid),
    .out_tag       (east_tag),
    .out_data      (east_data)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_merge
    vmem_merge u_merge (
      .clk        (clk),
      .rst        (rst_merge),
      .west_valid (west_valid[p]),
      .west_tag   (west_tag[p*TAG_W +: TAG_W]),
      .west_data  (west_data[p*DATA_W +: DATA_W]),
      .west_take  (west_take[p]),
      .east_valid (east_valid[p]),
      .east_tag   (east_tag[p*TAG_W +: TAG_W]),
      .east_data  (east_data[p*DATA_W +: DATA_W]),
      .east_take  (east_take[p]),
      .xb_valid   (xb_valid[p]),
      .xb_tag     (xb_tag[p*TAG_W +: TAG_W]),
      .xb_data    (xb_data[p*DATA_W +: DATA_W])
    );
  end

  // ==========================================================================
  // Load-data ports
  // ==========================================================================

  vmem_load_data_registers u_load_data_registers (
    .clk         (clk),
    .rst         (rst_load_registers),
    .port_rst    (rst_load),
    .scan_en     (scan_en),
    .slice_valid (slice_ld_valid),
    .slice_data  (slice_ld_data),
    .ld_valid    (ld_valid),
    .ld_data     (ld_data),
    .released    (load_release)
  );

  assign ld0_valid = ld_valid[0];
  assign ld1_valid = ld_valid[1];
  assign ld2_valid = ld_valid[2];
  assign ld3_valid = ld_valid[3];
  assign ld4_valid = ld_valid[4];
  assign ld5_valid = ld_valid[5];
  assign ld6_valid = ld_valid[6];
  assign ld7_valid = ld_valid[7];
  assign ld0_data  = ld_data[0*DATA_W +: DATA_W];
  assign ld1_data  = ld_data[1*DATA_W +: DATA_W];
  assign ld2_data  = ld_data[2*DATA_W +: DATA_W];
  assign ld3_data  = ld_data[3*DATA_W +: DATA_W];
  assign ld4_data  = ld_data[4*DATA_W +: DATA_W];
  assign ld5_data  = ld_data[5*DATA_W +: DATA_W];
  assign ld6_data  = ld_data[6*DATA_W +: DATA_W];
  assign ld7_data  = ld_data[7*DATA_W +: DATA_W];

  // ==========================================================================
  // Control slave and register crossing
  // ==========================================================================

  vmem_control_slave u_control_slave (
    .hclk          (hclk),
    .rst           (rst_fabric),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .cross_request (cross_request),
    .cross_addr    (cross_addr),
    .cross_write   (cross_write),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .core_up       (core_up)
  );

  vmem_register_file u_register_file (
    .clk             (clk),
    .rst             (rst_core),
    .cross_request   (cross_request),
    .cross_addr      (cross_addr),
    .cross_write     (cross_write),
    .cross_wdata     (cross_wdata),
    .cross_ack       (cross_ack),
    .cross_rdata     (cross_rdata),
    .core_up         (core_up),
    .threshold       (threshold),
    .tag_error       (tag_error),
    .tag_error_clear (tag_error_clear),
    .reg_sel         (reg_sel),
    .reg_bank        (reg_bank),
    .reg_clear       (reg_clear),
    .reg_rvalid      (slice_reg_rvalid),
    .reg_rdata       (slice_reg_rdata)
  );

endmodule
