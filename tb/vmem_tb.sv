// ============================================================================
// vmem_tb.sv : self-checking top-level testbench of Denbigh-VMEM
// ============================================================================

module vmem_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vmem_pkg::*;
  import vmem_model_pkg::*;
  import vmem_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int         AHB_WAIT_BOUND = 40;
  localparam int         READY_BOUND    = 200;
  localparam real        HCLK_PERIOD    = 1.25;


  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              clk;
  logic              hclk;
  logic              rst_n;
  logic              hresetn;

  logic [PORTS-1:0]  req_valid;
  wire  [PORTS-1:0]  req_ready;
  logic [PORTS-1:0]  req_store;
  logic [13:0]       req_addr  [PORTS];
  logic [5:0]        req_tag   [PORTS];
  logic [63:0]       req_wdata [PORTS];
  wire  [PORTS-1:0]  ld_valid;
  wire  [63:0]       ld_data   [PORTS];

  logic              hsel;
  logic [11:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [2:0]        hsize;
  logic [31:0]       hwdata;
  wire               hready;
  wire               hreadyout;
  wire               hresp;
  wire  [31:0]       hrdata;
  logic              hready_low;

  logic              scan_en;
  logic [10:0]       scan_in;
  wire  [10:0]       scan_out;

  // Another slave on the bus can hold hready low
  assign hready = hready_low ? 1'b0 : hreadyout;

  vmem dut (
    .clk         (clk),
    .hclk        (hclk),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .req0_valid  (req_valid[0]),
    .req0_ready  (req_ready[0]),
    .req0_store  (req_store[0]),
    .req0_addr   (req_addr[0]),
    .req0_tag    (req_tag[0]),
    .req0_wdata  (req_wdata[0]),
    .ld0_valid   (ld_valid[0]),
    .ld0_data    (ld_data[0]),
    .req1_valid  (req_valid[1]),
    .req1_ready  (req_ready[1]),
    .req1_store  (req_store[1]),
    .req1_addr   (req_addr[1]),
    .req1_tag    (req_tag[1]),
    .req1_wdata  (req_wdata[1]),
    .ld1_valid   (ld_valid[1]),
    .ld1_data    (ld_data[1]),
    .req2_valid  (req_valid[2]),
    .req2_ready  (req_ready[2]),
    .req2_store  (req_store[2]),
    .req2_addr   (req_addr[2]),
    .req2_tag    (req_tag[2]),
    .req2_wdata  (req_wdata[2]),
    .ld2_valid   (ld_valid[2]),
    .ld2_data    (ld_data[2]),
    .req3_valid  (req_valid[3]),
    .req3_ready  (req_ready[3]),
    .req3_store  (req_store[3]),
    .req3_addr   (req_addr[3]),
    .req3_tag    (req_tag[3]),
    .req3_wdata  (req_wdata[3]),
    .ld3_valid   (ld_valid[3]),
    .ld3_data    (ld_data[3]),
    .req4_valid  (req_valid[4]),
    .req4_ready  (req_ready[4]),
    .req4_store  (req_store[4]),
    .req4_addr   (req_addr[4]),
    .req4_tag    (req_tag[4]),
    .req4_wdata  (req_wdata[4]),
    .ld4_valid   (ld_valid[4]),
    .ld4_data    (ld_data[4]),
    .req5_valid  (req_valid[5]),
    .req5_ready  (req_ready[5]),
    .req5_store  (req_store[5]),
    .req5_addr   (req_addr[5]),
    .req5_tag    (req_tag[5]),
    .req5_wdata  (req_wdata[5]),
    .ld5_valid   (ld_valid[5]),
    .ld5_data    (ld_data[5]),
    .req6_valid  (req_valid[6]),
    .req6_ready  (req_ready[6]),
    .req6_store  (req_store[6]),
    .req6_addr   (req_addr[6]),
    .req6_tag    (req_tag[6]),
    .req6_wdata  (req_wdata[6]),
    .ld6_valid   (ld_valid[6]),
    .ld6_data    (ld_data[6]),
    .req7_valid  (req_valid[7]),
    .req7_ready  (req_ready[7]),
    .req7_store  (req_store[7]),
    .req7_addr   (req_addr[7]),
    .req7_tag    (req_tag[7]),
    .req7_wdata  (req_wdata[7]),
    .ld7_valid   (ld_valid[7]),
    .ld7_data    (ld_data[7]),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string        test_name        = "workload";
  int           seed             = 1;
  real          clk_period       = 0.714;
  real          hclk_phase       = 0.0;
  real          reset_length     = 0.0;
  real          watchdog_ns      = 100000.0;

  vmem_model    model;
  random_source random;
  stimulus      stim;
  scoreboard    board;

  bit           checks_on        = 1'b0;
  bit           trace            = 1'b0;
  longint       cycle            = 0;
  longint       hcycle           = 0;
  realtime      last_clk_edge    = 0;
  realtime      core_fall_time   = -1.0;
  realtime      core_rise_time   = -1.0;
  int           edges_since_release  = 1000;
  int           hedges_since_release = 1000;

  // Request driver
  request_row   rows [$];
  request_row   current          = null;
  int           row_left         = 0;
  bit           row_taken     [PORTS];
  bit           pending       [PORTS];
  bit           pending_store [PORTS];
  int           pending_addr  [PORTS];
  int           pending_tag   [PORTS];
  logic [63:0]  pending_wdata [PORTS];
  bit           pending_window   = 1'b0;
  int           valid_percent    = 100;
  int           wiggle_percent   = 0;
  bit           reset_cut        = 1'b0;
  bit           traffic_running  = 1'b0;
  bit           ahb_running      = 1'b0;

  // Core reset release and workload window
  bit           ready_seen           = 1'b0;
  longint       first_ready_cycle    = -1;
  longint       first_transfer_cycle = -1;
  bit           window_open          = 1'b0;
  longint       window_cycles        = 0;
  longint       window_transfers     = 0;

  // AHB-Lite master
  ahb_transfer   ahb_list [$];
  bit            ahb_go           = 1'b0;
  bit            ahb_eager        = 1'b0;
  realtime       ahb_start_time   = -1.0;
  bit            ahb_data_next    = 1'b0;
  bit            ahb_data_now     = 1'b0;
  bit            ahb_error_first  = 1'b0;
  int            crossing_waits   = 0;

  // Cycle model of the core path and the loads that it carries
  pipeline_model pipe;
  pipe_request   pipe_loads [PORTS][$];
  int            core_epoch       = 0;
  longint        ready_checks     = 0;
  longint        release_checks   = 0;

  // Directed cases: known words, ready watch and transfers in the model
  logic [63:0]   known [int];
  longint        ready_low_cycles = 0;
  bit            capture_on       = 1'b0;
  bank_request   captured       [$];
  longint        captured_cycle [$];

  // ==========================================================================
  // Utility functions
  // ==========================================================================

  function automatic void fail(string text);
    bench_report::fail(text, cycle);
  endfunction

  function automatic void check(string text);
    if (text != "")
      fail(text);
  endfunction

  function automatic bit coprime(int a, int b);
    for (int k = 2; k <= a && k <= b; k++)
      if (a % k == 0 && b % k == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic clk_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count)
      @(negedge hclk);
  endtask

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  task automatic start_clocks();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
      end
    join_none
  endtask

  always @(posedge hclk) begin
    hcycle++;
    ahb_data_now = ahb_data_next;
    if (hresetn === 1'b1 && hedges_since_release < 1000)
      hedges_since_release++;
  end

  // ==========================================================================
  // Request driver
  // ==========================================================================

  function automatic bit row_complete();
    return current == null || row_left == 0;
  endfunction

  task automatic drive_requests();
    reset_cut = 1'b0;
    if (current != null && row_left == 0)
      current = null;
    if (current == null && rows.size() > 0) begin
      current  = rows.pop_front();
      row_left = current.count();
      foreach (row_taken[p])
        row_taken[p] = !current.valid[p];
    end

    for (int p = 0; p < PORTS; p++) begin
      bit show;
      show = 1'b0;
      if (current != null)
        show = current.valid[p] && !row_taken[p] &&
               (valid_percent >= 100 || random.chance(valid_percent));
      req_valid[p] = show;
      if (show) begin
        req_store[p] = current.store[p];
        req_addr[p]  = 14'(current.addr[p]);
        req_wdata[p] = current.store[p] ? current.wdata[p] : random.word();
        if (current.tag[p] == NO_TAG)
          req_tag[p] = 6'(model.expected_tag(p));
        else
          req_tag[p] = 6'(current.tag[p]);
      end else begin
        req_store[p] = random.chance(50);
        req_addr[p]  = 14'(random.below(WORDS));
        req_tag[p]   = 6'(random.below(TAGS));
        req_wdata[p] = random.word();
      end
      pending[p]       = show && (req_ready[p] === 1'b1) && (rst_n === 1'b1);
      pending_store[p] = req_store[p];
      pending_addr[p]  = int'(req_addr[p]);
      pending_tag[p]   = int'(req_tag[p]);
      pending_wdata[p] = req_wdata[p];
    end

    pending_window = window_open;
    if (window_open) begin
      window_cycles++;
      if (current == null)
        fail("workload window starved of requests");
    end

    if (wiggle_percent > 0 && random.chance(wiggle_percent))
      wiggle_valid(PORTS'(random.next()));
  endtask

  // Toggles valid inside the cycle and restores it before the edge. Ready
  // is registered and must not follow.
  task automatic wiggle_valid(logic [PORTS-1:0] mask);
    fork
      begin
        #(clk_period * 0.2);
        req_valid = req_valid ^ mask;
        #(clk_period * 0.15);
        req_valid = req_valid ^ mask;
      end
    join_none
  endtask

  // Requests of one edge enter the model in port order
  task automatic commit_transfers();
    pipe_request incoming [PORTS];
    model.begin_cycle(cycle);
    for (int p = 0; p < PORTS; p++) begin
      word_state   word;
      bank_request request;
      int          bank;
      incoming[p] = null;
      if (!pending[p])
        continue;
      bank        = bank_of(pending_addr[p]);
      incoming[p] = new(p, pending_store[p], bank, cycle);
      if (!pending_store[p])
        pipe_loads[p].push_back(incoming[p]);
      word = model.execute(p, pending_store[p], pending_addr[p], pending_tag[p],
                           pending_wdata[p], request);
      check(board.commit(p, pending_store[p], pending_addr[p], word, request, cycle));
      if (capture_on) begin
        captured.push_back(request);
        captured_cycle.push_back(cycle);
      end
      if (trace)
        $display("core %0d: port %0d %s 0x%04h bank %0d", cycle, p,
                 pending_store[p] ? "store" : "load ", pending_addr[p], bank_of(pending_addr[p]));
      row_taken[p] = 1'b1;
      row_left--;
      if (pending_window)
        window_transfers++;
      if (first_transfer_cycle < 0)
        first_transfer_cycle = cycle;
    end
    model.end_cycle();
    pipe.clock_edge(incoming, cycle);
    if (pipe.error != "")
      fail(pipe.error);
  endtask

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    if (rst_n === 1'b1 && !reset_cut)
      commit_transfers();
    foreach (pending[p])
      pending[p] = 1'b0;
    cycle++;
    if (rst_n === 1'b1 && edges_since_release < 1000)
      edges_since_release++;
  end

  // ==========================================================================
  // Load-data and ready checks
  // ==========================================================================

  // Ready and releases of the cycle against the cycle model. Ready must
  // match the model for one of the THRESHOLD values that the register may
  // hold while a write is on its way, and for exactly one value otherwise.
  function automatic void check_cycle_model();
    int k;
    ready_checks++;
    k = pipe.ready_match(req_ready);
    if (k < 0)
      fail($sformatf("reqP_ready %b, expected %b from THRESHOLD %0d (%0d values possible)",
                     req_ready, pipe.ready_of(0), pipe.threshold_choice[0], pipe.choices));
    for (int p = 0; p < PORTS; p++) begin
      pipe_request expected;
      expected = pipe.release_of(p);
      if (ld_valid[p] !== (expected != null))
        fail($sformatf("ld%0d_valid %b, expected %b%s", p, ld_valid[p], expected != null,
                       (expected != null) ? $sformatf(" for the load of cycle %0d", expected.transfer_cycle) : ""));
      if (expected == null)
        continue;
      release_checks++;
      if (pipe_loads[p].size() == 0 || pipe_loads[p][0] != expected)
        fail($sformatf("cycle model releases port %0d's load of cycle %0d out of transfer order", p, expected.transfer_cycle));
      void'(pipe_loads[p].pop_front());
    end
  endfunction

  task automatic check_core_outputs();
    bit stalled;

    if ($isunknown(req_ready) || $isunknown(ld_valid))
      fail($sformatf("unknown reqP_ready (%b) or ldP_valid (%b)", req_ready, ld_valid));

    // Outputs must be low only from the first rising clk edge after rst_n
    // falls, which has not come yet when rst_n fell after the last edge
    if (rst_n !== 1'b1) begin
      if (req_ready !== '0 && last_clk_edge > core_fall_time)
        fail($sformatf("reqP_ready %b while rst_n is low", req_ready));
      if (ld_valid !== '0 && last_clk_edge > core_fall_time)
        fail($sformatf("ldP_valid %b while rst_n is low", ld_valid));
      board.note_cycle(cycle, 1'b0, model.timing);
      return;
    end

    if (edges_since_release <= 2 && req_ready !== '0)
      fail($sformatf("reqP_ready %b in the cycle after edge R+%0d of the core reset release",
                     req_ready, edges_since_release - 1));
    if (!ready_seen && req_ready !== '0) begin
      ready_seen        = 1'b1;
      first_ready_cycle = cycle;
    end
    if (ready_seen && req_ready != '1)
      ready_low_cycles++;
    stalled = ready_seen && req_ready == '0;
    board.note_cycle(cycle, stalled, model.timing);
    check_cycle_model();

    for (int p = 0; p < PORTS; p++)
      if (ld_valid[p]) begin
        if (trace && board.outstanding(p) > 0)
          $display("core %0d: port %0d release, transfer %0d, bank %0d served %0d%s", cycle, p,
                   board.expected[p][0].cycle, board.expected[p][0].request.bank,
                   board.expected[p][0].request.service_cycle,
                   board.expected[p][0].request.waited ? " after a wait" : "");
        check(board.release_load(p, ld_data[p], cycle, model.timing));
      end
    check(board.end_cycle(cycle));
    if (trace && (req_ready != '1 || model.timing.held))
      $display("core %0d: ready %b, row held %b", cycle, req_ready, model.timing.held);

  endtask

  always @(negedge clk) begin
    if (checks_on)
      check_core_outputs();
    drive_requests();
  end

  always @(req_ready) begin
    if (checks_on && rst_n === 1'b1 && $realtime != last_clk_edge && $realtime != core_fall_time)
      fail($sformatf("reqP_ready changed to %b between clk edges", req_ready));
  end

  // ==========================================================================
  // AHB-Lite checks
  // ==========================================================================

  always @(negedge hclk) begin
    if (checks_on) begin
      if (hresetn !== 1'b1 || hedges_since_release < 2) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b while the fabric side is in reset", hreadyout, hresp));
        ahb_error_first = 1'b0;
      end else begin
        if ($isunknown({hreadyout, hresp}))
          fail($sformatf("unknown hreadyout %b or hresp %b", hreadyout, hresp));
        if (!ahb_data_now && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail($sformatf("hreadyout %b hresp %b outside a data phase", hreadyout, hresp));
        if (ahb_error_first && !(hresp && hreadyout))
          fail("ERROR response without its second cycle");
        if (!ahb_error_first && hresp && hreadyout)
          fail("ERROR response without its first cycle");
        ahb_error_first = hresp && !hreadyout;
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = IDLE;
    haddr  = 12'(random.next());
    hwrite = random.chance(50);
    hsize  = 3'(random.next());
  endtask

  task automatic ahb_present(int index);
    hsel   = ahb_list[index].select;
    htrans = ahb_list[index].trans;
    haddr  = ahb_list[index].addr;
    hwrite = ahb_list[index].write;
    hsize  = ahb_list[index].size;
    ahb_list[index].core_epoch = core_epoch;
    if (threshold_access(ahb_list[index]) && hwrite)
      pipe.threshold_written(clamp_threshold(ahb_list[index].wdata));
  endtask

  // A legal THRESHOLD transfer, which the cycle model follows
  function automatic bit threshold_access(ahb_transfer transfer);
    return transfer.select && transfer.trans[1] && transfer.addr == ADDR_THRESHOLD &&
           transfer.size == SIZE_WORD;
  endfunction

  // A completed transfer tells the register's value, unless a core reset
  // came after its address phase
  function automatic void threshold_seen(ahb_transfer transfer);
    if (!threshold_access(transfer) || transfer.response != OKAY || transfer.core_epoch != core_epoch)
      return;
    if (!transfer.write)
      pipe.threshold_known(int'(transfer.rdata));
    else
      for (int k = 0; k < pipe.choices; k++)
        if (pipe.threshold_choice[k] == clamp_threshold(transfer.wdata))
          pipe.threshold_known(clamp_threshold(transfer.wdata));
  endfunction

  function automatic ahb_transfer ahb_make(bit write, logic [11:0] addr, logic [31:0] wdata,
                                           logic [2:0] size = SIZE_WORD, logic [1:0] trans = NONSEQ);
    ahb_transfer transfer;
    transfer = new(write, addr, wdata, size, trans);
    return transfer;
  endfunction

  // Runs ahb_list, with each address phase in the last cycle of the
  // previous data phase unless a gap is asked for. One process owns the
  // bus; callers hand it the list and wait.
  task automatic ahb_run();
    ahb_go = 1'b1;
    wait (!ahb_go);
  endtask

  always begin
    wait (ahb_go);
    ahb_engine();
    ahb_go = 1'b0;
  end

  task automatic ahb_engine();
    int next;
    int data;
    int gap_left;
    int hold_left;
    bit first_cycle;
    bit error_first;
    bit started;

    started     = 1'b0;
    next        = 0;
    data        = -1;
    first_cycle = 1'b0;
    error_first = 1'b0;
    gap_left    = (ahb_list.size() > 0) ? ahb_list[0].gap : 0;
    hold_left   = (ahb_list.size() > 0) ? ahb_list[0].hold : 0;

    while (next < ahb_list.size() || data >= 0) begin
      if (started || $realtime != ahb_start_time)
        @(negedge hclk);
      started = 1'b1;

      if (hresetn !== 1'b1) begin
        if (data >= 0)
          ahb_list[data].response = ABANDONED;
        for (int i = next; i < ahb_list.size(); i++)
          ahb_list[i].response = ABANDONED;
        ahb_idle();
        hready_low    = 1'b0;
        ahb_data_next = 1'b0;
        return;
      end

      if (trace)
        $display("ahb %0t: hcycle %0d data %0d next %0d hreadyout %b hresp %b hrdata %h",
                 $time, hcycle, data, next, hreadyout, hresp, hrdata);

      // Data phase
      if (data >= 0) begin
        if (first_cycle)
          hwdata = ahb_list[data].wdata;
        first_cycle = 1'b0;
        if ($isunknown({hreadyout, hresp}))
          fail($sformatf("unknown hreadyout %b or hresp %b in a data phase", hreadyout, hresp));
        if (hreadyout) begin
          if (hresp && !error_first)
            fail($sformatf("one-cycle ERROR for address 0x%03h", ahb_list[data].addr));
          ahb_list[data].response = hresp ? ERROR : OKAY;
          ahb_list[data].rdata    = hrdata;
          threshold_seen(ahb_list[data]);
          if (!hresp && !ahb_list[data].write && $isunknown(hrdata))
            fail($sformatf("unknown hrdata %h from address 0x%03h", hrdata, ahb_list[data].addr));
          data        = -1;
          error_first = 1'b0;
        end else if (hresp) begin
          if (error_first)
            fail("ERROR first cycle repeated");
          error_first = 1'b1;
        end else begin
          ahb_list[data].waits++;
          if (ahb_list[data].waits > AHB_WAIT_BOUND)
            fail($sformatf("address 0x%03h still in wait states after %0d hclk cycles",
                           ahb_list[data].addr, AHB_WAIT_BOUND));
        end
      end

      // Address phase
      if (data < 0 && next < ahb_list.size()) begin
        if (gap_left > 0) begin
          ahb_idle();
          gap_left--;
        end else if (hold_left > 0) begin
          ahb_present(next);
          hready_low = 1'b1;
          hold_left--;
        end else if (ahb_list[next].withdraw) begin
          ahb_idle();
          hready_low              = 1'b0;
          ahb_list[next].response = WITHDRAWN;
          next++;
          if (next < ahb_list.size()) begin
            gap_left  = ahb_list[next].gap;
            hold_left = ahb_list[next].hold;
          end
        end else begin
          ahb_present(next);
          hready_low  = 1'b0;
          data        = next;
          first_cycle = 1'b1;
          next++;
          if (next < ahb_list.size()) begin
            gap_left  = ahb_list[next].gap;
            hold_left = ahb_list[next].hold;
          end
        end
      end else if (data >= 0 && ahb_eager && next < ahb_list.size()) begin
        if (gap_left == 0 && hold_left == 0 && !ahb_list[next].withdraw)
          ahb_present(next);
        else
          ahb_idle();
      end else begin
        ahb_idle();
      end
      ahb_data_next = data >= 0;
    end
  endtask

  task automatic ahb_single(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output int response, output logic [31:0] rdata,
                            input logic [2:0] size = SIZE_WORD);
    ahb_list.delete();
    ahb_list.push_back(ahb_make(write, addr, wdata, size));
    ahb_run();
    response = ahb_list[0].response;
    rdata    = ahb_list[0].rdata;
    if (response == OKAY && write == 1'b0 && addr == ADDR_CONFIG)
      crossing_waits = ahb_list[0].waits;
  endtask

  // Register accesses go through one process, which holds the checks
  localparam int REG_WRITE  = 0;
  localparam int REG_READ   = 1;
  localparam int REG_EXPECT = 2;

  bit          reg_go     = 1'b0;
  int          reg_kind   = REG_READ;
  logic [11:0] reg_addr   = '0;
  logic [31:0] reg_data   = '0;
  logic [31:0] reg_result = '0;

  always begin
    int          response;
    logic [31:0] rdata;
    wait (reg_go);
    ahb_single(reg_kind == REG_WRITE, reg_addr, reg_data, response, rdata);
    if (response != OKAY)
      fail($sformatf("%s register 0x%03h: response %0d, expected OKAY",
                     (reg_kind == REG_WRITE) ? "write to" : "read of", reg_addr, response));
    if (reg_kind == REG_WRITE) begin
      model.write_register(reg_addr, reg_data);
    end
    if (reg_kind == REG_EXPECT && rdata !== reg_data)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", reg_addr, rdata, reg_data));
    reg_result = rdata;
    reg_go     = 1'b0;
  end

  task automatic reg_access(int kind, logic [11:0] addr, logic [31:0] data);
    reg_kind = kind;
    reg_addr = addr;
    reg_data = data;
    reg_go   = 1'b1;
    wait (!reg_go);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    reg_access(REG_WRITE, addr, data);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    reg_access(REG_READ, addr, '0);
    data = reg_result;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected_value);
    reg_access(REG_EXPECT, addr, expected_value);
  endtask

  task automatic expect_all_registers();
    logic [11:0] addr;
    reg_expect(ADDR_THRESHOLD, model.read_register(ADDR_THRESHOLD));
    reg_expect(ADDR_TAG_ERROR, model.read_register(ADDR_TAG_ERROR));
    reg_expect(ADDR_CONFIG, model.read_register(ADDR_CONFIG));
    for (int b = 0; b < BANKS; b++) begin
      addr = ADDR_CONFLICT + 12'(4 * b);
      reg_expect(addr, model.read_register(addr));
    end
  endtask

  task automatic clear_conflicts();
    for (int b = 0; b < BANKS; b++)
      reg_write(ADDR_CONFLICT + 12'(4 * b), random.next());
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void on_core_fall();
    reset_cut      = 1'b1;
    core_fall_time = $realtime;
    model.reset_core(cycle);
    board.reset();
    pipe.reset();
    foreach (pipe_loads[p])
      pipe_loads[p].delete();
    core_epoch++;
    rows.delete();
    current              = null;
    row_left             = 0;
    ready_seen           = 1'b0;
    first_ready_cycle    = -1;
    first_transfer_cycle = -1;
    edges_since_release  = 0;
  endfunction

  task automatic assert_resets(bit core, bit fabric);
    if (core) begin
      rst_n = 1'b0;
      on_core_fall();
    end
    if (fabric) begin
      hresetn              = 1'b0;
      hedges_since_release = 0;
      ahb_data_next        = 1'b0;
      ahb_data_now         = 1'b0;
      hready_low           = 1'b0;
    end
  endtask

  task automatic release_resets(bit core, bit fabric);
    if (core) begin
      rst_n          = 1'b1;
      core_rise_time = $realtime;
    end
    if (fabric)
      hresetn = 1'b1;
  endtask

  task automatic pulse_resets(bit core, bit fabric, real length);
    assert_resets(core, fabric);
    #(length);
    release_resets(core, fabric);
  endtask

  // Waits inside a clk cycle by a random fraction, away from both edges
  task automatic random_phase();
    @(negedge clk);
    #(clk_period * (0.05 + 0.4 * random.fraction()));
  endtask

  task automatic wait_core_ready();
    int count;
    count = 0;
    while (!ready_seen) begin
      @(negedge clk);
      count++;
      if (count > READY_BOUND)
        fail($sformatf("reqP_ready still low %0d cycles after the core reset", READY_BOUND));
    end
  endtask

  // Returns at the hclk falling edge before the first address phase that
  // must complete with OKAY after rst_n rises; the next access starts there.
  task automatic wait_fabric_sees_core();
    @(negedge hclk);
    while ($realtime + HCLK_PERIOD / 2.0 < core_rise_time + 8.0 * HCLK_PERIOD)
      @(negedge hclk);
    ahb_start_time = $realtime;
  endtask

  // Returns between the second and third hclk edges after hresetn rises
  task automatic wait_fabric_release();
    @(negedge hclk);
    while (hedges_since_release < 2)
      @(negedge hclk);
    ahb_start_time = $realtime;
  endtask

  // Both resets are low from time zero and held for the minimum length
  task automatic power_up();
    $display("start state: ld0_data %016h, ld7_data %016h", ld_data[0], ld_data[7]);
    assert_resets(1'b1, 1'b1);
    #(reset_length);
    release_resets(1'b1, 1'b1);
    checks_on = 1'b1;
    wait_core_ready();
    wait_fabric_release();
    wait_fabric_sees_core();
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic wait_rows_done(int bound = 20000);
    int count;
    count = 0;
    while (rows.size() > 0 || !row_complete()) begin
      @(negedge clk);
      count++;
      if (count > bound)
        fail($sformatf("requests not accepted after %0d cycles (%0d rows left)", bound, rows.size()));
    end
  endtask

  // Waits for every outstanding load. With settle set it also waits until
  // the bank model has been idle and certain for a whole latency window,
  // so that the next requests meet idle banks.
  bit drain_go     = 1'b0;
  bit drain_settle = 1'b0;

  always begin
    int count;
    wait (drain_go);
    wait_rows_done();
    count = 0;
    while (board.total() > 0 && count <= 2000) begin
      @(negedge clk);
      count++;
    end
    check(board.missing());
    count = 0;
    while (drain_settle && !board.quiet(cycle, model.timing)) begin
      @(negedge clk);
      count++;
      if (count > 2000)
        fail("bank model never settled after the loads drained");
    end
    drain_go = 1'b0;
  end

  task automatic drain();
    drain_settle = 1'b0;
    drain_go     = 1'b1;
    wait (!drain_go);
  endtask

  task automatic quiesce();
    drain_settle = 1'b1;
    drain_go     = 1'b1;
    wait (!drain_go);
  endtask

  task automatic throttle(int depth = 32);
    while (rows.size() >= depth)
      @(negedge clk);
  endtask

  task automatic push_empty(int count);
    request_row row;
    repeat (count) begin
      row = new;
      rows.push_back(row);
    end
  endtask

  task automatic push_traffic(request_row row);
    if (traffic_running)
      rows.push_back(row);
  endtask

  // Stores distinct data into every address, or loads it, eight per row
  task automatic push_list(int addrs [$], bit store);
    for (int i = 0; i < addrs.size(); i += PORTS) begin
      throttle();
      rows.push_back(stim.list_row(addrs, i, store));
    end
  endtask

  task automatic preload(int addrs [$]);
    push_list(addrs, 1'b1);
  endtask

  task automatic load_all(int addrs [$]);
    push_list(addrs, 1'b0);
  endtask

  task automatic push_pools(bit store);
    push_list(stim.hot_pool, store);
    push_list(stim.word_pool, store);
  endtask

  // Random traffic in phases: bursts, hot banks, pairs and idle gaps
  task automatic random_traffic(int cycles_total);
    longint stop;
    stop = cycle + cycles_total;
    while (cycle < stop && traffic_running) begin
      int kind;
      int length;
      kind   = random.below(10);
      length = random.range(20, 120);
      valid_percent = random.chance(50) ? 100 : random.range(50, 95);
      for (int i = 0; i < length && cycle < stop && traffic_running; i++) begin
        throttle(8);
        case (kind)
          0:       if (i < 30)
                     push_traffic(stim.random_row(0, 0, 0));
          1, 2:    push_traffic(stim.cool_row(random.range(20, 60), 30));
          3, 4:    push_traffic(stim.random_row(random.range(60, 100), 40, 20));
          5:       push_traffic(stim.hot_row(70, 35));
          6:       push_traffic(stim.random_row(random.range(0, 40), 40, 60));
          default: push_traffic(stim.random_row(random.range(20, 80), 30, 30));
        endcase
      end
    end
    valid_percent = 100;
  endtask

  // ==========================================================================
  // Run workload
  // ==========================================================================

  task automatic test_workload();
    int      fill_vectors;
    int      mix_vectors;
    realtime window_start;
    realtime window_end;
    real     rate;

    fill_vectors = WORDS / 32;
    mix_vectors  = 300;

    for (int v = 0; v < fill_vectors + mix_vectors; v++) begin
      int stride;
      int base;
      bit store;
      throttle(48);
      if (v == 64) begin
        @(negedge clk);
        window_open  = 1'b1;
        window_start = $realtime;
      end
      if (v < fill_vectors) begin
        stride = 1;
        base   = 32 * v;
        store  = 1'b1;
      end else begin
        stride = 1 << random.below(10);
        base   = (32 * stride * random.below(WORDS)) & (WORDS - 1);
        store  = random.chance(35);
      end
      check(stim.vector_rows(base, stride, store, rows));
    end
    window_open = 1'b0;
    window_end  = $realtime;

    drain();
    rate = real'(window_transfers) / real'(window_cycles);
    if (board.exact_checks == 0)
      fail("no conflict-free load was measured");
    if (board.unclean_loads != 0)
      fail($sformatf("%0d loads of the conflict-free workload met a bank conflict", board.unclean_loads));
    if (rate < 8.0)
      fail($sformatf("workload accepted %0.3f elements per cycle, expected 8", rate));

    $display("FIGURE elements_per_cycle %0.3f", rate);
    $display("FIGURE load_latency_max %0d", board.latency_max);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    $display("workload: %0d transfers in %0d window cycles, %0d loads checked at %0d cycles",
             window_transfers, window_cycles, board.exact_checks, LATENCY);
  endtask

  // ==========================================================================
  // Runs random
  // ==========================================================================

  task automatic register_traffic();
    logic [31:0] values [$];
    values = '{32'd0, 32'd1, 32'd2, 32'd3, 32'(QUEUE_DEPTH), 32'(QUEUE_DEPTH + 1), 32'd31,
               32'hffff_ffff, 32'h8000_0004, 32'h0000_0100};
    while (traffic_running) begin
      int choice;
      hclk_cycles(random.range(10, 80));
      if (!traffic_running)
        break;
      choice = random.below(10);
      if (choice < 5) begin
        logic [31:0] value;
        value = random.chance(60) ? values[random.below(values.size())] : random.next();
        reg_write(ADDR_THRESHOLD, value);
        reg_expect(ADDR_THRESHOLD, 32'(clamp_threshold(value)));
        if (clamp_threshold(value) < 4) begin
          hclk_cycles(random.range(20, 60));
          reg_write(ADDR_THRESHOLD, 32'(QUEUE_DEPTH));
        end
      end else if (choice < 8) begin
        reg_expect(ADDR_TAG_ERROR, model.read_register(ADDR_TAG_ERROR));
      end else begin
        reg_expect(ADDR_CONFIG, 32'(QUEUE_DEPTH));
      end
    end
  endtask

  task automatic test_random();
    stim.make_pools(32, 64);
    preload(stim.hot_pool);
    preload(stim.word_pool);
    drain();

    traffic_running = 1'b1;
    fork
      begin
        random_traffic(3000);
        drain();
        traffic_running = 1'b0;
      end
      register_traffic();
    join

    load_all(stim.hot_pool);
    load_all(stim.word_pool);
    drain();
    reg_expect(ADDR_TAG_ERROR, 32'h0);
    $display("random: %0d transfers, %0d loads, %0d releases held by tag order and %0d latencies checked, %0d stall cycles",
             board.transfers, board.loads_released, board.r3_checks, board.exact_checks, board.stall_cycles);
  endtask

  // ==========================================================================
  // Run review
  // ==========================================================================

  // Eight loads to one idle bank in one row launch over four cycles and are
  // performed in port order, one per cycle, so the load of port p cannot be
  // released before cycle c + LATENCY + p. Loads 1 and 2 of the given port
  // go to idle banks and return ahead of its load 0.
  task automatic case_bank_row(int port, int bank);
    request_row  row;
    int          words [$];
    longint      transfer;

    stim.add_words(words, bank, 0, 40, PORTS);
    words.push_back(address_in_bank((bank + 7) % BANKS, 50));
    words.push_back(address_in_bank((bank + 19) % BANKS, 51));
    preload(words);
    quiesce();
    reg_write(ADDR_CONFLICT + 12'(4 * bank), 32'h0);

    board.records.delete();
    board.keep_records = 1'b1;
    row = new;
    for (int p = 0; p < PORTS; p++)
      row.load(p, words[p]);
    rows.push_back(row);
    row = new;
    row.load(port, words[PORTS]);
    rows.push_back(row);
    row = new;
    row.load(port, words[PORTS + 1]);
    rows.push_back(row);
    drain();
    board.keep_records = 1'b0;

    transfer = -1;
    foreach (board.records[i])
      if (board.records[i].addr == words[0])
        transfer = board.records[i].cycle;
    for (int p = 0; p < PORTS; p++)
      foreach (board.records[i])
        if (board.records[i].addr == words[p]) begin
          if (board.records[i].port != p || board.records[i].cycle != transfer)
            fail($sformatf("bank row: the load of port %0d was not transferred with the row", p));
          if (board.records[i].release_cycle < transfer + LATENCY + p)
            fail($sformatf("bank row on bank %0d: port %0d released in cycle %0d, before cycle %0d, so it was not performed in port order",
                           bank, p, board.records[i].release_cycle, transfer + LATENCY + p));
        end
    if (board.records.size() != PORTS + 2)
      fail($sformatf("bank row: %0d of %0d loads released", board.records.size(), PORTS + 2));

    if (model.conflict[bank] != PORTS - 1)
      fail($sformatf("bench conflict model counts %0d on bank %0d", model.conflict[bank], bank));
    reg_expect(ADDR_CONFLICT + 12'(4 * bank), 32'(PORTS - 1));
  endtask

  // Stores and loads of two words of one bank in one row take effect in
  // port order, also between the two slots launched in one cycle.
  task automatic case_bank_order(int bank);
    request_row row;
    int         words [$];

    stim.add_words(words, bank, 0, 60, 2);
    preload(words);
    quiesce();
    reg_write(ADDR_CONFLICT + 12'(4 * bank), 32'h0);

    row = new;
    row.write(0, words[0], random.word());
    row.load(1, words[0]);
    row.write(2, words[0], random.word());
    row.load(3, words[0]);
    row.load(4, words[1]);
    row.write(5, words[1], random.word());
    row.load(6, words[1]);
    row.load(7, words[0]);
    rows.push_back(row);
    drain();
    reg_expect(ADDR_CONFLICT + 12'(4 * bank), 32'(PORTS - 1));
  endtask

  // Case R1, bank 0 hands one word per cycle to ports 0, 1 and 2
  task automatic case_r1();
    int         words [$];
    request_row row;
    longint     exact;
    logic [31:0] count;

    stim.add_words(words, 0, 0, 0, 64);
    if (words[0] != 0 || words[1] != 63 || words[2] != 94)
      fail("bank mapping of addresses 0, 63 and 94");
    preload(words);
    quiesce();
    wait_rows_done();
    reg_write(ADDR_CONFLICT, 32'h0);

    exact = board.exact_checks;
    for (int k = 0; k < 3; k++) begin
      row = new;
      row.load(k, words[k]);
      rows.push_back(row);
    end
    drain();
    if (board.exact_checks - exact != 3)
      fail($sformatf("R1: %0d of 3 loads released after exactly %0d cycles", board.exact_checks - exact, LATENCY));
    reg_read(ADDR_CONFLICT, count);
    if (count !== 32'h0)
      fail($sformatf("R1: CONFLICT[0] counts %0d, expected 0", count));

    // One word per cycle from bank 0, past 64 loads per port
    exact = board.exact_checks;
    for (int k = 0; k < 3 * 70; k++) begin
      row = new;
      row.load(k % 3, words[(k + k / 64) % 64]);
      throttle();
      rows.push_back(row);
    end
    drain();
    if (board.exact_checks - exact != 3 * 70)
      fail($sformatf("R1 stream: %0d of %0d loads released after exactly %0d cycles",
                     board.exact_checks - exact, 3 * 70, LATENCY));
    reg_read(ADDR_CONFLICT, count);
    if (count !== 32'h0)
      fail($sformatf("R1 stream: CONFLICT[0] counts %0d, expected 0", count));
  endtask

  // Case R2, a partial launch must not let a later load pass a store
  task automatic case_r2(int threshold);
    int         words [$];
    int         target;
    request_row row;

    reg_write(ADDR_THRESHOLD, threshold);
    target = address_in_bank(9, 100);
    stim.add_words(words, 9, 0, 110, 13);
    words.push_back(target);
    preload(words);
    quiesce();

    row = new;
    for (int p = 0; p < PORTS; p++)
      row.load(p, words[p]);
    rows.push_back(row);
    row = new;
    for (int p = 0; p < 5; p++)
      row.load(p, words[PORTS + p]);
    row.write(5, target, random.word());
    rows.push_back(row);
    row = new;
    row.load(0, target);
    rows.push_back(row);
    drain();
    reg_write(ADDR_THRESHOLD, QUEUE_DEPTH);
  endtask

  // Case R3, a late first load delays later ones by tag order alone. Load 0
  // of the port waits behind four loads in bank 5. The back-to-back stream
  // behind it keeps that delay long after the conflict, so loads well past
  // the conflict window must each be released in the cycle after their
  // predecessor.
  task automatic case_r3(int port);
    localparam int STREAM = 100;
    int         words [$];
    request_row row;
    int         busy;
    longint     checks;

    busy = 5;
    stim.add_words(words, busy, 0, 60, 5);
    stim.spread_words(words, busy, 70, STREAM);
    preload(words);
    quiesce();

    checks = board.r3_checks;
    row = new;
    for (int p = 0, i = 0; p < PORTS && i < 4; p++)
      if (p != port) begin
        row.load(p, words[i]);
        i++;
      end
    rows.push_back(row);
    row = new;
    row.load(port, words[4]);
    rows.push_back(row);
    for (int i = 0; i < STREAM; i++) begin
      row = new;
      row.load(port, words[5 + i]);
      rows.push_back(row);
    end
    drain();
    if (board.r3_checks - checks < STREAM / 2)
      fail($sformatf("R3: only %0d releases of port %0d held by tag order were measured",
                     board.r3_checks - checks, port));
  endtask

  // Case R4, a skipped or repeated tag sets TAG_ERROR and nothing else
  task automatic case_r4(int port, int offsets [$]);
    int         words [$];
    request_row row;
    int         count;

    stim.add_words(words, 0, 3, 200, 96);
    preload(words);
    drain();

    count = model.load_count[port];
    foreach (offsets[i]) begin
      row = new;
      row.load(port, words[i], (count + offsets[i]) % TAGS);
      for (int p = 0; p < PORTS; p++)
        if (p != port)
          row.load(p, words[(i * 7 + p * 11 + 40) % 96]);
      rows.push_back(row);
    end
    drain();
    reg_expect(ADDR_TAG_ERROR, model.read_register(ADDR_TAG_ERROR));
    if (!model.tag_error[port])
      fail("R4: the bench did not send a wrong tag");

    // Slots are reused 64 loads later, so run past them with distinct words
    for (int i = 0; i < 80; i++) begin
      row = new;
      row.load(port, words[(i + 5) % 96]);
      if (random.chance(50))
        row.load((port + 1) % PORTS, words[(i + 50) % 96]);
      throttle();
      rows.push_back(row);
    end
    drain();
    reg_expect(ADDR_TAG_ERROR, model.read_register(ADDR_TAG_ERROR));
  endtask

  // Case R7, THRESHOLD is clamped into 1 to QUEUE_DEPTH and traffic flows
  task automatic case_r7();
    logic [31:0] values [$];
    values = '{32'd0, 32'd1, 32'(QUEUE_DEPTH), 32'd31, 32'hffff_ffff, 32'h8000_0001,
               32'h0000_0100, 32'(QUEUE_DEPTH + 1), 32'(QUEUE_DEPTH - 1), 32'd2};
    stim.make_pools(16, 32);
    preload(stim.hot_pool);
    preload(stim.word_pool);
    drain();
    foreach (values[i]) begin
      longint low_before;
      reg_write(ADDR_THRESHOLD, values[i]);
      reg_expect(ADDR_THRESHOLD, 32'(clamp_threshold(values[i])));
      low_before = board.stall_cycles;
      for (int k = 0; k < 60; k++) begin
        request_row row;
        row = new;
        for (int p = 0; p < PORTS; p++)
          if (k % 2 == 0)
            row.load(p, stim.hot_pool[random.below(stim.hot_pool.size())]);
          else if (random.chance(50))
            row.write(p, stim.word_pool[random.below(stim.word_pool.size())], random.word());
        throttle();
        rows.push_back(row);
      end
      drain();
      if (clamp_threshold(values[i]) == 1 && board.stall_cycles == low_before)
        fail("THRESHOLD 1 never dropped reqP_ready under a hot bank");
    end
    reg_write(ADDR_THRESHOLD, QUEUE_DEPTH);
  endtask

  // Two ports load two words of one bank in one cycle
  task automatic case_same_bank_pairs();
    int         words [$];
    request_row row;

    stim.add_words(words, 0, 1, 300, 128, 2);
    preload(words);
    quiesce();

    row = new;
    row.load(0, words[0]);
    row.load(1, words[1]);
    rows.push_back(row);
    drain();

    for (int k = 0; k < 200; k++) begin
      int first;
      int second;
      int pair;
      first  = (k < 100) ? 0 : random.below(PORTS);
      second = (k < 100) ? 1 : (first + 1 + random.below(PORTS - 1)) % PORTS;
      pair   = (k < 64) ? k : random.below(64);
      if (k >= 100 && k < 130)
        pair = 5;
      row = new;
      row.load(first, words[2 * pair]);
      row.load(second, words[2 * pair + 1]);
      throttle();
      rows.push_back(row);
    end
    drain();
  endtask

  // Every bank in turn takes six rows of eight stores. The rows charge eight
  // credits each, so the bank runs out of credits and the later rows launch
  // in parts while the queue stays full. Every word is then read back.
  task automatic case_credit_sweep();
    localparam int ROWS_EACH = 6;
    localparam int FIRST_ROW = 160;
    int         words [$];
    request_row row;

    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < ROWS_EACH; r++) begin
        row = new;
        for (int p = 0; p < PORTS; p++)
          row.write(p, address_in_bank(b, FIRST_ROW + r * PORTS + p), random.word());
        throttle(8);
        rows.push_back(row);
      end
    drain();

    // Read back eight banks to a row, so that the loads meet no conflict
    for (int k = 0; k < ROWS_EACH * PORTS; k++)
      for (int b = 0; b < BANKS; b++)
        words.push_back(address_in_bank(b, FIRST_ROW + k));
    load_all(words);
    drain();
  endtask

  // A pair of loads moves a queue's tail by two and each single load by one.
  // With a step coprime to QUEUE_DEPTH, the pairs meet the tail at every
  // entry of every queue. The second load of each pair waits in the entry
  // after the tail and adds exactly 1 to its bank's counter.
  task automatic case_tail_sweep();
    localparam int FIRST_ROW = 448;
    int         words [$];
    int         singles;
    request_row row;

    singles = 1;
    while (!coprime(2 + singles, QUEUE_DEPTH))
      singles++;

    for (int b = 0; b < BANKS; b++)
      stim.add_words(words, b, 0, FIRST_ROW, 3);
    preload(words);
    quiesce();
    clear_conflicts();

    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int g = 0; g < BANKS / 4; g++) begin
        row = new;
        for (int q = 0; q < 4; q++) begin
          row.load(2 * q, words[3 * (4 * g + q)]);
          row.load(2 * q + 1, words[3 * (4 * g + q) + 1]);
        end
        throttle(8);
        rows.push_back(row);
      end
      repeat (singles)
        for (int h = 0; h < BANKS / PORTS; h++) begin
          row = new;
          for (int p = 0; p < PORTS; p++)
            row.load(p, words[3 * (PORTS * h + p) + 2]);
          rows.push_back(row);
        end
    end
    quiesce();
    clk_cycles(64);

    for (int b = 0; b < BANKS; b++)
      if (model.conflict[b] != QUEUE_DEPTH)
        fail($sformatf("tail sweep: bench conflict model counts %0d on bank %0d", model.conflict[b], b));
    expect_all_registers();
    clear_conflicts();
    expect_all_registers();
  endtask

  // ==========================================================================
  // Cases from the protocol models
  // ==========================================================================

  // Stores a fresh word into every address, in rows of distinct banks
  task automatic write_known(int addrs [$]);
    request_row row;
    bit         used [BANKS];
    int         port;

    row  = null;
    port = PORTS;
    foreach (addrs[i]) begin
      if (port == PORTS || used[bank_of(addrs[i])]) begin
        if (row != null) begin
          throttle();
          rows.push_back(row);
        end
        row  = new;
        port = 0;
        foreach (used[b])
          used[b] = 1'b0;
      end
      known[addrs[i]] = random.word();
      row.write(port, addrs[i], known[addrs[i]]);
      used[bank_of(addrs[i])] = 1'b1;
      port++;
    end
    if (row != null) begin
      throttle();
      rows.push_back(row);
    end
  endtask

  // Loads of spare words until the next tag of each port is 0. A row sends
  // its ports to distinct banks, away from banks 0 to 2.
  task automatic align_tags(int ports [$]);
    localparam int SPARE_ROW = 510;
    int         left [PORTS];
    int         most;
    request_row row;

    wait_rows_done();
    most = 0;
    foreach (left[p])
      left[p] = 0;
    foreach (ports[i]) begin
      left[ports[i]] = (TAGS - model.load_count[ports[i]] % TAGS) % TAGS;
      if (left[ports[i]] > most)
        most = left[ports[i]];
    end
    for (int k = 0; k < most; k++) begin
      row = new;
      foreach (ports[i])
        if (k < left[ports[i]])
          row.load(ports[i], address_in_bank(3 + (k + 4 * i) % (BANKS - 3), SPARE_ROW));
      throttle();
      rows.push_back(row);
    end
    drain();
  endtask

  function automatic int release_count(int port);
    int count;
    count = 0;
    foreach (board.records[i])
      if (board.records[i].port == port)
        count++;
    return count;
  endfunction

  // The kept releases of the port carry exactly these words, in order
  function automatic void expect_releases(string name, int port, int addrs [$]);
    int k;
    if (release_count(port) != addrs.size())
      fail($sformatf("%s: port %0d released %0d loads, expected %0d", name, port, release_count(port), addrs.size()));
    k = 0;
    foreach (board.records[i])
      if (board.records[i].port == port) begin
        if (board.records[i].data !== known[addrs[k]])
          fail($sformatf("%s: release %0d of port %0d carries %016h, expected %016h from address 0x%04h",
                         name, k, port, board.records[i].data, known[addrs[k]], addrs[k]));
        k++;
      end
  endfunction

  function automatic void expect_latency(string name, int port);
    foreach (board.records[i])
      if (board.records[i].port == port && board.records[i].release_cycle != board.records[i].cycle + LATENCY)
        fail($sformatf("%s: port %0d released the load of cycle %0d in cycle %0d, expected cycle %0d",
                       name, port, board.records[i].cycle, board.records[i].release_cycle,
                       board.records[i].cycle + LATENCY));
  endfunction

  // T1, one load alone, then bank 0 hands a word to ports 0, 1 and 2 in
  // turn. A word taken twice is written into the return buffer at its own
  // tag and only leaves when the tags wrap, so 64 more loads of port 1
  // follow the first.
  task automatic case_t1();
    localparam int STREAM_ROW = 120;
    int         first [$];
    int         stream [$];
    int         expected [$];
    request_row row;

    first = '{2, 0, 63, 94};
    if (bank_of(2) != 2 || bank_of(0) != 0 || bank_of(63) != 0 || bank_of(94) != 0)
      fail("T1: bank mapping of addresses 2, 0, 63 and 94");
    stim.spread_words(stream, 0, STREAM_ROW, TAGS);
    align_tags('{1});
    write_known(first);
    write_known(stream);
    quiesce();

    board.records.delete();
    board.keep_records = 1'b1;
    row = new;
    row.load(1, 2);
    rows.push_back(row);
    clk_cycles(3 * LATENCY);
    if (release_count(1) != 1)
      fail($sformatf("T1: port 1 released %0d loads for one", release_count(1)));
    expect_latency("T1", 1);

    expected.push_back(2);
    foreach (stream[i]) begin
      row = new;
      row.load(1, stream[i]);
      throttle();
      rows.push_back(row);
      expected.push_back(stream[i]);
    end
    drain();
    expect_releases("T1", 1, expected);

    board.records.delete();
    for (int k = 0; k < 3; k++) begin
      row = new;
      row.load(k, first[k + 1]);
      rows.push_back(row);
    end
    drain();
    board.keep_records = 1'b0;
    for (int k = 0; k < 3; k++) begin
      expect_releases("T1", k, '{first[k + 1]});
      expect_latency("T1", k);
    end
  endtask

  // T2, port 1's tags 0 and 1 reach the merge from both halves in one
  // cycle. Its tag 0 shares bank 0 with port 0's load and leaves the bank a
  // cycle late, beside tag 1 from bank 2 in the east half.
  task automatic case_t2();
    request_row row;

    align_tags('{0, 1});
    write_known('{0, 63, 2});
    quiesce();
    if (model.expected_tag(0) != 0 || model.expected_tag(1) != 0)
      fail("T2: ports 0 and 1 do not start at tag 0");

    board.records.delete();
    board.keep_records = 1'b1;
    row = new;
    row.load(0, 0);
    row.load(1, 63);
    rows.push_back(row);
    row = new;
    row.load(1, 2);
    rows.push_back(row);
    drain();
    board.keep_records = 1'b0;
    expect_releases("T2", 0, '{0});
    expect_releases("T2", 1, '{63, 2});
  endtask

  // T3, the pattern of finding R2 with exactly one free credit. Rows of two
  // stores launch into an idle bank one a cycle, and a credit is used again
  // ARRIVAL_DELAY + CREDIT_RETURN cycles after its launch, which sets the
  // number of fill stores. No fill row is held. Port 0's store of the next
  // row then launches alone, and port 0's load of the word that port 1's
  // held store writes waits in the request stage.
  task automatic case_t3(int bank, int threshold);
    localparam int FIRST_ROW = 130;
    int          cycles;
    int          returned;
    int          fill;
    int          target;
    int          words [$];
    int          last;
    longint      launch_first;
    longint      launch_second;
    request_row  row;

    cycles   = 0;
    returned = 0;
    while (2 * cycles - returned < QUEUE_DEPTH - 1) begin
      cycles++;
      returned = later(0, cycles - ARRIVAL_DELAY - CREDIT_RETURN + 1);
    end
    fill = QUEUE_DEPTH - 1 + returned;

    target = address_in_bank(bank, FIRST_ROW);
    stim.add_words(words, bank, 0, FIRST_ROW + 1, fill + 1);
    write_known('{target});
    reg_write(ADDR_THRESHOLD, threshold);
    quiesce();

    board.records.delete();
    board.keep_records = 1'b1;
    captured.delete();
    captured_cycle.delete();
    capture_on = 1'b1;
    for (int i = 0; i < fill; i += BANK_WRITES) begin
      row = new;
      for (int k = i; k < i + BANK_WRITES && k < fill; k++) begin
        known[words[k]] = random.word();
        row.write(k % PORTS, words[k], known[words[k]]);
      end
      rows.push_back(row);
    end
    row = new;
    known[words[fill]] = random.word();
    known[target]      = random.word();
    row.write(0, words[fill], known[words[fill]]);
    row.write(1, target, known[target]);
    rows.push_back(row);
    row = new;
    row.load(0, target);
    rows.push_back(row);
    drain();
    capture_on         = 1'b0;
    board.keep_records = 1'b0;

    last          = captured.size() - 1;
    launch_first  = captured[last - 2].arrival_cycle - ARRIVAL_DELAY;
    launch_second = captured[last - 1].arrival_cycle - ARRIVAL_DELAY;
    if (launch_second <= launch_first)
      fail($sformatf("T3 at THRESHOLD %0d: port 1's store launched with port 0's in cycle %0d, so the row never met one free credit",
                     threshold, launch_first));
    if (captured_cycle[last] >= launch_first)
      fail($sformatf("T3 at THRESHOLD %0d: port 0's load transferred in cycle %0d, not before its store launched in cycle %0d",
                     threshold, captured_cycle[last], launch_first));
    expect_releases("T3", 0, '{target});
    reg_write(ADDR_THRESHOLD, QUEUE_DEPTH);
  endtask

  // Stores first back up three banks of the west half and one of the east
  // half, so that port 0's loads queue behind them and come out together.
  // Half of port 0's loads go to bank 16 and the rest to four other banks,
  // two of them not backed up, so each bank hands over a word for port 0
  // only now and then and its return FIFO fills with a read in flight.
  // Loads of other ports queue behind port 0's in bank 16. A row never
  // sends two loads to one bank, so no row waits on a rank.
  task automatic push_return_stall(int first_row, ref int plan [PORTS][$]);
    localparam int PORT0 = 16;
    int         backed [4];
    int         pattern [8];
    int         used [BANKS];
    int         behind_count;
    int         words [$];
    request_row row;
    request_row stall_rows [$];

    backed  = '{16, 17, 20, 18};
    pattern = '{16, 17, 16, 20, 16, 18, 16, 24};
    foreach (used[b])
      used[b] = 0;

    behind_count = 0;
    for (int i = 0; i < PORT0; i++) begin
      int bank;
      int addr;
      bank = pattern[i % 8];
      addr = address_in_bank(bank, first_row + used[bank]);
      used[bank]++;
      row = new;
      row.load(0, addr);
      plan[0].push_back(addr);
      words.push_back(addr);
      if (bank != 16) begin
        int port;
        port = 1 + behind_count % (PORTS - 1);
        addr = address_in_bank(16, first_row + used[16]);
        used[16]++;
        row.load(port, addr);
        plan[port].push_back(addr);
        words.push_back(addr);
        behind_count++;
      end
      stall_rows.push_back(row);
    end
    write_known(words);
    quiesce();

    for (int r = 0; r < 8; r++) begin
      row = new;
      for (int p = 0; p < PORTS; p++)
        row.write(p, address_in_bank(backed[p / 2], first_row + 32 + 2 * r + p % 2), random.word());
      rows.push_back(row);
    end
    foreach (stall_rows[i])
      rows.push_back(stall_rows[i]);
  endtask

  // T4, every load of the stall releases its own word. The bank
  // controllers' overflow assertion checks each return FIFO on the way.
  task automatic case_t4();
    int plan [PORTS][$];

    board.records.delete();
    board.keep_records = 1'b1;
    push_return_stall(240, plan);
    drain();
    board.keep_records = 1'b0;
    for (int p = 0; p < PORTS; p++)
      expect_releases("T4", p, plan[p]);
  endtask

  // T5, a store of port 1 and then loads of its word on ports 0 and 1 in
  // one row, sent while bank 16 stalls on its return FIFO with its credits
  // spent, so that it returns a credit only now and then
  task automatic case_t5();
    localparam int PAIRS = 8;
    int         plan [PORTS][$];
    int         pairs [$];
    request_row row;

    stim.add_words(pairs, 16, 0, 300, PAIRS);
    write_known(pairs);
    board.records.delete();
    board.keep_records = 1'b1;
    push_return_stall(320, plan);
    foreach (pairs[k]) begin
      row = new;
      known[pairs[k]] = random.word();
      row.write(1, pairs[k], known[pairs[k]]);
      rows.push_back(row);
      row = new;
      row.load(0, pairs[k]);
      row.load(1, pairs[k]);
      rows.push_back(row);
      plan[0].push_back(pairs[k]);
      plan[1].push_back(pairs[k]);
    end
    drain();
    board.keep_records = 1'b0;
    for (int p = 0; p < PORTS; p++)
      expect_releases("T5", p, plan[p]);
  endtask

  // T6, single loads to one bank, each sent once the last has returned. A
  // dequeue pulse lost on its way to the credits would stop the bank after
  // QUEUE_DEPTH of them.
  task automatic case_t6(int bank);
    localparam int LOADS     = 40;
    localparam int FIRST_ROW = 230;
    int         words [$];
    int         expected [$];
    longint     low_before;
    request_row row;

    stim.add_words(words, bank, 0, FIRST_ROW, 4);
    write_known(words);
    quiesce();

    board.records.delete();
    board.keep_records = 1'b1;
    low_before = ready_low_cycles;
    for (int k = 0; k < LOADS; k++) begin
      int waited;
      row = new;
      row.load(1, words[k % words.size()]);
      rows.push_back(row);
      expected.push_back(words[k % words.size()]);
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        if (waited > 3 * LATENCY)
          fail($sformatf("T6: load %0d of %0d to bank %0d not released after %0d cycles",
                         k + 1, LOADS, bank, 3 * LATENCY));
      end while (rows.size() > 0 || !row_complete() || board.outstanding(1) > 0);
    end
    board.keep_records = 1'b0;
    if (ready_low_cycles != low_before)
      fail($sformatf("T6: reqP_ready low in %0d cycles", ready_low_cycles - low_before));
    expect_releases("T6", 1, expected);
    expect_latency("T6", 1);
  endtask

  task automatic step(string name);
    $display("%s from clk cycle %0d", name, cycle);
  endtask

  // T6 comes before any case that puts more than QUEUE_DEPTH requests on one
  // bank, so that a lost credit stops T6 and not an earlier case
  task automatic test_review();
    step("T1");
    case_t1();
    step("T2");
    case_t2();
    step("T6");
    case_t6(27);
    step("T3");
    case_t3(11, QUEUE_DEPTH);
    case_t3(13, 12);
    step("T4");
    case_t4();
    step("T5");
    case_t5();
    step("bank rows");
    case_bank_row(7, 3);
    case_bank_row(5, 17);
    case_bank_row(3, 30);
    case_bank_order(12);
    step("R1");
    case_r1();
    step("R2");
    case_r2((QUEUE_DEPTH < 12) ? QUEUE_DEPTH : 12);
    case_r2(4);
    step("R3");
    case_r3(1);
    case_r3(6);
    step("R4");
    case_r4(2, '{0, 1, 3, 4, 5});
    reg_write(ADDR_TAG_ERROR, 32'h0000_0004);
    reg_expect(ADDR_TAG_ERROR, 32'h0);
    case_r4(5, '{0, 1, 1, 2});
    case_r4(0, '{0, 2});
    reg_write(ADDR_TAG_ERROR, 32'h0000_0020);
    reg_expect(ADDR_TAG_ERROR, model.read_register(ADDR_TAG_ERROR));
    reg_write(ADDR_TAG_ERROR, 32'hffff_ffff);
    reg_expect(ADDR_TAG_ERROR, 32'h0);
    step("R7");
    case_r7();
    step("same-bank pairs");
    case_same_bank_pairs();
    step("credit sweep");
    case_credit_sweep();
    step("tail sweep");
    case_tail_sweep();
    $display("review: %0d releases held by tag order and %0d latencies checked, %0d rows held, %0d stall cycles",
             board.r3_checks, board.exact_checks, model.timing.held_cycles, board.stall_cycles);
  endtask

  // ==========================================================================
  // Run stalls
  // ==========================================================================

  // One port sends a request while another idles, in a stall; in the next
  // row both touch one word.
  task automatic case_uneven_occupancy();
    int         first;
    int         second;
    int         target;
    request_row row;

    first  = random.below(PORTS);
    second = (first + 1 + random.below(PORTS - 1)) % PORTS;
    target = random.chance(50) ? stim.word_pool[random.below(stim.word_pool.size())]
                               : stim.hot_pool[random.below(stim.hot_pool.size())];

    row = new;
    for (int p = 0; p < PORTS; p++)
      if (p != first && p != second && random.chance(70))
        row.load(p, stim.hot_pool[random.below(stim.hot_pool.size())]);
    if (random.chance(50))
      row.write(first, stim.pick_address(), random.word());
    else
      row.load(first, stim.pick_address());
    rows.push_back(row);

    row = new;
    for (int p = 0; p < PORTS; p++)
      if (p != first && p != second && random.chance(50))
        row.load(p, stim.hot_pool[random.below(stim.hot_pool.size())]);
    case (random.below(4))
      0: begin
           row.write(first, target, random.word());
           row.load(second, target);
         end
      1: begin
           row.load(first, target);
           row.write(second, target, random.word());
         end
      2: begin
           row.write(first, target, random.word());
           row.write(second, target, random.word());
         end
      default: begin
           row.write(first, target, random.word());
           row.load(second, target);
           rows.push_back(row);
           row = new;
           row.load(first, target);
         end
    endcase
    rows.push_back(row);
  endtask

  // A store behind a partial launch, then a load of its word on port 0
  task automatic case_partial_launch();
    int         bank;
    int         target;
    int         store_port;
    request_row row;

    bank       = stim.hot_bank[random.below(2)];
    target     = stim.hot_pool[random.below(stim.hot_pool.size())];
    store_port = random.range(1, PORTS - 1);
    rows.push_back(stim.bank_loads(bank, PORTS));
    row = stim.bank_loads(bank, store_port);
    row.write(store_port, target, random.word());
    rows.push_back(row);
    row = new;
    row.load(0, target);
    if (random.chance(50))
      row.load(random.range(1, PORTS - 1), target);
    rows.push_back(row);
  endtask

  // Port 7 streams loads while its first load waits behind a full bank
  task automatic case_outstanding();
    request_row row;
    int         bank;
    bank = stim.hot_bank[0];
    for (int k = 0; k < 90; k++) begin
      row = stim.bank_loads(bank, PORTS - 1);
      if (k == 0)
        row.load(PORTS - 1, address_in_bank(bank, 7));
      else
        row.load(PORTS - 1, address_in_bank((bank + 1 + k % 31) % BANKS, 400 + k));
      throttle();
      rows.push_back(row);
    end
    drain();
  endtask

  // Bursts of loads to the four banks of one slice. Ports take part at
  // random, so the queues drift apart and two banks offer words of one port
  // at once, and the losing bank's return FIFO fills. At most two loads go
  // to a bank in a row and the bursts are short, so that no row is held:
  // under return stalls the bench model cannot tell when a credit returns.
  task automatic case_return_backlog(int bursts);
    localparam int FIRST_ROW = 464;
    int         words [$];
    int         taken [SLICE_BANKS];
    request_row row;

    for (int b = 0; b < BANKS; b++)
      stim.add_words(words, b, 0, FIRST_ROW, 8);
    preload(words);
    drain();

    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < bursts; k++) begin
        throttle(8);
        for (int r = 0; r < 4; r++) begin
          row = new;
          foreach (taken[j])
            taken[j] = 0;
          for (int p = 0; p < PORTS; p++)
            if (random.chance(80)) begin
              int local_bank;
              local_bank = random.below(SLICE_BANKS);
              while (taken[local_bank] == BANK_WRITES)
                local_bank = (local_bank + 1) % SLICE_BANKS;
              taken[local_bank]++;
              row.load(p, address_in_bank(s + SLICES * local_bank, FIRST_ROW + random.below(8)));
            end
          rows.push_back(row);
        end
        push_empty(4);
      end
    drain();
  endtask

  task automatic test_stalls();
    stim.make_pools(24, 48);
    preload(stim.hot_pool);
    preload(stim.word_pool);
    drain();

    wiggle_percent = 30;
    for (int round = 0; round < 12; round++) begin
      reg_write(ADDR_THRESHOLD, random.range(0, 4));
      for (int k = 0; k < 25; k++) begin
        throttle(8);
        if (random.chance(25))
          case_partial_launch();
        else
          case_uneven_occupancy();
        if (random.chance(30))
          push_empty(random.range(1, 3));
      end
      drain();
    end

    reg_write(ADDR_THRESHOLD, QUEUE_DEPTH);
    for (int round = 0; round < 20; round++) begin
      throttle(8);
      case_partial_launch();
      case_uneven_occupancy();
    end
    drain();

    wiggle_percent = 0;
    case_outstanding();
    case_return_backlog(10);
    load_all(stim.hot_pool);
    load_all(stim.word_pool);
    drain();
    reg_expect(ADDR_TAG_ERROR, 32'h0);
    $display("stalls: %0d stall cycles, at most %0d loads outstanding on a port (limit %0d not reached)",
             board.stall_cycles, board.outstanding_max, OUTSTANDING);
  endtask

  // ==========================================================================
  // Runs reset_core, reset_fabric and reset_both
  // ==========================================================================

  // One conflict-free load per port, valid from the cycle the reset ends
  task automatic push_first_row(int addrs [$]);
    request_row row;
    row = new;
    for (int p = 0; p < PORTS; p++)
      row.load(p, addrs[p]);
    rows.push_back(row);
  endtask

  task automatic check_first_access();
    if (first_transfer_cycle != first_ready_cycle)
      fail($sformatf("first request after the reset transferred in cycle %0d, reqP_ready first high in cycle %0d",
                     first_transfer_cycle, first_ready_cycle));
  endtask

  task automatic mark_registers();
    request_row row;
    reg_write(ADDR_THRESHOLD, 32'd7);
    row = new;
    for (int p = 0; p < PORTS; p++)
      row.load(p, stim.hot_pool[p % stim.hot_pool.size()], (p == 3) ? (model.expected_tag(p) + 1) % TAGS : NO_TAG);
    rows.push_back(row);
    drain();
    reg_expect(ADDR_TAG_ERROR, model.read_register(ADDR_TAG_ERROR));
  endtask

  task automatic reset_in_traffic(bit core, bit fabric);
    int          first_words [$];
    int          response;
    logic [31:0] rdata;

    for (int p = 0; p < PORTS; p++)
      first_words.push_back(address_in_bank(4 * p + 1, 500 + p));

    traffic_running = 1'b1;
    ahb_running     = 1'b1;
    fork
      random_traffic(100000);

      // Core traffic stops at the fall, fabric traffic runs on
      begin
        clk_cycles(random.range(150, 400));
        random_phase();
        if (core) begin
          traffic_running = 1'b0;
          valid_percent   = 100;
        end
        assert_resets(core, fabric);
        if (core)
          push_first_row(first_words);
        #(reset_length);
        release_resets(core, fabric);
        ahb_running = 1'b0;
        if (core && !fabric) begin
          ahb_single(1'b0, ADDR_CONFIG, '0, response, rdata);
          if (response == OKAY && rdata !== 32'(QUEUE_DEPTH))
            fail($sformatf("CONFIG read 0x%08h just after rst_n rose", rdata));
        end
        if (fabric) begin
          wait_fabric_release();
          ahb_single(1'b0, ADDR_CONFIG, '0, response, rdata);
          if (response == OKAY && rdata !== 32'(QUEUE_DEPTH))
            fail($sformatf("CONFIG read 0x%08h at the third hclk edge after hresetn rose", rdata));
          if (!core && response != OKAY)
            fail("register read at the third hclk edge after hresetn rose: ERROR, with the core domain out of reset");
        end
        if (!core)
          clk_cycles(random.range(50, 150));
        traffic_running = 1'b0;
      end

      while (ahb_running) begin
        hclk_cycles(random.range(2, 12));
        if (ahb_running && hresetn === 1'b1) begin
          ahb_single(1'b0, ADDR_CONFIG, '0, response, rdata);
          if (response == OKAY && rdata !== 32'(QUEUE_DEPTH))
            fail($sformatf("CONFIG read 0x%08h around a reset", rdata));
          if (response == ERROR && !core)
            fail("ERROR response with the core domain out of reset");
        end
      end
    join

    if (core) begin
      wait_core_ready();
      wait_rows_done();
      check_first_access();
      wait_fabric_sees_core();
      expect_all_registers();
      clk_cycles(40);
    end
  endtask

  // Transfers while the fabric side sees the core domain in reset
  task automatic case_long_core_reset();
    int          response;
    logic [31:0] rdata;
    assert_resets(1'b1, 1'b0);
    hclk_cycles(12);
    ahb_single(1'b1, ADDR_THRESHOLD, 32'd3, response, rdata);
    if (response != ERROR)
      fail("THRESHOLD write during the core reset: OKAY, expected ERROR");
    ahb_single(1'b0, ADDR_CONFIG, '0, response, rdata);
    if (response != ERROR)
      fail("CONFIG read during the core reset: OKAY, expected ERROR");
    hclk_cycles(20);
    release_resets(1'b1, 1'b0);
    wait_core_ready();
    wait_fabric_sees_core();
    reg_expect(ADDR_THRESHOLD, 32'(QUEUE_DEPTH));
  endtask

  task automatic test_reset(bit core, bit fabric);
    if (core && fabric)
      expect_all_registers();
    stim.make_pools(32, 96);
    preload(stim.hot_pool);
    preload(stim.word_pool);
    drain();

    for (int round = 0; round < 3; round++) begin
      mark_registers();
      reset_in_traffic(core, fabric);
      if (core) begin
        load_all(stim.hot_pool);
        load_all(stim.word_pool);
      end
      drain();
      reg_expect(ADDR_THRESHOLD, model.read_register(ADDR_THRESHOLD));
      reg_expect(ADDR_TAG_ERROR, model.read_register(ADDR_TAG_ERROR));
      reg_write(ADDR_TAG_ERROR, 32'hff);
    end

    if (core && !fabric)
      case_long_core_reset();
    load_all(stim.word_pool);
    drain();
  endtask

  // ==========================================================================
  // Run crossing
  // ==========================================================================

  // Resets of one domain or both at the minimum length, offset from the
  // address phase of a THRESHOLD read or write
  task automatic crossing_trial(bit write, bit core, bit fabric, real offset, logic [31:0] conflict_value);
    int          response;
    logic [31:0] rdata;
    logic [31:0] threshold;

    @(posedge hclk);
    ahb_list.delete();
    ahb_list.push_back(ahb_make(write, ADDR_THRESHOLD, 32'd9));
    fork
      ahb_run();
      begin
        #(HCLK_PERIOD + offset);
        pulse_resets(core, fabric, reset_length);
      end
    join
    response = ahb_list[0].response;
    rdata    = ahb_list[0].rdata;

    if (core && fabric) begin
      if (response != OKAY && response != ABANDONED)
        fail($sformatf("both resets at %0.3f ns into the crossing: response %0d", offset, response));
      if (!write && response == OKAY && rdata !== 32'd5)
        fail($sformatf("both resets at %0.3f ns into a THRESHOLD read: OKAY with 0x%08h", offset, rdata));
      wait_core_ready();
      wait_fabric_release();
      wait_fabric_sees_core();
      reg_expect(ADDR_THRESHOLD, 32'(QUEUE_DEPTH));
      reg_expect(ADDR_CONFLICT + 12'(4 * 3), 32'h0);
      reg_expect(ADDR_TAG_ERROR, 32'h0);
    end else if (core) begin
      if (response != OKAY && response != ERROR)
        fail($sformatf("rst_n at %0.3f ns into the crossing: response %0d", offset, response));
      if (!write && response == OKAY && rdata !== 32'd5 && rdata !== 32'(QUEUE_DEPTH))
        fail($sformatf("rst_n at %0.3f ns into a THRESHOLD read: OKAY with 0x%08h", offset, rdata));
      wait_core_ready();
      wait_fabric_sees_core();
      reg_expect(ADDR_THRESHOLD, 32'(QUEUE_DEPTH));
      reg_expect(ADDR_CONFLICT + 12'(4 * 3), 32'h0);
    end else begin
      if (response == ERROR)
        fail($sformatf("hresetn at %0.3f ns into the crossing: ERROR", offset));
      if (!write && response == OKAY && rdata !== 32'd5)
        fail($sformatf("hresetn at %0.3f ns into a THRESHOLD read: OKAY with 0x%08h", offset, rdata));
      wait_fabric_release();
      reg_read(ADDR_THRESHOLD, threshold);
      if (threshold !== 32'd5 && !(write && threshold === 32'd9))
        fail($sformatf("hresetn at %0.3f ns into a THRESHOLD %s: reads 0x%08h afterwards",
                       offset, write ? "write of 9" : "read", threshold));
      if (write && response == OKAY && threshold !== 32'd9)
        fail($sformatf("hresetn at %0.3f ns: THRESHOLD write completed but reads 0x%08h", offset, threshold));
      reg_expect(ADDR_CONFLICT + 12'(4 * 3), conflict_value);
      reg_expect(ADDR_TAG_ERROR, 32'h0);
    end
    reg_write(ADDR_THRESHOLD, 32'd5);
  endtask

  task automatic conflicts_on_bank3(output logic [31:0] value);
    rows.push_back(stim.bank_row(3, 20, 1'b0));
    drain();
    reg_read(ADDR_CONFLICT + 12'(4 * 3), value);
    if (value == 0)
      fail("no conflict counted on bank 3");
  endtask

  task automatic test_crossing();
    logic [31:0] conflict_value;
    real         step;
    real         stop;
    int          trials;

    reg_expect(ADDR_CONFIG, 32'(QUEUE_DEPTH));
    step   = clk_period * 0.9;
    stop   = real'(crossing_waits + 3) * HCLK_PERIOD;
    trials = 0;
    $display("crossing: register read takes %0d wait states", crossing_waits);

    // Reads and writes under hresetn alone, rst_n alone and both together
    for (int kind = 0; kind < 6; kind++) begin
      bit write;
      bit core;
      bit fabric;
      write  = kind[0];
      core   = kind >= 2;
      fabric = kind < 2 || kind >= 4;
      reg_write(ADDR_THRESHOLD, 32'd5);
      conflicts_on_bank3(conflict_value);
      for (real offset = -0.45 * HCLK_PERIOD + 0.01 * real'(random.below(20)); offset < stop; offset += step) begin
        if (core && conflict_value == 0)
          conflicts_on_bank3(conflict_value);
        crossing_trial(write, core, fabric, offset, conflict_value);
        if (core)
          conflict_value = 0;
        trials++;
      end
    end
    $display("crossing: %0d trials", trials);
  endtask

  // ==========================================================================
  // Run ahb
  // ==========================================================================

  task automatic expect_response(int index, int response, logic [31:0] rdata = '0, bit check_data = 1'b0);
    check(ahb_list[index].mismatch(index, response, rdata, check_data));
  endtask

  task automatic test_ahb();
    ahb_transfer   transfer;
    logic [31:0]   value;
    logic [11:0]   unmapped [$];
    request_row    row;

    expect_all_registers();

    // IDLE, BUSY and hsel low
    ahb_list.delete();
    transfer = ahb_make(1'b1, ADDR_THRESHOLD, 32'd3, SIZE_WORD, IDLE);
    ahb_list.push_back(transfer);
    transfer = ahb_make(1'b1, ADDR_THRESHOLD, 32'd3, SIZE_WORD, BUSY);
    ahb_list.push_back(transfer);
    transfer = ahb_make(1'b1, ADDR_THRESHOLD, 32'd3, SIZE_WORD, NONSEQ);
    transfer.select = 1'b0;
    ahb_list.push_back(transfer);
    transfer = ahb_make(1'b1, ADDR_CONFLICT, 32'd3, SIZE_WORD, SEQ);
    transfer.select = 1'b0;
    ahb_list.push_back(transfer);
    ahb_run();
    for (int i = 0; i < 4; i++)
      expect_response(i, OKAY);
    reg_expect(ADDR_THRESHOLD, 32'(QUEUE_DEPTH));

    // NONSEQ and SEQ, back to back
    ahb_list.delete();
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD, 32'd7, SIZE_WORD, NONSEQ));
    ahb_list.push_back(ahb_make(1'b0, ADDR_THRESHOLD, '0, SIZE_WORD, NONSEQ));
    ahb_list.push_back(ahb_make(1'b0, ADDR_TAG_ERROR, '0, SIZE_WORD, SEQ));
    ahb_list.push_back(ahb_make(1'b0, ADDR_CONFIG, '0, SIZE_WORD, SEQ));
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD, 32'd2, SIZE_WORD, SEQ));
    ahb_list.push_back(ahb_make(1'b0, ADDR_THRESHOLD, '0, SIZE_WORD, NONSEQ));
    ahb_list[3].gap = 1;
    ahb_list[5].gap = 3;
    ahb_run();
    expect_response(0, OKAY);
    expect_response(1, OKAY, 32'd7, 1'b1);
    expect_response(2, OKAY, 32'd0, 1'b1);
    expect_response(3, OKAY, 32'(QUEUE_DEPTH), 1'b1);
    expect_response(4, OKAY);
    expect_response(5, OKAY, 32'd2, 1'b1);
    model.write_register(ADDR_THRESHOLD, 32'd2);

    // Sizes and alignment
    ahb_list.delete();
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD, 32'd9, SIZE_BYTE));
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD, 32'd9, SIZE_HALF));
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD, 32'd9, SIZE_DOUBLE));
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD, 32'd9, 3'b111));
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD + 12'd1, 32'd9));
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD + 12'd2, 32'd9));
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD + 12'd3, 32'd9));
    ahb_list.push_back(ahb_make(1'b0, ADDR_CONFIG, '0, SIZE_BYTE));
    ahb_list.push_back(ahb_make(1'b0, ADDR_CONFIG, '0, SIZE_HALF));
    ahb_list.push_back(ahb_make(1'b0, ADDR_CONFIG + 12'd2, '0));
    ahb_list.push_back(ahb_make(1'b0, ADDR_THRESHOLD, '0));
    ahb_list.push_back(ahb_make(1'b1, ADDR_CONFLICT + 12'd5, 32'd0, SIZE_HALF));
    ahb_run();
    for (int i = 0; i < 10; i++)
      expect_response(i, ERROR);
    expect_response(10, OKAY, 32'd2, 1'b1);
    expect_response(11, ERROR);

    // Back to back with the next address shown during wait states
    ahb_eager = 1'b1;
    ahb_list.delete();
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD, 32'd6));
    ahb_list.push_back(ahb_make(1'b0, ADDR_THRESHOLD, '0));
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD, 32'd5, SIZE_HALF));
    ahb_list.push_back(ahb_make(1'b0, ADDR_THRESHOLD, '0));
    ahb_list.push_back(ahb_make(1'b0, ADDR_CONFIG, '0, SIZE_WORD, SEQ));
    ahb_list.push_back(ahb_make(1'b0, 12'h00c, '0));
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD, 32'd4, SIZE_BYTE));
    ahb_list.push_back(ahb_make(1'b1, ADDR_THRESHOLD, 32'd4, SIZE_BYTE));
    ahb_list.push_back(ahb_make(1'b0, ADDR_THRESHOLD, '0));
    ahb_run();
    ahb_eager = 1'b0;
    expect_response(0, OKAY);
    expect_response(1, OKAY, 32'd6, 1'b1);
    expect_response(2, ERROR);
    expect_response(3, OKAY, 32'd6, 1'b1);
    expect_response(4, OKAY, 32'(QUEUE_DEPTH), 1'b1);
    expect_response(5, OKAY, 32'd0, 1'b1);
    expect_response(6, ERROR);
    expect_response(7, ERROR);
    expect_response(8, OKAY, 32'd6, 1'b1);
    model.write_register(ADDR_THRESHOLD, 32'd6);

    // Address phases while another slave holds hready low
    ahb_list.delete();
    transfer = ahb_make(1'b1, ADDR_THRESHOLD, 32'd3);
    transfer.hold     = 3;
    transfer.withdraw = 1'b1;
    ahb_list.push_back(transfer);
    ahb_list.push_back(ahb_make(1'b0, ADDR_THRESHOLD, '0));
    transfer = ahb_make(1'b1, ADDR_THRESHOLD, 32'd8);
    transfer.hold = 2;
    ahb_list.push_back(transfer);
    ahb_list.push_back(ahb_make(1'b0, ADDR_THRESHOLD, '0));
    transfer = ahb_make(1'b0, ADDR_CONFIG, '0);
    transfer.hold = 4;
    ahb_list.push_back(transfer);
    ahb_run();
    expect_response(0, WITHDRAWN);
    expect_response(1, OKAY, 32'd6, 1'b1);
    expect_response(2, OKAY);
    expect_response(3, OKAY, 32'd8, 1'b1);
    expect_response(4, OKAY, 32'(QUEUE_DEPTH), 1'b1);
    model.write_register(ADDR_THRESHOLD, 32'd8);

    // Unmapped addresses
    unmapped = '{12'h00c, 12'h010, 12'h040, 12'h07c, 12'h100, 12'h104, 12'h200, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], 32'h0);
    end
    expect_all_registers();

    // THRESHOLD clamping
    foreach (unmapped[i]) begin
      logic [31:0] written;
      written = (i % 3 == 0) ? random.next() : 32'(random.below(40));
      reg_write(ADDR_THRESHOLD, written);
      reg_expect(ADDR_THRESHOLD, 32'(clamp_threshold(written)));
    end

    // CONFIG is read-only
    reg_write(ADDR_CONFIG, 32'h0000_001f);
    reg_expect(ADDR_CONFIG, 32'(QUEUE_DEPTH));

    // TAG_ERROR write-one-to-clear
    stim.make_pools(8, 48);
    preload(stim.word_pool);
    drain();
    row = new;
    for (int p = 0; p < PORTS; p++)
      row.load(p, stim.word_pool[p], (p == 3 || p == 6) ? (model.expected_tag(p) + 1) % TAGS : NO_TAG);
    rows.push_back(row);
    drain();
    reg_expect(ADDR_TAG_ERROR, 32'h0000_0048);
    reg_write(ADDR_TAG_ERROR, 32'hffff_ff00);
    reg_expect(ADDR_TAG_ERROR, 32'h0000_0048);
    reg_write(ADDR_TAG_ERROR, 32'h0000_0008);
    reg_expect(ADDR_TAG_ERROR, 32'h0000_0040);
    reg_write(ADDR_TAG_ERROR, 32'h0000_0040);
    reg_expect(ADDR_TAG_ERROR, 32'h0);

    // CONFLICT counters
    reg_write(ADDR_THRESHOLD, QUEUE_DEPTH);
    clear_conflicts();
    expect_all_registers();
    rows.push_back(stim.bank_row(7, 30, 1'b0));
    push_empty(20);
    rows.push_back(stim.bank_row(20, 40, 1'b1));
    push_empty(20);
    for (int k = 0; k < 3; k++) begin
      row = new;
      row.load(k, address_in_bank(0, k));
      rows.push_back(row);
    end
    drain();
    if (model.conflict[7] != 7 || model.conflict[20] != 7 || model.conflict[0] != 0)
      fail("bench conflict model");
    expect_all_registers();
    reg_write(ADDR_CONFLICT + 12'(4 * 7), 32'h0);
    reg_expect(ADDR_CONFLICT + 12'(4 * 7), 32'h0);
    reg_expect(ADDR_CONFLICT + 12'(4 * 20), 32'd7);
    reg_write(ADDR_CONFLICT + 12'(4 * 20), 32'h1234_5678);
    expect_all_registers();

    // Mixed conflicts against the model
    row = new;
    for (int p = 0; p < PORTS; p++)
      row.load(p, address_in_bank(p % 3 + 10, 60 + p));
    rows.push_back(row);
    row = new;
    for (int p = 0; p < 4; p++)
      row.write(p, address_in_bank(10, 70 + p), random.word());
    rows.push_back(row);
    drain();
    expect_all_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    clk        = 1'b0;
    hclk       = 1'b0;
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    req_valid  = '0;
    req_store  = '0;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = IDLE;
    hwrite     = 1'b0;
    hsize      = SIZE_WORD;
    hwdata     = '0;
    hready_low = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    foreach (req_addr[p]) begin
      req_addr[p]      = '0;
      req_tag[p]       = '0;
      req_wdata[p]     = '0;
      row_taken[p]     = 1'b1;
      pending[p]       = 1'b0;
      pending_store[p] = 1'b0;
      pending_addr[p]  = 0;
      pending_tag[p]   = 0;
      pending_wdata[p] = '0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    trace = $test$plusargs("trace");
    bench_report::test_name = test_name;
    bench_report::seed      = seed;
    random       = new(seed);
    model        = new;
    stim         = new(random);
    board        = new;
    pipe         = new;
    hclk_phase   = 0.05 + HCLK_PERIOD * random.fraction();
    reset_length = (16.0 * clk_period > 8.0 * HCLK_PERIOD) ? 16.0 * clk_period : 8.0 * HCLK_PERIOD;

    case (test_name)
      "workload": watchdog_ns = 6000.0 * clk_period;
      "crossing": watchdog_ns = 40000.0 * clk_period;
      default:    watchdog_ns = 25000.0 * clk_period;
    endcase
    $display("test %s seed %0d: clk %0.3f ns, hclk %0.3f ns at %0.3f ns, resets %0.3f ns, QUEUE_DEPTH %0d",
             test_name, seed, clk_period, HCLK_PERIOD, hclk_phase, reset_length, QUEUE_DEPTH);

    start_clocks();
    power_up();

    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "review":       test_review();
      "stalls":       test_stalls();
      "reset_core":   test_reset(1'b1, 1'b0);
      "reset_fabric": test_reset(1'b0, 1'b1);
      "reset_both":   test_reset(1'b1, 1'b1);
      "crossing":     test_crossing();
      "ahb":          test_ahb();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    clk_cycles(40);
    check(board.missing());
    reg_expect(ADDR_TAG_ERROR, model.read_register(ADDR_TAG_ERROR));
    $display("loads: %0d released, %0d at %0d cycles, %0d held by tag order, %0d with a bank conflict in the window",
             board.loads_released, board.exact_checks, LATENCY, board.r3_checks, board.unclean_loads);
    $display("cycle model: ready matched in %0d cycles (%0d while THRESHOLD was open), %0d releases matched, %0d cycles with a row held",
             ready_checks, pipe.free_cycles, release_checks, pipe.held_cycles);
    $display("merge: %0d words waited at the head of an output queue, at most %0d cycles there (bound %0d) and %0d in the queue (bound %0d)",
             pipe.merge_waits, pipe.merge_wait_max, MERGE_WAIT, pipe.queue_wait_max, QUEUE_WAIT);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
