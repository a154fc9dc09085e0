// ============================================================================
// scan_capture_tb.sv : scan load, capture and unload bench of a netlist
// ============================================================================

module scan_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 10.0;
  localparam int  SHOWN  = 10;

  logic clock;

  `include "scan_capture.svh"

  // Flop state after load, before and after capture, and the flop's clock
  // pin in the high phase of the capture pulse
  logic [FLOPS-1:0] state;
  logic [FLOPS-1:0] loaded;
  logic [FLOPS-1:0] sampled_d;
  logic [FLOPS-1:0] pulsed;
  logic [FLOPS-1:0] captured;

  int load_faults;
  int capture_faults;
  int unload_faults;
  int clocked;
  int unknown_clocks;
  int unknown_captures;

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Pattern k loads bit k of each flop's code, so that no two flops of the
  // block see the same sequence and any exchange shows in the load
  function automatic logic wanted(int chain, int position, int pattern);
    int code;
    code = chain * LONGEST + position;
    return code[pattern];
  endfunction

  function automatic void fault(string kind, int pattern, int flop, logic seen, logic expected);
    int chain;
    int position;
    chain = 0;
    while (chain + 1 < CHAINS && flop >= CHAIN_START[chain + 1]) chain++;
    position = flop - CHAIN_START[chain];
    $display("scan_capture_tb: %s pattern %0d chain %0d position %0d: %b, expected %b",
             kind, pattern, chain, position, seen, expected);
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // One pass of LONGEST cycles loads pattern k and unloads the capture of
  // pattern k - 1. The first flop of a chain takes the bit that enters
  // last, and every flop inverts from SI to QN.
  task automatic shift(int pattern);
    int   position;
    logic expected;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = LONGEST - 1 - cycle;
        if (pattern < PATTERNS && position < CHAIN_LENGTH[chain]) begin
          scan_in[chain] = wanted(chain, position, pattern) ^ !position[0];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      #(PERIOD / 2);

      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle < CHAIN_LENGTH[chain]) begin
            position = CHAIN_LENGTH[chain] - 1 - cycle;
            expected = captured[CHAIN_START[chain] + position] ^ cycle[0];
            if (scan_out[chain] !== expected) begin
              unload_faults++;
              if (unload_faults <= SHOWN) begin
                fault("unload", pattern - 1, CHAIN_START[chain] + position, scan_out[chain] ^ cycle[0],
                      captured[CHAIN_START[chain] + position]);
              end
            end
          end
        end
      end

      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Load check and capture
  // --------------------------------------------------------------------------

  task automatic capture(int pattern);
    logic expected;
    read_qn(state);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        expected = wanted(chain, position, pattern);
        if (state[CHAIN_START[chain] + position] !== expected) begin
          load_faults++;
          if (load_faults <= SHOWN) begin
            fault("load", pattern, CHAIN_START[chain] + position,
                  state[CHAIN_START[chain] + position], expected);
          end
        end
      end
    end

    // Functional inputs change with the clock low, and the scan enable
    // falls before the clock gates' latches close
    scan_en = 1'b0;
    draw_inputs();
    #(PERIOD / 2);
    read_qn(loaded);
    read_d(sampled_d);
    clock = 1'b1;
    #(PERIOD / 4);
    read_clk(pulsed);
    #(PERIOD / 4);
    clock = 1'b0;
    #(PERIOD / 4);
    read_qn(captured);

    // A clocked flop holds its D inverted on QN, an unclocked one its load
    for (int flop = 0; flop < FLOPS; flop++) begin
      if ($isunknown(pulsed[flop])) begin
        unknown_clocks++;
        continue;
      end
      clocked          += pulsed[flop];
      expected          = pulsed[flop] ? ~sampled_d[flop] : loaded[flop];
      unknown_captures += $isunknown(captured[flop]);
      if (captured[flop] !== expected) begin
        capture_faults++;
        if (capture_faults <= SHOWN) begin
          fault("capture", pattern, flop, captured[flop], expected);
        end
      end
    end
    scan_en = 1'b1;
    #(PERIOD / 4);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    clock   = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    draw_inputs();
    #(PERIOD);

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      shift(pattern);
      if (pattern < PATTERNS) begin
        capture(pattern);
      end
    end

    $display("scan_capture_tb: %0d patterns, %0d load, %0d capture, %0d unload faults; %0d flops clocked, %0d unknown clocks, %0d unknown captures",
             PATTERNS, load_faults, capture_faults, unload_faults, clocked, unknown_clocks,
             unknown_captures);
    $finish;
  end

endmodule
