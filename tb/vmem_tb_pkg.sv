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

endpackage
