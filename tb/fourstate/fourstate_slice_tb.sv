// ============================================================================
// fourstate_slice_tb.sv : control outputs of vmem_slice after reset from unknown
// ============================================================================

module fourstate_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD = 0.714;
  localparam int  RESET_CLK  = 16;
  localparam int  IDLE_CLK   = 64;
  localparam int  CONTROLS   = 14;
  localparam real RUN_BOUND  = 200.0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  // The slice's reset comes from a pipeline stage of the top, which holds it
  // for at least as long as rst_n is held
  logic         clk;
  logic         rst;

  wire  [3:0]   deq_pulse;
  wire  [3:0]   rt_valid;
  wire  [11:0]  rt_port;
  wire  [23:0]  rt_tag;
  wire  [255:0] rt_data;
  wire  [3:0]   rt_next_valid;
  wire  [11:0]  rt_next_port;
  wire          ld_valid;
  wire  [63:0]  ld_data;
  wire  [31:0]  reg_rdata;
  wire          reg_rvalid;
  wire  [1:0]   scan_out;

  vmem_slice dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .bc_valid      ('0),
    .bc_bank       ('0),
    .bc_store      ('0),
    .bc_row        ('0),
    .bc_tag        ('0),
    .bc_data       ('0),
    .deq_pulse     (deq_pulse),
    .rt_valid      (rt_valid),
    .rt_port       (rt_port),
    .rt_tag        (rt_tag),
    .rt_data       (rt_data),
    .rt_next_valid (rt_next_valid),
    .rt_next_port  (rt_next_port),
    .rt_grant      ('0),
    .xb_valid      (1'b0),
    .xb_tag        ('0),
    .xb_data       ('0),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .reg_sel       (1'b0),
    .reg_bank      ('0),
    .reg_clear     (1'b0),
    .reg_rdata     (reg_rdata),
    .reg_rvalid    (reg_rvalid)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic [CONTROLS-1:0] control;
  logic                checking;
  int                  samples;
  int                  unknown;
  int                  faults;

  assign control = {reg_rvalid, ld_valid, rt_next_valid, rt_valid, deq_pulse};

  function automatic string control_name(int bit_index);
    if (bit_index < 4)  return $sformatf("deq_pulse[%0d]", bit_index);
    if (bit_index < 8)  return $sformatf("rt_valid[%0d]", bit_index - 4);
    if (bit_index < 12) return $sformatf("rt_next_valid[%0d]", bit_index - 8);
    if (bit_index == 12) return "ld_valid";
    return "reg_rvalid";
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          unknown++;
          if (unknown <= 20) begin
            $error("fourstate_slice_tb: %s is %b at %0.3f ns", control_name(bit_index),
                   control[bit_index], $realtime);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Reset and idle
  // ==========================================================================

  initial begin
    checking = 1'b0;
    samples  = 0;
    unknown  = 0;
    faults   = 0;
    rst      = 1'b1;

    #(0.001);
    $display("fourstate_slice_tb: at start %0d control outputs unknown",
             $countbits(control, 1'bx, 1'bz));
    if (!$isunknown(control) && !$isunknown(ld_data)) begin
      $error("fourstate_slice_tb: nothing unknown at start");
      faults++;
    end

    repeat (RESET_CLK) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    $display("fourstate_slice_tb: reset released at %0.3f ns after %0d clk cycles",
             $realtime, RESET_CLK);

`ifdef FOURSTATE_FORCE_X
    force `FOURSTATE_FORCE_X = 1'bx;
`endif

    checking = 1'b1;
    repeat (IDLE_CLK) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    if ({reg_rvalid, ld_valid, rt_next_valid, rt_valid, deq_pulse} !== '0) begin
      $error("fourstate_slice_tb: idle outputs %b without a request", control);
      faults++;
    end

    $display("fourstate_slice_tb: %0d samples of %0d control outputs over %0d clk cycles, %0d unknown",
             samples, CONTROLS, IDLE_CLK, unknown);
    $display("fourstate_slice_tb: unknown data bits: ld_data %0d, rt_data %0d, reg_rdata %0d",
             $countbits(ld_data, 1'bx, 1'bz), $countbits(rt_data, 1'bx, 1'bz),
             $countbits(reg_rdata, 1'bx, 1'bz));
    if (unknown == 0 && faults == 0) begin
      $display("fourstate_slice_tb: PASS");
    end else begin
      $fatal(1, "fourstate_slice_tb: FAIL");
    end
    $finish;
  end

  initial begin
    #(RUN_BOUND);
    $fatal(1, "fourstate_slice_tb: no result within %0.1f ns", RUN_BOUND);
  end

endmodule
