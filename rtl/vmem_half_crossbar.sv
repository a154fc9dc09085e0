// ============================================================================
// vmem_half_crossbar.sv : return words of 16 banks to 8 ports
// ============================================================================

module vmem_half_crossbar
  import vmem_pkg::*;
#(
  localparam int HALF_BANKS = BANKS / 2
)
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic [HALF_BANKS-1:0]        rt_valid,
  input  logic [HALF_BANKS*PORT_W-1:0] rt_port,
  input  logic [HALF_BANKS*TAG_W-1:0]  rt_tag,
  input  logic [HALF_BANKS*DATA_W-1:0] rt_data,
  input  logic [HALF_BANKS-1:0]        rt_next_valid,
  input  logic [HALF_BANKS*PORT_W-1:0] rt_next_port,
  output logic [HALF_BANKS-1:0]        rt_grant,

  input  logic [PORTS-1:0]             take,
  output logic [PORTS-1:0]             out_valid,
  output logic [PORTS*TAG_W-1:0]       out_tag,
  output logic [PORTS*DATA_W-1:0]      out_data
);

  // Checks start one edge after rst has been seen high, because a random
  // start can leave rst low until the first clock edge
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int GROUPS = HALF_BANKS / SLICE_BANKS;

  logic [HALF_BANKS-1:0]  candidate_valid;
  logic [HALF_BANKS-1:0]  pick           [PORTS];
  logic [PORTS-1:0]       open;
  logic [HALF_BANKS-1:0]  grant;
  logic [HALF_BANKS-1:0]  granted;

  // Round robin over four
  function automatic logic [SLICE_BANKS-1:0] first_one(input logic [SLICE_BANKS-1:0] bits);
    logic [SLICE_BANKS-1:0] found;
    logic                   lower;
    lower = 1'b0;
    for (int k = 0; k < SLICE_BANKS; k++) begin
      found[k] = bits[k] & ~lower;
      lower    = lower | bits[k];
    end
    return found;
  endfunction

  function automatic logic [SLICE_BANKS-1:0] rotate_pick(input logic [SLICE_BANKS-1:0] bits,
                                                          input logic [SLICE_BANKS-1:0] mask);
    logic [SLICE_BANKS-1:0] masked;
    masked = bits & mask;
    return (|masked) ? first_one(masked) : first_one(bits);
  endfunction

  function automatic logic [SLICE_BANKS-1:0] above(input logic [SLICE_BANKS-1:0] chosen);
    logic [SLICE_BANKS-1:0] mask;
    logic                   lower;
    lower = 1'b0;
    for (int k = 0; k < SLICE_BANKS; k++) begin
      mask[k] = lower;
      lower   = lower | chosen[k];
    end
    return mask;
  endfunction

  // Bank candidates
  // A bank granted in the cycle before still shows the word just taken as
  // its oldest, so its second word is the candidate instead. The bank has
  // switched tag and data to that word by its own copy of the grant.
  for (genvar b = 0; b < HALF_BANKS; b++) begin : g_candidate
    assign candidate_valid[b] = granted[b] ? rt_next_valid[b] : rt_valid[b];
  end

  // Arbitration per port
  // Round robin runs in two levels, among the four banks of each slice and
  // then among the slices, so that the word of each slice is selected while
  // the slices are still being arbitrated.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [HALF_BANKS-1:0]    request;
    logic [GROUPS-1:0]        group_request;
    logic [SLICE_BANKS-1:0]   inner_pick [GROUPS];
    logic [SLICE_BANKS-1:0]   inner_mask [GROUPS];
    logic [TAG_W+DATA_W-1:0]  group_word [GROUPS];
    logic [GROUPS-1:0]        outer_pick;
    logic [GROUPS-1:0]        outer_mask;
    logic                     win;
    logic [TAG_W+DATA_W-1:0]  word;
    logic [1:0]               entry_valid;
    logic [TAG_W+DATA_W-1:0]  entry_word [2];
    logic                     write_pointer;
    logic                     read_pointer;

    // Both words are decoded before the choice, and a full output queue
    // removes the port's requests, so the grant needs no gate after the pick.
    for (genvar b = 0; b < HALF_BANKS; b++) begin : g_request
      logic head_request;
      logic next_request;

      assign head_request = rt_valid[b] & (rt_port[b*PORT_W +: PORT_W] == PORT_W'(p));
      assign next_request = rt_next_valid[b] & (rt_next_port[b*PORT_W +: PORT_W] == PORT_W'(p));
      assign request[b]   = open[p] & (granted[b] ? next_request : head_request);
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_request[g] = |request[g*SLICE_BANKS +: SLICE_BANKS];
      assign inner_pick[g]    = rotate_pick(request[g*SLICE_BANKS +: SLICE_BANKS], inner_mask[g]);

      always_comb begin
        group_word[g] = '0;
        for (int j = 0; j < SLICE_BANKS; j++) begin
          group_word[g] = group_word[g] | ({(TAG_W + DATA_W){inner_pick[g][j]}} & {rt_tag[(g*SLICE_BANKS + j)*TAG_W +: TAG_W], rt_data[(g*SLICE_BANKS + j)*DATA_W +: DATA_W]});
        end
      end

      assign pick[p][g*SLICE_BANKS +: SLICE_BANKS] = inner_pick[g] & {SLICE_BANKS{outer_pick[g]}};

      // Priority restarts above the bank just granted
      always_ff @(posedge clk) begin
        if (rst) begin
          inner_mask[g] <= '0;
        end else if (win && outer_pick[g]) begin
          inner_mask[g] <= above(inner_pick[g]);
        end
      end
    end

    assign outer_pick = rotate_pick(group_request, outer_mask);
    assign open[p]    = ~&entry_valid;
    assign win        = |group_request;

    always_ff @(posedge clk) begin
      if (rst) begin
        outer_mask <= '0;
      end else if (win) begin
        outer_mask <= above(outer_pick);
      end
    end

    always_comb begin
      word = '0;
      for (int g = 0; g < GROUPS; g++) begin
        word = word | ({(TAG_W + DATA_W){outer_pick[g]}} & group_word[g]);
      end
    end

    // Output queue
    // Two entries, so that a pick never waits for this cycle's decision of
    // the merge, which depends on the other half across the die. The merge
    // pops the head at the edge.
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid   <= '0;
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
      end else begin
        for (int e = 0; e < 2; e++) begin
          entry_valid[e] <= (entry_valid[e] & ~(take[p] && read_pointer == 1'(e))) | (win && write_pointer == 1'(e));
        end
        if (win) begin
          write_pointer <= ~write_pointer;
        end
        if (take[p]) begin
          read_pointer <= ~read_pointer;
        end
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic                    gated_clk;
      logic [TAG_W+DATA_W-1:0] stored;

      vmem_clock_gate u_gate (
        .clk     (clk),
        .enable  (win && write_pointer == 1'(e)),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= word;
      end

      assign entry_word[e] = stored;
    end

    assign out_valid[p]                 = entry_valid[read_pointer];
    assign out_tag[p*TAG_W +: TAG_W]    = entry_word[read_pointer][DATA_W +: TAG_W];
    assign out_data[p*DATA_W +: DATA_W] = entry_word[read_pointer][DATA_W-1:0];
  end

  // Grants
  // Each candidate names one port, so at most one port picks a bank. The
  // pick goes to the bank unregistered. The bank registers it beside its
  // FIFO and this copy chooses the candidate, so both act one cycle later.
  always_comb begin
    grant = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant = grant | pick[p];
    end
  end

  assign rt_grant = grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= '0;
    end else begin
      granted <= grant;
    end
  end

  // Checks
  grant_candidate : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (grant & ~candidate_valid) == '0);
  take_valid      : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (take & ~out_valid) == '0);

endmodule
