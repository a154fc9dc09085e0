// ============================================================================
// vmem_model.sv : port-level reference model of Denbigh-VMEM
// ============================================================================

package vmem_model_pkg;

  import vmem_pkg::*;

  localparam int          WORDS          = 1 << ADDR_W;
  localparam int          STORE_WINDOW   = 128;
  localparam int          LOG_KEEP       = 256;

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
  // Memory, tags, registers and bank occupancy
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

    // Bank occupancy, one request served per bank and cycle
    int          backlog [BANKS];
    int          arrivals [BANKS];
    longint      current_cycle;

    function new();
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
    // contents that a load must see, and the bank queue position.
    function word_state execute(int port, bit store, int addr, int tag,
                                logic [63:0] wdata, output int position);
      int          bank;
      word_state   result;
      store_record record;

      bank     = bank_of(addr);
      position = backlog[bank] + arrivals[bank];
      if (position > 0 && conflict[bank] != 64'hffff_ffff)
        conflict[bank]++;
      arrivals[bank]++;

      if (store) begin
        record        = new;
        record.cycle  = current_cycle;
        record.addr   = addr;
        record.data   = wdata;
        record.previous = read_word(addr);
        store_log.push_back(record);
        result        = new(1'b0);
        result.values.push_back(wdata);
        memory[addr]  = result;
        return null;
      end

      if (tag != expected_tag(port))
        tag_error[port] = 1'b1;
      load_count[port]++;
      return read_word(addr);
    endfunction

    function void begin_cycle(longint cycle);
      current_cycle = cycle;
      foreach (arrivals[b])
        arrivals[b] = 0;
    endfunction

    function void end_cycle();
      foreach (backlog[b]) begin
        backlog[b] = backlog[b] + arrivals[b] - 1;
        if (backlog[b] < 0)
          backlog[b] = 0;
      end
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
      foreach (backlog[b])
        backlog[b] = 0;
      foreach (arrivals[b])
        arrivals[b] = 0;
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
