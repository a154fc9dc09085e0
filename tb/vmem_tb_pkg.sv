// ============================================================================
// vmem_tb_pkg.sv : stimulus and scoreboard classes of the testbench
// ============================================================================

package vmem_tb_pkg;

  import vmem_pkg::*;
  import vmem_model_pkg::*;

  localparam int NO_TAG        = -1;
  localparam int LATENCY       = 11;
  localparam int WINDOW_BEFORE = 16;
  localparam int OUTSTANDING   = 64;
  localparam int HISTORY       = 1024;

  // Cycles that a word may wait at the merge: at the head of a half
  // crossbar's output queue, and in that queue behind another word
  // (Denbigh-VMEM Interface Specification, section 4.3)
  localparam int MERGE_WAIT    = 1;
  localparam int QUEUE_WAIT    = 3;

  localparam logic [1:0] IDLE        = 2'b00;
  localparam logic [1:0] BUSY        = 2'b01;
  localparam logic [1:0] NONSEQ      = 2'b10;
  localparam logic [1:0] SEQ         = 2'b11;

  localparam logic [2:0] SIZE_BYTE   = 3'b000;
  localparam logic [2:0] SIZE_HALF   = 3'b001;
  localparam logic [2:0] SIZE_WORD   = 3'b010;
  localparam logic [2:0] SIZE_DOUBLE = 3'b011;

  localparam int         OKAY        = 0;
  localparam int         ERROR       = 1;
  localparam int         ABANDONED   = 2;
  localparam int         WITHDRAWN   = 3;
  localparam int         PENDING     = 4;

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Failure report
  // ==========================================================================

  class bench_report;
    static string test_name = "";
    static int    seed      = 0;

    static function void fail(string text, longint cycle);
      $display("BENCH FAIL %s (test %s, seed %0d, %0t ps, clk cycle %0d)",
               text, test_name, seed, $time, cycle);
      $error("%s", text);
      $finish;
    endfunction
  endclass

  // ==========================================================================
  // AHB-Lite transfer
  // ==========================================================================

  // A transfer can wait gap idle cycles before its address phase. Hold
  // shows the address phase for that many cycles while another slave keeps
  // hready low, and withdraw then takes it away before hready rises, so
  // that it is never sampled.
  class ahb_transfer;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    logic [31:0] wdata;
    int          gap;
    int          hold;
    bit          withdraw;
    int          response;
    logic [31:0] rdata;
    int          waits;
    int          core_epoch;

    function new(bit write, logic [11:0] addr, logic [31:0] wdata,
                 logic [2:0] size = SIZE_WORD, logic [1:0] trans = NONSEQ);
      this.write    = write;
      this.addr     = addr;
      this.wdata    = wdata;
      this.size     = size;
      this.trans    = trans;
      this.select   = 1'b1;
      this.gap      = 0;
      this.hold     = 0;
      this.withdraw = 1'b0;
      this.response = PENDING;
      this.rdata    = '0;
      this.waits    = 0;
      this.core_epoch = 0;
    endfunction

    function string mismatch(int index, int expected_response, logic [31:0] expected_data, bit check_data);
      if (response != expected_response)
        return $sformatf("transfer %0d (address 0x%03h, size %0d, htrans %0d, hsel %0d): response %0d, expected %0d",
                         index, addr, size, trans, select, response, expected_response);
      if (check_data && rdata !== expected_data)
        return $sformatf("transfer %0d (address 0x%03h): read 0x%08h, expected 0x%08h",
                         index, addr, rdata, expected_data);
      if ((trans inside {IDLE, BUSY} || !select) && waits != 0)
        return $sformatf("transfer %0d: %0d wait states for an IDLE, BUSY or unselected transfer", index, waits);
      return "";
    endfunction
  endclass

  // ==========================================================================
  // Random source
  // ==========================================================================

  // The bench draws from its own generator, so that a seed gives the same
  // stimulus in every simulator and from every start state.
  class random_source;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] word();
      return next();
    endfunction

    function real fraction();
      return real'(below(1000)) / 1000.0;
    endfunction
  endclass

  // ==========================================================================
  // One cycle of requests
  // ==========================================================================

  // A row holds at most one request per port. The driver presents a row
  // until every request in it has been transferred, then takes the next.
  class request_row;
    bit          valid [PORTS];
    bit          store [PORTS];
    int          addr  [PORTS];
    logic [63:0] wdata [PORTS];
    int          tag   [PORTS];

    function new();
      foreach (valid[p]) begin
        valid[p] = 1'b0;
        store[p] = 1'b0;
        addr[p]  = 0;
        wdata[p] = '0;
        tag[p]   = NO_TAG;
      end
    endfunction

    function void load(int port, int address, int forced_tag = NO_TAG);
      valid[port] = 1'b1;
      store[port] = 1'b0;
      addr[port]  = address;
      tag[port]   = forced_tag;
    endfunction

    function void write(int port, int address, logic [63:0] data);
      valid[port] = 1'b1;
      store[port] = 1'b1;
      addr[port]  = address;
      wdata[port] = data;
    endfunction

    function int count();
      int total;
      total = 0;
      foreach (valid[p])
        total += valid[p];
      return total;
    endfunction
  endclass

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  class stimulus;
    random_source random;
    int           hot_pool  [$];
    int           word_pool [$];
    int           hot_bank  [2];

    function new(random_source random);
      this.random = random;
    endfunction

    // Eight stores (or loads) of consecutive entries of a list
    function request_row list_row(int addrs [$], int first, bit store);
      request_row row;
      row = new;
      for (int p = 0; p < PORTS; p++)
        if (first + p < addrs.size()) begin
          if (store)
            row.write(p, addrs[first + p], random.word());
          else
            row.load(p, addrs[first + p]);
        end
      return row;
    endfunction

    // Words in consecutive rows, in banks first_bank + step * (i / repeat)
    function void add_words(ref int words [$], input int first_bank, int step, int first_row,
                            int count, int repeat_each = 1);
      for (int i = 0; i < count; i++)
        words.push_back(address_in_bank((first_bank + step * (i / repeat_each)) % BANKS, first_row + i));
    endfunction

    // Words in consecutive rows, spread over every bank but one
    function void spread_words(ref int words [$], input int avoid_bank, int first_row, int count);
      for (int i = 0; i < count; i++)
        words.push_back(address_in_bank((avoid_bank + 1 + i % (BANKS - 1)) % BANKS, first_row + i));
    endfunction

    // Ports below count load random rows of one bank
    function request_row bank_loads(int bank, int count);
      request_row row;
      row = new;
      for (int p = 0; p < count; p++)
        row.load(p, address_in_bank(bank, random.range(0, 511)));
      return row;
    endfunction

    // All eight ports load one bank in one cycle
    function request_row bank_row(int bank, int first_row, bit store);
      request_row row;
      row = new;
      for (int p = 0; p < PORTS; p++)
        if (store)
          row.write(p, address_in_bank(bank, first_row + p), random.word());
        else
          row.load(p, address_in_bank(bank, first_row + p));
      return row;
    endfunction

    // Element i of a 32-element vector goes to port i mod 8, so each row
    // holds eight elements in eight distinct banks.
    function string vector_rows(int base, int stride, bit store, ref request_row rows [$]);
      bit         used [BANKS];
      request_row row;
      foreach (used[b])
        used[b] = 1'b0;
      for (int r = 0; r < 32 / PORTS; r++) begin
        row = new;
        for (int p = 0; p < PORTS; p++) begin
          int addr;
          addr = (base + (r * PORTS + p) * stride) & (WORDS - 1);
          if (used[bank_of(addr)])
            return $sformatf("vector base 0x%04h stride %0d uses bank %0d twice", base, stride, bank_of(addr));
          used[bank_of(addr)] = 1'b1;
          if (store)
            row.write(p, addr, random.word());
          else
            row.load(p, addr);
        end
        rows.push_back(row);
      end
      return "";
    endfunction

    function void make_pools(int hot_words, int other_words);
      hot_pool.delete();
      word_pool.delete();
      hot_bank[0] = random.below(BANKS);
      hot_bank[1] = (hot_bank[0] + 1 + random.below(BANKS - 1)) % BANKS;
      for (int i = 0; i < hot_words; i++)
        hot_pool.push_back(address_in_bank(hot_bank[i % 2], 3 * i + random.below(3)));
      for (int i = 0; i < other_words; i++)
        word_pool.push_back(address_in_bank(random.below(BANKS), 256 + 4 * i + random.below(4)));
    endfunction

    function int hot_address();
      return hot_pool[random.below(hot_pool.size())];
    endfunction

    function int pool_address();
      return word_pool[random.below(word_pool.size())];
    endfunction

    function int pick_address();
      int choice;
      choice = random.below(100);
      if (choice < 40)
        return hot_address();
      if (choice < 80)
        return pool_address();
      return random.below(WORDS);
    endfunction

    // Random requests, with a same-address pair on two ports now and then
    function request_row random_row(int density, int store_percent, int pair_percent);
      request_row row;
      row = new;
      for (int p = 0; p < PORTS; p++)
        if (random.chance(density)) begin
          if (random.chance(store_percent))
            row.write(p, pick_address(), random.word());
          else
            row.load(p, pick_address());
        end
      if (random.chance(pair_percent)) begin
        int first;
        int second;
        int addr;
        first  = random.below(PORTS);
        second = (first + 1 + random.below(PORTS - 1)) % PORTS;
        addr   = random.chance(50) ? hot_address() : pool_address();
        if (random.chance(50))
          row.write(first, addr, random.word());
        else
          row.load(first, addr);
        if (random.chance(50))
          row.write(second, addr, random.word());
        else
          row.load(second, addr);
      end
      return row;
    endfunction

    // Requests away from the hot banks and in distinct banks, so that a run
    // of such rows meets no bank conflict once the queues have drained
    function request_row cool_row(int density, int store_percent);
      request_row row;
      bit         used [BANKS];
      foreach (used[b])
        used[b] = 1'b0;
      used[hot_bank[0]] = 1'b1;
      used[hot_bank[1]] = 1'b1;
      row = new;
      for (int p = 0; p < PORTS; p++)
        if (random.chance(density)) begin
          int addr;
          addr = random.chance(60) ? pool_address() : random.below(WORDS);
          if (used[bank_of(addr)])
            continue;
          used[bank_of(addr)] = 1'b1;
          if (random.chance(store_percent))
            row.write(p, addr, random.word());
          else
            row.load(p, addr);
        end
      return row;
    endfunction

    function request_row hot_row(int density, int store_percent);
      request_row row;
      row = new;
      for (int p = 0; p < PORTS; p++)
        if (random.chance(density)) begin
          if (random.chance(store_percent))
            row.write(p, hot_address(), random.word());
          else
            row.load(p, hot_address());
        end
      return row;
    endfunction

    // A row of background loads to the hot banks on every port but two
    function request_row background_row(int skip_first, int skip_second, int density);
      request_row row;
      row = new;
      for (int p = 0; p < PORTS; p++)
        if (p != skip_first && p != skip_second && random.chance(density))
          row.load(p, hot_address());
      return row;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class expected_load;
    int          port;
    int          addr;
    longint      cycle;
    longint      release_cycle;
    word_state   word;
    bank_request request;
  endclass

  class release_record;
    int          port;
    int          addr;
    longint      cycle;
    longint      release_cycle;
    logic [63:0] data;
  endclass

  // A load is held to its release time when the memory met no bank
  // conflict from WINDOW_BEFORE cycles before its transfer cycle to its
  // conflict-free release cycle. There it is released exactly LATENCY
  // cycles after transfer, or in the cycle after its predecessor when tag
  // order holds it later, because a port releases one load per cycle.
  //
  // A cycle is unsettled when the bank model has a request waiting, when it
  // is uncertain, or while a load that waited or was served in an uncertain
  // cycle is outstanding, because only its release bounds its service.
  class scoreboard;
    expected_load  expected [PORTS][$];
    expected_load  early    [$];
    release_record records  [$];
    bit            unsettled [HISTORY];
    longint        last_release [PORTS];
    bit            keep_records;

    longint        transfers;
    longint        loads_released;
    longint        r3_checks;
    longint        exact_checks;
    longint        unclean_loads;
    longint        stall_cycles;
    int            latency_max;
    int            outstanding_max;

    function new();
      foreach (unsettled[i])
        unsettled[i] = 1'b1;
      keep_records    = 1'b0;
      transfers       = 0;
      loads_released  = 0;
      r3_checks       = 0;
      exact_checks    = 0;
      unclean_loads   = 0;
      stall_cycles    = 0;
      latency_max     = 0;
      outstanding_max = 0;
      reset();
    endfunction

    function void reset();
      foreach (expected[p]) begin
        expected[p].delete();
        last_release[p] = -1000;
      end
      early.delete();
    endfunction

    function int outstanding(int port);
      return expected[port].size();
    endfunction

    function int total();
      int sum;
      sum = 0;
      foreach (expected[p])
        sum += expected[p].size();
      return sum;
    endfunction

    function string missing();
      foreach (expected[p])
        if (expected[p].size() > 0)
          return $sformatf("port %0d: %0d loads never released, first transferred in cycle %0d",
                           p, expected[p].size(), expected[p][0].cycle);
      return "";
    endfunction

    // Bank state of one cycle, taken after the model has run it
    function void note_cycle(longint cycle, bit stalled, launch_model timing);
      if (stalled)
        stall_cycles++;
      unsettled[cycle % HISTORY] = (timing.current == cycle && timing.conflict) ||
                                   cycle <= timing.uncertain_until || timing.involved_open > 0;
    endfunction

    function bit settled_between(longint first, longint last, longint now);
      if (first < 0 || last > now || first <= now - HISTORY)
        return 1'b0;
      for (longint c = first; c <= last; c++)
        if (unsettled[c % HISTORY])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit quiet(longint now, launch_model timing);
      return timing.idle() && timing.involved_open == 0 &&
             settled_between(now - WINDOW_BEFORE, now, now);
    endfunction

    function string commit(int port, bit store, int addr, word_state word,
                           bank_request request, longint cycle);
      expected_load load;

      transfers++;
      if (store)
        return "";

      load         = new;
      load.port    = port;
      load.addr    = addr;
      load.cycle   = cycle;
      load.word    = word;
      load.request = request;
      expected[port].push_back(load);
      if (expected[port].size() > outstanding_max)
        outstanding_max = expected[port].size();
      if (expected[port].size() > OUTSTANDING)
        return $sformatf("port %0d accepted a load with %0d outstanding", port, OUTSTANDING);
      return "";
    endfunction

    function bit window_clean(expected_load load, longint now);
      return settled_between(load.cycle - WINDOW_BEFORE, load.cycle + LATENCY, now);
    endfunction

    // Early releases are judged once their window has passed
    function string end_cycle(longint cycle);
      while (early.size() > 0 && early[0].cycle + LATENCY <= cycle) begin
        expected_load load;
        load = early.pop_front();
        if (window_clean(load, cycle))
          return $sformatf("port %0d released the load of cycle %0d in cycle %0d, before cycle %0d, with no bank conflict from cycle %0d",
                           load.port, load.cycle, load.release_cycle,
                           load.cycle + LATENCY, load.cycle - WINDOW_BEFORE);
      end
      return "";
    endfunction

    // Data, release time and latency of one ldP_valid pulse
    function string release_load(int port, logic [63:0] data, longint cycle, launch_model timing);
      expected_load load;
      longint       latency;
      longint       due;

      if (expected[port].size() == 0)
        return $sformatf("ld%0d_valid with no load outstanding", port);
      load = expected[port].pop_front();
      timing.release_load(load.request, cycle);
      loads_released++;

      if (!load.word.accepts(data))
        return $sformatf("ld%0d_data %016h for the load of address 0x%04h transferred in cycle %0d, expected %s",
                         port, data, load.addr, load.cycle, load.word.describe());

      if (keep_records) begin
        release_record record;
        record               = new;
        record.port          = port;
        record.addr          = load.addr;
        record.cycle         = load.cycle;
        record.release_cycle = cycle;
        record.data          = data;
        records.push_back(record);
      end

      latency = cycle - load.cycle;
      due     = later(load.cycle + LATENCY, last_release[port] + 1);
      last_release[port] = cycle;

      if (latency < LATENCY) begin
        load.release_cycle = cycle;
        early.push_back(load);
        return "";
      end

      if (!window_clean(load, cycle)) begin
        unclean_loads++;
        return "";
      end
      if (cycle != due)
        return $sformatf("port %0d released the load of cycle %0d in cycle %0d, expected cycle %0d (no bank conflict from cycle %0d to %0d)",
                         port, load.cycle, cycle, due, load.cycle - WINDOW_BEFORE, load.cycle + LATENCY);
      if (due == load.cycle + LATENCY) begin
        exact_checks++;
        if (latency > latency_max)
          latency_max = int'(latency);
      end else
        r3_checks++;
      return "";
    endfunction
  endclass

  // ==========================================================================
  // Cycle model of the core path
  // ==========================================================================

  // One transferred request on its way through the pipeline. The tag is the
  // port's load count, which the design carries in place of reqP_tag.
  class pipe_request;
    int     port;
    bit     store;
    int     bank;
    int     tag;
    longint transfer_cycle;
    longint queue_cycle;
    longint head_cycle;

    function new(int port, bit store, int bank, longint transfer_cycle);
      this.port           = port;
      this.store          = store;
      this.bank           = bank;
      this.tag            = -1;
      this.transfer_cycle = transfer_cycle;
      this.queue_cycle    = -1;
      this.head_cycle     = -1;
    endfunction
  endclass

  // Every register of the request, launch, bank, return and release path as
  // the Denbigh-VMEM Specification, sections 2 and 3, describes it, stepped
  // at each clk edge with the requests that the design transferred. It
  // gives reqP_ready and ldP_valid for every cycle. The one freedom is the
  // core edge at which a THRESHOLD write is performed, so the model carries
  // each value that the register may hold, with the ready that follows from
  // it, until a completed transfer tells the value.
  class pipeline_model;
    localparam int CHOICES = 4;
    localparam int GROUPS  = SLICES / 2;

    // Request stage
    bit          head_full;
    bit          skid_full;
    pipe_request head_row     [PORTS];
    pipe_request skid_row     [PORTS];
    int          outstanding  [PORTS];
    bit          release_late [PORTS];
    int          load_count   [PORTS];

    // Skew stage
    pipe_request skew      [PORTS];
    bit          waiting   [PORTS];
    int          rank      [PORTS];
    bit          same_bank [PORTS][PORTS];
    int          row_count [BANKS];

    // Credits, threshold and the registers to the slices
    int          free_credits     [BANKS];
    bit          dequeue_first    [BANKS];
    bit          dequeue_second   [BANKS];
    int          credit           [BANKS];
    int          choices;
    int          threshold_choice [CHOICES];
    bit          hit_choice       [CHOICES];
    bit          ready_choice     [CHOICES][PORTS];
    pipe_request launched         [PORTS];
    pipe_request broadcast        [PORTS];
    pipe_request arrival          [PORTS];

    // Banks
    pipe_request queue   [BANKS][$];
    pipe_request fifo    [BANKS][$];
    pipe_request reading [BANKS];
    bit          room    [BANKS];
    bit          granted [BANKS];
    bit          dequeue [BANKS];

    // Half crossbars (0 west, 1 east) and merges
    pipe_request out_queue   [2][PORTS][$];
    logic [3:0]  inner_mask  [2][PORTS][GROUPS];
    logic [3:0]  outer_mask  [2][PORTS];
    bit          prefer_east [PORTS];

    // Return buffers and load-data registers
    pipe_request buffer_input [PORTS];
    int          buffer_head  [PORTS];
    pipe_request stored       [PORTS][TAGS];
    pipe_request buffer_out   [PORTS];
    pipe_request port_out     [PORTS];

    int          hold_edges;
    string       error;

    // Figures
    longint      merge_waits;
    int          merge_wait_max;
    int          queue_wait_max;
    longint      held_cycles;
    longint      free_cycles;

    function new();
      merge_waits      = 0;
      merge_wait_max   = 0;
      queue_wait_max   = 0;
      held_cycles      = 0;
      free_cycles      = 0;
      reset();
    endfunction

    // Reset state of the core domain. The top's logic leaves reset after
    // edge R+1, where R is the first edge with rst_n high, and the slices
    // and far regions later, before any request reaches them.
    function void reset();
      head_full  = 1'b0;
      skid_full  = 1'b0;
      hold_edges = 2;
      error      = "";
      for (int p = 0; p < PORTS; p++) begin
        head_row[p]     = null;
        skid_row[p]     = null;
        outstanding[p]  = 0;
        release_late[p] = 1'b0;
        load_count[p]   = 0;
        skew[p]         = null;
        waiting[p]      = 1'b0;
        rank[p]         = 0;
        launched[p]     = null;
        broadcast[p]    = null;
        arrival[p]      = null;
        prefer_east[p]  = 1'b0;
        buffer_input[p] = null;
        buffer_head[p]  = 0;
        buffer_out[p]   = null;
        port_out[p]     = null;
        for (int q = 0; q < PORTS; q++)
          same_bank[p][q] = 1'b0;
        for (int t = 0; t < TAGS; t++)
          stored[p][t] = null;
        for (int h = 0; h < 2; h++) begin
          out_queue[h][p].delete();
          outer_mask[h][p] = '0;
          for (int g = 0; g < GROUPS; g++)
            inner_mask[h][p][g] = '0;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        row_count[b]      = 0;
        free_credits[b]   = QUEUE_DEPTH;
        dequeue_first[b]  = 1'b0;
        dequeue_second[b] = 1'b0;
        credit[b]         = 0;
        queue[b].delete();
        fifo[b].delete();
        reading[b]        = null;
        room[b]           = 1'b1;
        granted[b]        = 1'b0;
        dequeue[b]        = 1'b0;
      end
      choices             = 1;
      threshold_choice[0] = QUEUE_DEPTH;
      hit_choice[0]       = 1'b0;
      for (int p = 0; p < PORTS; p++)
        ready_choice[0][p] = 1'b0;
    endfunction

    function void note(string text);
      if (error == "")
        error = text;
    endfunction

    // ------------------------------------------------------------------------
    // THRESHOLD
    // ------------------------------------------------------------------------

    // A write on its way may be performed at any core edge until its OKAY
    function void threshold_written(int value);
      for (int k = 0; k < choices; k++)
        if (threshold_choice[k] == value)
          return;
      if (choices == CHOICES) begin
        note("more THRESHOLD values on their way than the model keeps");
        return;
      end
      threshold_choice[choices] = value;
      hit_choice[choices]       = hit_choice[0];
      for (int p = 0; p < PORTS; p++)
        ready_choice[choices][p] = ready_choice[0][p];
      choices++;
    endfunction

    // A completed write or read tells the value
    function void threshold_known(int value);
      int keep;
      keep = -1;
      for (int k = choices - 1; k >= 0; k--)
        if (threshold_choice[k] == value)
          keep = k;
      if (keep < 0) begin
        note($sformatf("THRESHOLD holds %0d, which no transfer wrote", value));
        return;
      end
      threshold_choice[0] = threshold_choice[keep];
      hit_choice[0]       = hit_choice[keep];
      for (int p = 0; p < PORTS; p++)
        ready_choice[0][p] = ready_choice[keep][p];
      choices = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Outputs of the present cycle
    // ------------------------------------------------------------------------

    function pipe_request release_of(int port);
      return port_out[port];
    endfunction

    function logic [PORTS-1:0] ready_of(int k);
      logic [PORTS-1:0] value;
      for (int p = 0; p < PORTS; p++)
        value[p] = ready_choice[k][p];
      return value;
    endfunction

    // The THRESHOLD choice that gives the ready seen, else -1
    function int ready_match(logic [PORTS-1:0] seen);
      for (int k = 1; k < choices; k++)
        if (ready_of(k) != ready_of(0)) begin
          free_cycles++;
          break;
        end
      for (int k = 0; k < choices; k++)
        if (ready_of(k) === seen)
          return k;
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Crossbar helpers
    // ------------------------------------------------------------------------

    // Bank 8j + s is local bank j of slice s. Group g of a half is the
    // half's g-th slice: west 0, 1, 4 and 5, east 2, 3, 6 and 7.
    function int half_bank(int half, int group, int local_bank);
      return SLICES * local_bank + ((group < 2) ? group : group + 2) + 2 * half;
    endfunction

    // Round robin over four, from above the last winner
    function int round_robin(logic [3:0] bits, logic [3:0] mask);
      for (int k = 0; k < 4; k++)
        if (bits[k] && mask[k])
          return k;
      for (int k = 0; k < 4; k++)
        if (bits[k])
          return k;
      return -1;
    endfunction

    function logic [3:0] above(int winner);
      logic [3:0] mask;
      for (int k = 0; k < 4; k++)
        mask[k] = k > winner;
      return mask;
    endfunction

    // A bank offers its second word in the cycle after a grant
    function pipe_request candidate(int bank);
      if (granted[bank])
        return (fifo[bank].size() >= 2) ? fifo[bank][1] : null;
      return (fifo[bank].size() >= 1) ? fifo[bank][0] : null;
    endfunction

    // ------------------------------------------------------------------------
    // One rising clk edge
    // ------------------------------------------------------------------------

    // incoming[p] is the request transferred at this edge, or null. Cycle is
    // the clk cycle that ends at the edge.
    function void clock_edge(pipe_request incoming [PORTS], longint cycle);
      bit          load_transfer   [PORTS];
      bit          fits            [PORTS];
      bit          launch          [PORTS];
      bit          over            [CHOICES];
      bit          grant_now       [BANKS];
      bit          dequeue_counted [BANKS];
      bit          released_now    [PORTS];
      pipe_request picked          [2][PORTS];
      pipe_request merged          [PORTS];
      pipe_request arrivals        [$];
      bit          push;
      bit          advance;
      bit          any_waiting;
      bit          pop;
      bit          skid_next;

      if (hold_edges > 0) begin
        hold_edges--;
        return;
      end

      for (int b = 0; b < BANKS; b++)
        dequeue_counted[b] = dequeue_second[b];
      for (int p = 0; p < PORTS; p++)
        released_now[p] = port_out[p] != null;

      // Transfers and tags
      push = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        load_transfer[p] = incoming[p] != null && !incoming[p].store;
        if (incoming[p] != null)
          push = 1'b1;
        if (load_transfer[p]) begin
          incoming[p].tag = load_count[p];
          load_count[p]   = (load_count[p] + 1) % TAGS;
        end
      end

      // Launch check: the longest prefix of waiting slots that fit
      advance     = 1'b1;
      any_waiting = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        int ahead;
        ahead = 0;
        fits[i] = 1'b0;
        if (waiting[i]) begin
          for (int j = 0; j < i; j++)
            if (same_bank[i][j] && waiting[j])
              ahead++;
          fits[i] = free_credits[skew[i].bank] > rank[i] && ahead < BANK_WRITES;
        end
        launch[i] = waiting[i] && advance && fits[i];
        if (waiting[i] && !fits[i])
          advance = 1'b0;
        any_waiting = any_waiting | waiting[i];
      end
      if (any_waiting && !advance)
        held_cycles++;
      pop = advance && head_full;

      // Threshold compare of the credit counts before the edge
      for (int k = 0; k < choices; k++) begin
        over[k] = 1'b0;
        for (int b = 0; b < BANKS; b++)
          if (credit[b] >= threshold_choice[k])
            over[k] = 1'b1;
      end

      // Half crossbars, from the banks' words and grants before the edge
      for (int b = 0; b < BANKS; b++)
        grant_now[b] = 1'b0;
      for (int h = 0; h < 2; h++)
        for (int p = 0; p < PORTS; p++) begin
          logic [3:0] group_request;
          int         inner [GROUPS];
          picked[h][p]  = null;
          group_request = '0;
          for (int g = 0; g < GROUPS; g++) begin
            logic [3:0] request;
            request = '0;
            for (int j = 0; j < SLICE_BANKS; j++) begin
              pipe_request word;
              word       = candidate(half_bank(h, g, j));
              request[j] = out_queue[h][p].size() < 2 && word != null && word.port == p;
            end
            inner[g]         = round_robin(request, inner_mask[h][p][g]);
            group_request[g] = request != '0;
          end
          if (group_request != '0) begin
            int outer;
            int bank;
            outer = round_robin(group_request, outer_mask[h][p]);
            bank  = half_bank(h, outer, inner[outer]);
            if (grant_now[bank])
              note($sformatf("bank %0d picked for two ports", bank));
            grant_now[bank]         = 1'b1;
            picked[h][p]            = candidate(bank);
            inner_mask[h][p][outer] = above(inner[outer]);
            outer_mask[h][p]        = above(outer);
          end
        end

      // Merges, from the heads of the two output queues of each port
      for (int p = 0; p < PORTS; p++) begin
        bit west;
        bit east;
        west = out_queue[0][p].size() > 0;
        east = out_queue[1][p].size() > 0;
        for (int h = 0; h < 2; h++)
          if (out_queue[h][p].size() > 0 && out_queue[h][p][0].head_cycle < 0)
            out_queue[h][p][0].head_cycle = cycle;
        merged[p] = null;
        if (east && (!west || prefer_east[p]))
          merged[p] = out_queue[1][p].pop_front();
        else if (west)
          merged[p] = out_queue[0][p].pop_front();
        if (merged[p] != null) begin
          int at_head;
          int in_queue;
          at_head  = int'(cycle - merged[p].head_cycle);
          in_queue = int'(cycle - merged[p].queue_cycle);
          if (at_head > 0)
            merge_waits++;
          if (at_head > merge_wait_max)
            merge_wait_max = at_head;
          if (in_queue > queue_wait_max)
            queue_wait_max = in_queue;
          if (at_head > MERGE_WAIT || in_queue > QUEUE_WAIT)
            note($sformatf("port %0d: the word of tag %0d waited %0d cycles at the head of its output queue and %0d in it, bounds %0d and %0d",
                           p, merged[p].tag, at_head, in_queue, MERGE_WAIT, QUEUE_WAIT));
        end
        if (west && east)
          prefer_east[p] = !prefer_east[p];
      end
      for (int h = 0; h < 2; h++)
        for (int p = 0; p < PORTS; p++)
          if (picked[h][p] != null) begin
            picked[h][p].queue_cycle = cycle + 1;
            out_queue[h][p].push_back(picked[h][p]);
          end

      // Return buffers and load-data registers
      for (int p = 0; p < PORTS; p++) begin
        pipe_request word;
        pipe_request released;
        int          head;
        word     = buffer_input[p];
        head     = buffer_head[p];
        released = null;
        if (word != null && word.tag == head)
          released = word;
        else if (stored[p][head] != null)
          released = stored[p][head];
        if (word != null && released != word) begin
          if (stored[p][word.tag] != null)
            note($sformatf("port %0d: tag %0d written to the return buffer while in use", p, word.tag));
          stored[p][word.tag] = word;
        end
        if (released != null) begin
          stored[p][head] = null;
          buffer_head[p]  = (head + 1) % TAGS;
        end
        port_out[p]     = buffer_out[p];
        buffer_out[p]   = released;
        buffer_input[p] = merged[p];
      end

      // Banks: queue head, SRAM access, return FIFO, room and dequeue pulse
      for (int b = 0; b < BANKS; b++) begin
        pipe_request head;
        bit          access;
        bit          load;
        arrivals.delete();
        for (int p = 0; p < PORTS; p++)
          if (arrival[p] != null && arrival[p].bank == b)
            arrivals.push_back(arrival[p]);
        if (arrivals.size() > BANK_WRITES)
          note($sformatf("%0d arrivals at bank %0d in one cycle", arrivals.size(), b));
        head = null;
        if (queue[b].size() > 0)
          head = queue[b][0];
        else if (arrivals.size() > 0)
          head = arrivals[0];
        access = head != null && (head.store || room[b] || granted[b]);
        load   = access && !head.store;
        foreach (arrivals[i])
          queue[b].push_back(arrivals[i]);
        if (access)
          void'(queue[b].pop_front());
        if (queue[b].size() > QUEUE_DEPTH)
          note($sformatf("bank %0d queue above %0d entries", b, QUEUE_DEPTH));

        if (granted[b]) begin
          if (fifo[b].size() == 0)
            note($sformatf("grant to bank %0d with an empty return FIFO", b));
          else
            void'(fifo[b].pop_front());
        end
        if (reading[b] != null)
          fifo[b].push_back(reading[b]);
        if (fifo[b].size() > 3)
          note($sformatf("return FIFO of bank %0d above three words", b));
        room[b]           = fifo[b].size() + int'(load) < 3;
        reading[b]        = load ? head : null;
        granted[b]        = grant_now[b];
        dequeue_second[b] = dequeue_first[b];
        dequeue_first[b]  = dequeue[b];
        dequeue[b]        = access;
      end

      // Credits. The threshold count follows the launch register, and the
      // free credits are charged with the whole row when it advances.
      for (int b = 0; b < BANKS; b++) begin
        int count;
        int kept;
        count = 0;
        for (int p = 0; p < PORTS; p++)
          if (launched[p] != null && launched[p].bank == b)
            count++;
        credit[b]       = credit[b] + count - int'(dequeue_counted[b]);
        kept            = free_credits[b] + int'(dequeue_counted[b]);
        free_credits[b] = (advance && any_waiting) ? kept - row_count[b] : kept;
        if (credit[b] > QUEUE_DEPTH)
          note($sformatf("bank %0d holds %0d credits", b, credit[b]));
      end

      // Slice input, broadcast and launch registers
      for (int p = 0; p < PORTS; p++) begin
        arrival[p]   = broadcast[p];
        broadcast[p] = launched[p];
        launched[p]  = launch[p] ? skew[p] : null;
      end

      // Skew stage
      if (advance) begin
        for (int i = 0; i < PORTS; i++) begin
          waiting[i] = pop && head_row[i] != null;
          if (pop)
            skew[i] = head_row[i];
        end
        if (pop) begin
          for (int b = 0; b < BANKS; b++)
            row_count[b] = 0;
          for (int i = 0; i < PORTS; i++) begin
            rank[i] = 0;
            for (int j = 0; j < PORTS; j++)
              same_bank[i][j] = 1'b0;
            if (skew[i] != null) begin
              row_count[skew[i].bank]++;
              for (int j = 0; j < i; j++)
                if (skew[j] != null && skew[j].bank == skew[i].bank) begin
                  same_bank[i][j] = 1'b1;
                  rank[i]++;
                end
            end
          end
        end
      end else begin
        for (int i = 0; i < PORTS; i++)
          waiting[i] = waiting[i] && !launch[i];
      end

      // Ready, outstanding loads and request rows
      skid_next = skid_full ? !pop : (head_full && !pop && push);
      if (skid_full && push)
        note("a request was transferred while the skid row was full");
      for (int k = 0; k < choices; k++) begin
        for (int p = 0; p < PORTS; p++) begin
          int remaining;
          remaining = outstanding[p] - int'(release_late[p]);
          ready_choice[k][p] = !hit_choice[k] && !skid_next &&
                               (load_transfer[p] ? remaining < TAGS - 1 : remaining < TAGS);
        end
        hit_choice[k] = over[k];
      end
      for (int p = 0; p < PORTS; p++) begin
        outstanding[p]  = outstanding[p] - int'(release_late[p]) + int'(load_transfer[p]);
        release_late[p] = released_now[p];
        if (outstanding[p] > TAGS)
          note($sformatf("port %0d holds %0d outstanding loads", p, outstanding[p]));
      end
      if (skid_full) begin
        if (pop) begin
          for (int p = 0; p < PORTS; p++)
            head_row[p] = skid_row[p];
          skid_full = 1'b0;
        end
      end else if (head_full && !pop) begin
        skid_full = push;
        for (int p = 0; p < PORTS; p++)
          skid_row[p] = incoming[p];
      end else begin
        head_full = push;
        for (int p = 0; p < PORTS; p++)
          head_row[p] = incoming[p];
      end
    endfunction
  endclass

endpackage
