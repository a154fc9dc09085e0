// ============================================================================
// fourstate_tb.sv : control outputs of vmem after reset from unknown
// ============================================================================

module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD    = 0.714;
  localparam real HCLK_PERIOD   = 1.25;
  localparam int  RESET_CLK     = 16;
  localparam int  RESET_HCLK    = 8;
  localparam int  IDLE_CLK      = 64;
  localparam int  PORTS         = 8;
  localparam real RUN_BOUND     = 200.0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              clk;
  logic              hclk;
  logic              rst_n;
  logic              hresetn;

  wire  [PORTS-1:0]  req_ready;
  wire  [PORTS-1:0]  ld_valid;
  wire  [63:0]       ld_data [PORTS];

  wire               hready;
  wire               hreadyout;
  wire               hresp;
  wire  [31:0]       hrdata;
  wire  [10:0]       scan_out;

  // This is the only slave on the bus
  assign hready = hreadyout;

  vmem dut (
    .clk         (clk),
    .hclk        (hclk),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .req0_valid  (1'b0),
    .req0_ready  (req_ready[0]),
    .req0_store  (1'b0),
    .req0_addr   ('0),
    .req0_tag    ('0),
    .req0_wdata  ('0),
    .ld0_valid   (ld_valid[0]),
    .ld0_data    (ld_data[0]),
    .req1_valid  (1'b0),
    .req1_ready  (req_ready[1]),
    .req1_store  (1'b0),
    .req1_addr   ('0),
    .req1_tag    ('0),
    .req1_wdata  ('0),
    .ld1_valid   (ld_valid[1]),
    .ld1_data    (ld_data[1]),
    .req2_valid  (1'b0),
    .req2_ready  (req_ready[2]),
    .req2_store  (1'b0),
    .req2_addr   ('0),
    .req2_tag    ('0),
    .req2_wdata  ('0),
    .ld2_valid   (ld_valid[2]),
    .ld2_data    (ld_data[2]),
    .req3_valid  (1'b0),
    .req3_ready  (req_ready[3]),
    .req3_store  (1'b0),
    .req3_addr   ('0),
    .req3_tag    ('0),
    .req3_wdata  ('0),
    .ld3_valid   (ld_valid[3]),
    .ld3_data    (ld_data[3]),
    .req4_valid  (1'b0),
    .req4_ready  (req_ready[4]),
    .req4_store  (1'b0),
    .req4_addr   ('0),
    .req4_tag    ('0),
    .req4_wdata  ('0),
    .ld4_valid   (ld_valid[4]),
    .ld4_data    (ld_data[4]),
    .req5_valid  (1'b0),
    .req5_ready  (req_ready[5]),
    .req5_store  (1'b0),
    .req5_addr   ('0),
    .req5_tag    ('0),
    .req5_wdata  ('0),
    .ld5_valid   (ld_valid[5]),
    .ld5_data    (ld_data[5]),
    .req6_valid  (1'b0),
    .req6_ready  (req_ready[6]),
    .req6_store  (1'b0),
    .req6_addr   ('0),
    .req6_tag    ('0),
    .req6_wdata  ('0),
    .ld6_valid   (ld_valid[6]),
    .ld6_data    (ld_data[6]),
    .req7_valid  (1'b0),
    .req7_ready  (req_ready[7]),
    .req7_store  (1'b0),
    .req7_addr   ('0),
    .req7_tag    ('0),
    .req7_wdata  ('0),
    .ld7_valid   (ld_valid[7]),
    .ld7_data    (ld_data[7]),
    .hsel        (1'b0),
    .haddr       ('0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      ('0),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic [2*PORTS+1:0] control;
  string              control_name [2*PORTS+2];
  logic               checking;
  int                 samples;
  int                 unknown;
  int                 faults;

  assign control = {hresp, hreadyout, ld_valid, req_ready};

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      control_name[p]         = $sformatf("req%0d_ready", p);
      control_name[PORTS + p] = $sformatf("ld%0d_valid", p);
    end
    control_name[2*PORTS]     = "hreadyout";
    control_name[2*PORTS + 1] = "hresp";
  end

  // Sampled at the falling edges of both clocks, away from every update
  task automatic sample(string clock);
    samples++;
    for (int bit_index = 0; bit_index < 2*PORTS + 2; bit_index++) begin
      if ($isunknown(control[bit_index])) begin
        unknown++;
        if (unknown <= 20) begin
          $error("fourstate_tb: %s is %b at %0.3f ns (%s falling)",
                 control_name[bit_index], control[bit_index], $realtime, clock);
        end
      end
    end
  endtask

  always @(negedge clk) if (checking) sample("clk");
  always @(negedge hclk) if (checking) sample("hclk");

  // ==========================================================================
  // Reset and idle
  // ==========================================================================

  int clk_edges;
  int hclk_edges;

  always @(posedge clk) if (!rst_n) clk_edges++;
  always @(posedge hclk) if (!hresetn) hclk_edges++;

  // Both resets are held for the minimum of 16 clk and 8 hclk cycles, then
  // released together at a falling clk edge.
  initial begin
    checking   = 1'b0;
    samples    = 0;
    unknown    = 0;
    faults     = 0;
    clk_edges  = 0;
    hclk_edges = 0;
    rst_n      = 1'b0;
    hresetn    = 1'b0;

    // A start with no unknown output would mean the simulator did not start
    // the registers unknown, and the check below would prove nothing
    #(0.001);
    $display("fourstate_tb: at start %0d control outputs and %0d load-data bits unknown",
             count_unknown_controls(), count_unknown_loads());
    if (count_unknown_controls() + count_unknown_loads() == 0) begin
      $error("fourstate_tb: nothing unknown at start");
      faults++;
    end

    wait (clk_edges >= RESET_CLK && hclk_edges >= RESET_HCLK);
    @(negedge clk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    $display("fourstate_tb: resets released at %0.3f ns after %0d clk and %0d hclk cycles",
             $realtime, clk_edges, hclk_edges);

`ifdef FOURSTATE_FORCE_X
    force `FOURSTATE_FORCE_X = 1'bx;
`endif

    checking = 1'b1;
    repeat (IDLE_CLK) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    // Idle values after reset
    if (ld_valid !== '0) begin
      $error("fourstate_tb: ld_valid is %b without a load", ld_valid);
      faults++;
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $error("fourstate_tb: idle bus gets hreadyout %b, hresp %b", hreadyout, hresp);
      faults++;
    end

    $display("fourstate_tb: %0d samples of %0d control outputs over %0d clk cycles, %0d unknown",
             samples, 2*PORTS + 2, IDLE_CLK, unknown);
    $display("fourstate_tb: unknown data bits: ld_data %0d, hrdata %0d",
             count_unknown_loads(), count_unknown(hrdata));
    if (unknown == 0 && faults == 0) begin
      $display("fourstate_tb: PASS");
    end else begin
      $fatal(1, "fourstate_tb: FAIL");
    end
    $finish;
  end

  // A reset wait that never ends must still end the run
  initial begin
    #(RUN_BOUND);
    $fatal(1, "fourstate_tb: no result within %0.1f ns", RUN_BOUND);
  end

  function automatic int count_unknown_controls();
    int count = 0;
    for (int bit_index = 0; bit_index < 2*PORTS + 2; bit_index++) count += $isunknown(control[bit_index]);
    return count;
  endfunction

  function automatic int count_unknown(logic [31:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) count += $isunknown(value[bit_index]);
    return count;
  endfunction

  function automatic int count_unknown_loads();
    int count = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) count += $isunknown(ld_data[p][bit_index]);
    end
    return count;
  endfunction

endmodule
