// ============================================================================
// scan_shift_tb.sv : scan shift bench of a level's netlist
// ============================================================================

`include "scan_shift.svh"

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = `SCAN_CHAINS;
  localparam int  CYCLES = `SCAN_CYCLES;
  localparam real PERIOD = 10.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;
  string             response_file;
  integer            response;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  // Both clocks of the top come from one source, as no chain mixes them.
  // Other inputs stay open, because the scan enable selects the scan input
  // of every flop.
`ifdef SCAN_LEVEL_vmem
  vmem dut (
    .clk      (clk),
    .hclk     (clk),
    .rst_n    (1'b1),
    .hresetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  vmem_slice dut (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each cycle applies one stimulus row and records the outputs just before
  // the rising edge, so a chain of n flops returns row t at cycle t + n.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_shift_tb: +stimulus= and +response= are required");
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end

    clk     = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #(PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2);
      $fwrite(response, "%b\n", scan_out);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    $fclose(response);
    $display("scan_shift_tb: %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
