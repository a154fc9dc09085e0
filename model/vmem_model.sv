// ============================================================================
// vmem_model.sv : port-level reference model of Denbigh-VMEM
// ============================================================================

package vmem_model_pkg;

  import vmem_pkg::*;

  localparam int          WORDS          = 1 << ADDR_W;
  localparam int          STORE_WINDOW   = 128;
  localparam int          LOG_KEEP       = 256;

  // Request timing in clk cycles, from the pipeline and the credit loop of
  // the Denbigh-VMEM Specification, sections 2 and 11.5
  localparam int          LAUNCH_DELAY   = 2;
  localparam int          ARRIVAL_DELAY  = 3;
  localparam int          CREDIT_RETURN  = 4;
  localparam int          RETURN_DELAY   = 6;
  localparam int          TIMING_KEEP    = 16;

  // A full bank queue drains in QUEUE_DEPTH cycles, so the bank model is
  // trusted again that long after the return path could have stalled a bank.
  localparam int          UNCERTAIN_TAIL = QUEUE_DEPTH;

  localparam logic [11:0] ADDR_THRESHOLD = 12'h000;
  localparam logic [11:0] ADDR_TAG_ERROR = 12'h004;
  localparam logic [11:0] ADDR_CONFIG    = 12'h008;
  localparam logic [11:0] ADDR_CONFLICT  = 12'h080;

  // ==========================================================================
  // Address mapping
  // ==========================================================================

  function automatic int bank_of(int addr);
    return (addr[4:0] + addr[9:5] + addr[13:10]) % BANKS;
  endfunction

  function automatic int row_of(int addr);
    return addr[13:5];
  endfunction

  function automatic int address_in_bank(int bank, int row);
    int low;
    low = (bank - (row & 31) - ((row >> 5) & 15)) & 31;
    return ((row & 511) << 5) | low;
  endfunction

  function automatic int clamp_threshold(logic [31:0] value);
    if (value == 0)
      return 1;
    if (value > QUEUE_DEPTH)
      return QUEUE_DEPTH;
    return int'(value);
  endfunction

  function automatic longint later_cycle(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Word contents
  // ==========================================================================

  // A word holds one value, any of several (a store cut by a core reset),
  // or anything (never written since power-up). A stored state is never
  // modified, so a load may keep a handle to it.
  class word_state;
    bit          unknown;
    logic [63:0] values [$];

    function new(bit unknown = 1'b0);
      this.unknown = unknown;
    endfunction

    // A word never written may read as unknown in a four-state simulator
    function bit accepts(logic [63:0] data);
      if (unknown)
        return 1'b1;
      if ($isunknown(data))
        return 1'b0;
      foreach (values[i])
        if (values[i] === data)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit contains(logic [63:0] data);
      foreach (values[i])
        if (values[i] === data)
          return 1'b1;
      return 1'b0;
    endfunction

    function string describe();
      string text;
      if (unknown)
        return "any";
      text = "";
      foreach (values[i])
        text = {text, (i == 0) ? "" : " or ", $sformatf("%016h", values[i])};
      return text;
    endfunction
  endclass

  class store_record;
    longint      cycle;
    int          addr;
    logic [63:0] data;
    word_state   previous;
  endclass

  // ==========================================================================
  // Launch and bank timing
  // ==========================================================================

  class bank_request;
    int     port;
    bit     store;
    int     bank;
    longint arrival_cycle;
    longint service_cycle;
    longint handover_cycle;
    longint latest_service;
    longint release_cycle;
    bit     waited;
    bit     involved;
    bit     released;

    function new(int port, bit store, int bank);
      this.port           = port;
      this.store          = store;
      this.bank           = bank;
      this.arrival_cycle  = -1;
      this.service_cycle  = -1;
      this.handover_cycle = -1;
      this.latest_service = -1;
      this.release_cycle  = -1;
      this.waited         = 1'b0;
      this.involved       = 1'b0;
      this.released       = 1'b0;
    endfunction
  endclass

  class launch_row;
    bank_request slots [$];
    longint      transfer_cycle;
    int          next;
  endclass

  // Rows launch in port order, at most BANK_WRITES slots per bank and cycle
  // and within the bank's credits. Each bank serves one request per cycle.
  //
  // The return path is followed only roughly, one word per port and per
  // bank in each cycle. Where it can hold a word in a bank that goes on
  // reading loads, the bank may stall for room in its return FIFO, and the
  // model's service times become a lower bound. The model then counts as
  // uncertain until UNCERTAIN_TAIL cycles after its queues drain. A request
  // served while it is uncertain counts against its bank's credits until
  // its latest service is known from the release of a load. These bounds
  // only decide which loads the latency window of the interface covers;
  // the testbench's cycle model times ready and every release exactly.
  class launch_model;
    launch_row   rows            [$];
    bank_request flight          [$];
    bank_request queue           [BANKS][$];
    bank_request unconfirmed     [BANKS][$];
    bank_request returning       [PORTS][$];
    longint      launched        [BANKS];
    longint      served          [BANKS];
    int          waits           [BANKS];
    longint      port_next       [PORTS];
    longint      bank_next       [BANKS];
    longint      delayed_until   [BANKS];
    longint      confirmed_until [BANKS];

    longint      served_at       [BANKS][TIMING_KEEP];

    longint      current;
    bit          held;
    bit          conflict;
    longint      uncertain_until;
    int          involved_open;
    longint      held_cycles;

    function new();
      uncertain_until = -1;
      held_cycles     = 0;
      current         = -1;
      reset();
    endfunction

    // A core reset discards every row, flight and queue entry
    function void reset();
      rows.delete();
      flight.delete();
      foreach (queue[b]) begin
        queue[b].delete();
        unconfirmed[b].delete();
        launched[b]        = 0;
        served[b]          = 0;
        waits[b]           = 0;
        bank_next[b]       = 0;
        delayed_until[b]   = -1;
        confirmed_until[b] = 0;
        for (int k = 0; k < TIMING_KEEP; k++)
          served_at[b][k] = 0;
      end
      foreach (returning[p]) begin
        returning[p].delete();
        port_next[p] = 0;
      end
      held          = 1'b0;
      conflict      = 1'b0;
      involved_open = 0;
    endfunction

    function void add_row(launch_row row);
      if (row.slots.size() > 0)
        rows.push_back(row);
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function bit known(longint cycle);
      return cycle >= 0 && cycle <= current && cycle > current - TIMING_KEEP;
    endfunction

    function longint served_by(int bank, longint cycle);
      return known(cycle) ? served_at[bank][cycle % TIMING_KEEP] : 0;
    endfunction

    function bit idle();
      if (rows.size() > 0 || flight.size() > 0)
        return 1'b0;
      foreach (queue[b])
        if (queue[b].size() > 0 || unconfirmed[b].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    function void involve(bank_request request);
      if (request.involved || request.store)
        return;
      request.involved = 1'b1;
      involved_open++;
    endfunction

    // A load was served at least RETURN_DELAY cycles before its release,
    // and a store at most one cycle after the request ahead of it
    function void confirm();
      foreach (unconfirmed[b]) begin
        longint ahead;
        ahead = confirmed_until[b];
        for (int i = 0; i < unconfirmed[b].size(); i++) begin
          bank_request request;
          request = unconfirmed[b][i];
          if (request.latest_service < 0) begin
            if (request.store && ahead >= 0)
              request.latest_service = later_cycle(request.service_cycle, ahead + 1);
            else if (request.released)
              request.latest_service = later_cycle(request.service_cycle,
                                                   request.release_cycle - RETURN_DELAY);
          end
          ahead = request.latest_service;
        end
        while (unconfirmed[b].size() > 0 && unconfirmed[b][0].latest_service >= 0 &&
               unconfirmed[b][0].latest_service < current - TIMING_KEEP) begin
          confirmed_until[b] = unconfirmed[b][0].latest_service;
          void'(unconfirmed[b].pop_front());
        end
      end
    endfunction

    function void release_load(bank_request request, longint cycle);
      request.released      = 1'b1;
      request.release_cycle = cycle;
      if (request.involved)
        involved_open--;
      confirm();
    endfunction

    // The cycle in which a served word leaves its bank. A word that loses
    // to another word of its port may leave either bank later, so both
    // banks are marked. A bank that reads a load while a delayed word is
    // still in its return FIFO may have stalled.
    function bit hand_over(bank_request request, longint cycle);
      longint nominal;
      longint leave;
      int     port;
      int     bank;
      bit     stall;

      port    = request.port;
      bank    = request.bank;
      stall   = delayed_until[bank] >= cycle;
      nominal = cycle + 2;
      leave   = later_cycle(nominal, later_cycle(port_next[port], bank_next[bank]));
      port_next[port]        = leave + 1;
      bank_next[bank]        = leave + 1;
      request.handover_cycle = leave;
      while (returning[port].size() > 0 && returning[port][0].handover_cycle < nominal)
        void'(returning[port].pop_front());
      if (leave > nominal) begin
        delayed_until[bank] = later_cycle(delayed_until[bank], leave);
        for (int i = 0; i < returning[port].size(); i++)
          delayed_until[returning[port][i].bank] =
            later_cycle(delayed_until[returning[port][i].bank], leave);
      end
      returning[port].push_back(request);
      return stall;
    endfunction

    function void serve(bank_request request, longint cycle, ref bank_request done [$]);
      request.service_cycle = cycle;
      served[request.bank]++;
      done.push_back(request);
    endfunction

    // ------------------------------------------------------------------------
    // One clk cycle: launch, bank arrivals and service
    // ------------------------------------------------------------------------

    function void step(longint cycle);
      int          writes   [BANKS];
      bit          accessed [BANKS];
      bank_request done [$];
      bit          risk;
      bit          eligible;

      current    = cycle;
      held       = 1'b0;
      conflict   = 1'b0;
      risk       = 1'b0;
      foreach (writes[b]) begin
        writes[b]   = 0;
        accessed[b] = 1'b0;
        waits[b]    = 0;
      end

      // Launch
      eligible = rows.size() > 0 && rows[0].transfer_cycle + LAUNCH_DELAY <= cycle;
      if (eligible) begin
        launch_row row;
        row = rows[0];
        while (row.next < row.slots.size()) begin
          bank_request request;
          int          bank;
          longint      credits;
          request = row.slots[row.next];
          bank    = request.bank;
          credits = launched[bank] - served_by(bank, cycle - CREDIT_RETURN);
          if (writes[bank] == BANK_WRITES || credits >= QUEUE_DEPTH)
            break;
          request.arrival_cycle = cycle + ARRIVAL_DELAY;
          launched[bank]++;
          writes[bank]++;
          flight.push_back(request);
          row.next++;
        end
        if (row.next == row.slots.size())
          void'(rows.pop_front());
        else begin
          held = 1'b1;
          held_cycles++;
        end
      end

      // Queue heads
      foreach (queue[b])
        if (queue[b].size() > 0) begin
          conflict    = 1'b1;
          accessed[b] = 1'b1;
          serve(queue[b].pop_front(), cycle, done);
        end

      // Arrivals, in launch and port order
      while (flight.size() > 0 && flight[0].arrival_cycle <= cycle) begin
        bank_request request;
        request = flight.pop_front();
        if (!accessed[request.bank]) begin
          accessed[request.bank] = 1'b1;
          serve(request, cycle, done);
        end else begin
          request.waited = 1'b1;
          involve(request);
          queue[request.bank].push_back(request);
          waits[request.bank]++;
          conflict = 1'b1;
        end
      end

      // Return path
      foreach (done[i])
        if (!done[i].store && hand_over(done[i], cycle))
          risk = 1'b1;
      if (risk || (conflict && cycle <= uncertain_until))
        uncertain_until = later_cycle(uncertain_until, cycle + UNCERTAIN_TAIL);
      if (cycle <= uncertain_until)
        foreach (done[i]) begin
          involve(done[i]);
          unconfirmed[done[i].bank].push_back(done[i]);
        end
      confirm();

      foreach (served[b])
        served_at[b][cycle % TIMING_KEEP] = served[b];
    endfunction
  endclass

  // ==========================================================================
  // Memory, tags, registers and bank timing
  // ==========================================================================

  class vmem_model;

    // Sequential memory
    word_state   memory [int];
    store_record store_log [$];

    // Tags and registers
    int          load_count [PORTS];
    logic [7:0]  tag_error;
    int          threshold;
    longint      conflict [BANKS];

    // Launch and banks
    launch_model timing;
    launch_row   row;
    longint      current_cycle;

    function new();
      timing = new;
      reset_core(0);
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    function word_state read_word(int addr);
      word_state state;
      if (memory.exists(addr))
        return memory[addr];
      state = new(1'b1);
      return state;
    endfunction

    function int expected_tag(int port);
      return load_count[port] % TAGS;
    endfunction

    // Executes one transferred request. Requests of one cycle must be given
    // in port order, between begin_cycle and end_cycle. Returns the
    // contents that a load must see, and the request's place in the bank
    // timing.
    function word_state execute(int port, bit store, int addr, int tag,
                                logic [63:0] wdata, output bank_request request);
      store_record record;
      word_state   result;
      int          bank;

      // A function call given straight to new() arrived as 0 in Verilator 5.046
      bank    = bank_of(addr);
      request = new(port, store, bank);
      row.slots.push_back(request);

      if (store) begin
        record          = new;
        record.cycle    = current_cycle;
        record.addr     = addr;
        record.data     = wdata;
        record.previous = read_word(addr);
        store_log.push_back(record);
        result          = new(1'b0);
        result.values.push_back(wdata);
        memory[addr]    = result;
        return null;
      end

      if (tag != expected_tag(port))
        tag_error[port] = 1'b1;
      load_count[port]++;
      return read_word(addr);
    endfunction

    function void begin_cycle(longint cycle);
      current_cycle      = cycle;
      row                = new;
      row.transfer_cycle = cycle;
      row.next           = 0;
    endfunction

    // Closes the row of this cycle and runs the banks through the next one
    function void end_cycle();
      timing.add_row(row);
      timing.step(current_cycle + 1);
      foreach (conflict[b])
        if (conflict[b] + timing.waits[b] > 64'hffff_ffff)
          conflict[b] = 64'hffff_ffff;
        else
          conflict[b] += timing.waits[b];
      while (store_log.size() > 0) begin
        if (store_log[0].cycle >= current_cycle - LOG_KEEP)
          break;
        void'(store_log.pop_front());
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // A store transferred fewer than STORE_WINDOW cycles before rst_n fell
    // may or may not have been written, so such a word may hold its old
    // value or the data of any store of the window.
    function void reset_core(longint fall_cycle);
      word_state uncertain [int];

      foreach (store_log[i]) begin
        store_record record;
        record = store_log[i];
        if (fall_cycle - record.cycle > STORE_WINDOW)
          continue;
        if (!uncertain.exists(record.addr)) begin
          word_state state;
          state = new(record.previous.unknown);
          foreach (record.previous.values[k])
            state.values.push_back(record.previous.values[k]);
          uncertain[record.addr] = state;
        end
        if (!uncertain[record.addr].contains(record.data))
          uncertain[record.addr].values.push_back(record.data);
      end
      foreach (uncertain[addr])
        memory[addr] = uncertain[addr];
      store_log.delete();

      foreach (load_count[p])
        load_count[p] = 0;
      tag_error = '0;
      threshold = QUEUE_DEPTH;
      foreach (conflict[b])
        conflict[b] = 0;
      timing.reset();
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function void write_register(logic [11:0] addr, logic [31:0] data);
      if (addr == ADDR_THRESHOLD)
        threshold = clamp_threshold(data);
      else if (addr == ADDR_TAG_ERROR)
        tag_error = tag_error & ~data[7:0];
      else if (addr >= ADDR_CONFLICT && addr < ADDR_CONFLICT + 4 * BANKS)
        conflict[(addr - ADDR_CONFLICT) >> 2] = 0;
    endfunction

    function logic [31:0] read_register(logic [11:0] addr);
      if (addr == ADDR_THRESHOLD)
        return 32'(threshold);
      if (addr == ADDR_TAG_ERROR)
        return {24'h0, tag_error};
      if (addr == ADDR_CONFIG)
        return 32'(QUEUE_DEPTH);
      if (addr >= ADDR_CONFLICT && addr < ADDR_CONFLICT + 4 * BANKS)
        return 32'(conflict[(addr - ADDR_CONFLICT) >> 2]);
      return 32'h0;
    endfunction

  endclass

endpackage
