-- ============================================================================
-- vmem_messages.m : request, credit and return messages
-- ============================================================================

-- Every unit steps at each clock edge and every message has a fixed latency,
-- so one rule is one edge and the only free choice is what each port sends.
-- Each bank holds one word, so the bank number is the address. Bank 0 sits
-- in the west half crossbar and bank 1 in the east one, so every port's merge
-- sees both halves.
--
-- Tags are kept relative to the port's head (0 is the next load to release)
-- and every release moves the tags of its port down by one. The buffer is
-- indexed modulo TAGS as in the design, so tag aliasing still shows. Word
-- values are kept relative to the latest store of the word (0 is the latest)
-- and every store ages the values of its bank by one. The design never looks
-- at data, so this finds every reordering that returns another value while
-- fewer than VALUES stores wait per bank. A load checks its value at the bank
-- access. The read word then carries its own port and tag as data, so the
-- return path must deliver each word's data to its own tag. Neither encoding
-- puts absolute tags or values into the state.
--
-- Left out: the launch pipeline between the port and the bank queue (the
-- launch model covers it, so a request reaches its queue at the edge that
-- accepts it and only when its bank has a free credit), the two return
-- stages of the dequeue pulse, round robin between banks of one half, the
-- return buffer's read-ahead, and the late decrement of the outstanding count.
-- The launch counts a dequeue pulse in the cycle it arrives, so a bank can
-- take one request per cycle at a depth of 2. With one bank per half the
-- merge holds a word back for one cycle at most, so a return FIFO never
-- holds three words with a read in flight and the room check's count of that
-- read is never needed. Covering it takes two banks in one half.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS        : 2;
  BANKS        : 2;
  QUEUE_DEPTH  : 2;
  FIFO_DEPTH   : 3;
  TAGS         : 4;
  VALUES       : 4;

  IDLE         : 0;
  LOAD         : 1;
  STORE        : 2;

type
  port_t       : 0..PORTS-1;
  bank_t       : 0..BANKS-1;
  tag_t        : 0..TAGS-1;
  value_t      : 0..VALUES-1;
  data_t       : 0..PORTS*TAGS-1;
  kind_t       : IDLE..STORE;
  queue_slot_t : 0..QUEUE_DEPTH-1;
  fifo_slot_t  : 0..FIFO_DEPTH-1;

  -- a load's value is the one it must read
  request_t : record
    store : boolean;
    port  : port_t;
    tag   : tag_t;
    value : value_t;
  end;

  word_t : record
    port  : port_t;
    tag   : tag_t;
    data  : data_t;
  end;

  held_word_t : record
    valid : boolean;
    tag   : tag_t;
    data  : data_t;
  end;

  entry_t : record
    valid : boolean;
    data  : data_t;
  end;

  read_t : record
    valid : boolean;
    word  : word_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- ports and credits
  outstanding  : array[port_t] of 0..TAGS;
  credit       : array[bank_t] of 0..QUEUE_DEPTH;
  pulse        : array[bank_t] of boolean;

  -- banks
  queue        : array[bank_t] of array[queue_slot_t] of request_t;
  queue_count  : array[bank_t] of 0..QUEUE_DEPTH;
  memory       : array[bank_t] of value_t;
  reading      : array[bank_t] of read_t;
  fifo         : array[bank_t] of array[fifo_slot_t] of word_t;
  fifo_count   : array[bank_t] of 0..FIFO_DEPTH;
  grant        : array[bank_t] of boolean;

  -- crossbar halves and merge
  output       : array[bank_t] of array[port_t] of held_word_t;
  priority     : array[port_t] of bank_t;

  -- return buffers
  input        : array[port_t] of held_word_t;
  buffer       : array[port_t] of array[tag_t] of entry_t;

-- ----------------------------------------------------------------------------
-- Utility functions
-- ----------------------------------------------------------------------------

function identity(p : port_t; t : tag_t) : data_t;
begin
  return p * TAGS + t;
end;

function older(t : tag_t) : tag_t;
begin
  return (t + TAGS - 1) % TAGS;
end;

function older_data(d : data_t) : data_t;
begin
  return (d / TAGS) * TAGS + older(d % TAGS);
end;

-- Room counts the read in flight and the grant that arrives in this cycle.
function can_access(b : bank_t) : boolean;
var
  level : 0..FIFO_DEPTH + 1;
begin
  if queue_count[b] = 0 then
    return false;
  endif;
  if queue[b][0].store then
    return true;
  endif;
  level := fifo_count[b];
  if reading[b].valid then
    level := level + 1;
  endif;
  if grant[b] then
    level := level - 1;
  endif;
  return level < FIFO_DEPTH;
end;

-- In the cycle after a grant the crossbar looks at the next word (valid and
-- port), and FIFO_DEPTH stands for no valid word.
function shown_slot(b : bank_t) : 0..FIFO_DEPTH;
begin
  if grant[b] then
    if fifo_count[b] >= 2 then
      return 1;
    endif;
  else
    if fifo_count[b] >= 1 then
      return 0;
    endif;
  endif;
  return FIFO_DEPTH;
end;

-- The arriving grant switches the offered tag and data to the second word.
function offered_slot(b : bank_t) : fifo_slot_t;
begin
  return grant[b] ? 1 : 0;
end;

-- Merge choice for a port, and BANKS when both halves are empty.
function merge_side(p : port_t) : 0..BANKS;
begin
  if output[0][p].valid & output[1][p].valid then
    return priority[p];
  elsif output[0][p].valid then
    return 0;
  elsif output[1][p].valid then
    return 1;
  endif;
  return BANKS;
end;

function fits(kind : kind_t; p : port_t; b : bank_t; taken : 0..PORTS) : boolean;
begin
  if kind = IDLE then
    return true;
  endif;
  if kind = LOAD & outstanding[p] = TAGS then
    return false;
  endif;
  return credit[b] - (pulse[b] ? 1 : 0) + taken < QUEUE_DEPTH;
end;

-- Count, in one pass, where each load of each port is held.
function owned_once() : boolean;
var
  count : array[port_t] of array[tag_t] of 0..16;
begin
  for p : port_t do
    for t : tag_t do
      count[p][t] := 0;
    end;
  end;

  for b : bank_t do
    for i : queue_slot_t do
      if i < queue_count[b] then
        if !queue[b][i].store then
          count[queue[b][i].port][queue[b][i].tag] := count[queue[b][i].port][queue[b][i].tag] + 1;
        endif;
      endif;
    end;

    if reading[b].valid then
      count[reading[b].word.port][reading[b].word.tag] := count[reading[b].word.port][reading[b].word.tag] + 1;
    endif;

    -- A granted head has already left for the crossbar.
    for i : fifo_slot_t do
      if i < fifo_count[b] & !(i = 0 & grant[b]) then
        count[fifo[b][i].port][fifo[b][i].tag] := count[fifo[b][i].port][fifo[b][i].tag] + 1;
      endif;
    end;

    for p : port_t do
      if output[b][p].valid then
        count[p][output[b][p].tag] := count[p][output[b][p].tag] + 1;
      endif;
    end;
  end;

  for p : port_t do
    if input[p].valid then
      count[p][input[p].tag] := count[p][input[p].tag] + 1;
    endif;
    for t : tag_t do
      if buffer[p][t].valid then
        count[p][t] := count[p][t] + 1;
      endif;
    end;
  end;

  for p : port_t do
    for t : tag_t do
      if count[p][t] != (t < outstanding[p] ? 1 : 0) then
        return false;
      endif;
    end;
  end;
  return true;
end;

-- Release of the head: every tag of the port moves down by one.
procedure retire(p : port_t);
begin
  for b : bank_t do
    for i : queue_slot_t do
      if i < queue_count[b] then
        if !queue[b][i].store & queue[b][i].port = p then
          queue[b][i].tag := older(queue[b][i].tag);
        endif;
      endif;
    end;

    if reading[b].valid then
      if reading[b].word.port = p then
        reading[b].word.tag := older(reading[b].word.tag);
        reading[b].word.data := older_data(reading[b].word.data);
      endif;
    endif;

    for i : fifo_slot_t do
      if i < fifo_count[b] then
        if fifo[b][i].port = p then
          fifo[b][i].tag := older(fifo[b][i].tag);
          fifo[b][i].data := older_data(fifo[b][i].data);
        endif;
      endif;
    end;

    if output[b][p].valid then
      output[b][p].tag := older(output[b][p].tag);
      output[b][p].data := older_data(output[b][p].data);
    endif;
  end;

  if input[p].valid then
    input[p].tag := older(input[p].tag);
    input[p].data := older_data(input[p].data);
  endif;

  for t := 0 to TAGS - 2 do
    buffer[p][t] := buffer[p][t + 1];
    if buffer[p][t].valid then
      buffer[p][t].data := older_data(buffer[p][t].data);
    endif;
  end;
  buffer[p][TAGS - 1].valid := false;
  undefine buffer[p][TAGS - 1].data;

  outstanding[p] := outstanding[p] - 1;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
  undefine queue;
  undefine reading;
  undefine fifo;
  undefine output;
  undefine input;
  undefine buffer;

  for p : port_t do
    outstanding[p] := 0;
    priority[p] := 0;
    input[p].valid := false;
    for t : tag_t do
      buffer[p][t].valid := false;
    end;
  end;

  for b : bank_t do
    memory[b] := 0;
    credit[b] := 0;
    pulse[b] := false;
    queue_count[b] := 0;
    reading[b].valid := false;
    fifo_count[b] := 0;
    grant[b] := false;
    for p : port_t do
      output[b][p].valid := false;
    end;
  end;
endstartstate;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

ruleset kind0 : kind_t; bank0 : bank_t; kind1 : kind_t; bank1 : bank_t do
  rule "edge"
    (kind0 != IDLE | bank0 = 0) & (kind1 != IDLE | bank1 = 0)
    & fits(kind0, 0, bank0, 0)
    & fits(kind1, 1, bank1, (kind0 != IDLE & bank0 = bank1) ? 1 : 0)
  ==>
  var
    side     : array[port_t] of 0..BANKS;
    slot     : array[bank_t] of 0..FIFO_DEPTH;
    take     : array[bank_t] of boolean;
    access   : array[bank_t] of boolean;
    word     : word_t;
    request  : request_t;
    kind     : kind_t;
    target   : bank_t;
    receiver : port_t;
    pending  : boolean;
    moved    : boolean;
  begin
    -- decisions from the values before the edge
    pending := exists p : port_t do outstanding[p] > 0 end
               | exists b : bank_t do credit[b] > 0 end;
    moved := exists p : port_t do input[p].valid | buffer[p][0].valid end
             | exists b : bank_t do grant[b] | reading[b].valid | pulse[b] end;
    for p : port_t do
      side[p] := merge_side(p);
    end;
    for b : bank_t do
      slot[b] := shown_slot(b);
      take[b] := false;
      if slot[b] != FIFO_DEPTH then
        receiver := fifo[b][slot[b]].port;
        take[b] := !output[b][receiver].valid | side[receiver] = b;
      endif;
      access[b] := can_access(b);
      moved := moved | take[b] | access[b];
    end;

    -- Every edge with work pending must move some request, word or pulse
    -- forward. The work is finite once the ports fall idle, so this and the
    -- absence of stuck states mean that everything outstanding drains.
    if pending & !moved then
      error "no progress while work is pending";
    endif;

    -- return buffer, release and merge
    for p : port_t do
      if input[p].valid then
        if input[p].tag >= outstanding[p] then
          error "word for a tag with no load outstanding";
        endif;
        if buffer[p][input[p].tag].valid then
          error "word for an occupied buffer entry";
        endif;
        buffer[p][input[p].tag].valid := true;
        buffer[p][input[p].tag].data := input[p].data;
        input[p].valid := false;
        undefine input[p].tag;
        undefine input[p].data;
      endif;

      if buffer[p][0].valid then
        if buffer[p][0].data != identity(p, 0) then
          error "released data of another load";
        endif;
        retire(p);
      endif;

      if side[p] != BANKS then
        if output[0][p].valid & output[1][p].valid then
          priority[p] := 1 - side[p];
        endif;
        input[p] := output[side[p]][p];
        output[side[p]][p].valid := false;
        undefine output[side[p]][p].tag;
        undefine output[side[p]][p].data;
      endif;
    end;

    for b : bank_t do
      -- crossbar pick
      if take[b] then
        receiver := fifo[b][slot[b]].port;
        word := fifo[b][offered_slot(b)];
        if output[b][receiver].valid then
          error "word for an occupied crossbar register";
        endif;
        output[b][receiver].valid := true;
        output[b][receiver].tag := word.tag;
        output[b][receiver].data := word.data;
      endif;

      -- grant pop
      if grant[b] then
        if fifo_count[b] = 0 then
          error "grant for an empty return FIFO";
        endif;
        for i := 0 to FIFO_DEPTH - 2 do
          fifo[b][i] := fifo[b][i + 1];
        end;
        undefine fifo[b][FIFO_DEPTH - 1];
        fifo_count[b] := fifo_count[b] - 1;
      endif;
      grant[b] := take[b];

      -- read data into the return FIFO
      if reading[b].valid then
        if fifo_count[b] = FIFO_DEPTH then
          error "read data for a full return FIFO";
        endif;
        fifo[b][fifo_count[b]] := reading[b].word;
        fifo_count[b] := fifo_count[b] + 1;
      endif;
      reading[b].valid := false;
      undefine reading[b].word;

      -- dequeue pulse back to the credit count
      if pulse[b] then
        if credit[b] = 0 then
          error "dequeue pulse without a credit";
        endif;
        credit[b] := credit[b] - 1;
      endif;
      pulse[b] := access[b];

      -- bank access
      if access[b] then
        request := queue[b][0];
        for i := 0 to QUEUE_DEPTH - 2 do
          queue[b][i] := queue[b][i + 1];
        end;
        undefine queue[b][QUEUE_DEPTH - 1];
        queue_count[b] := queue_count[b] - 1;

        for i : queue_slot_t do
          if i < queue_count[b] & !request.store then
            if !queue[b][i].store & queue[b][i].port = request.port & queue[b][i].tag < request.tag then
              error "bank access out of issue order";
            endif;
          endif;
        end;

        if request.store then
          memory[b] := request.value;
        else
          if memory[b] != request.value then
            error "load read a value other than the latest store before it";
          endif;
          reading[b].valid := true;
          reading[b].word.port := request.port;
          reading[b].word.tag := request.tag;
          reading[b].word.data := identity(request.port, request.tag);
        endif;
      endif;
    end;

    -- new requests in port order
    for p : port_t do
      kind := (p = 0) ? kind0 : kind1;
      target := (p = 0) ? bank0 : bank1;
      if kind != IDLE then
        request.store := kind = STORE;
        request.port := p;
        request.value := 0;
        if kind = STORE then
          undefine request.tag;
          memory[target] := (memory[target] + VALUES - 1) % VALUES;
          for i : queue_slot_t do
            if i < queue_count[target] then
              queue[target][i].value := (queue[target][i].value + VALUES - 1) % VALUES;
            endif;
          end;
        else
          request.tag := outstanding[p] % TAGS;
          outstanding[p] := outstanding[p] + 1;
        endif;

        if queue_count[target] = QUEUE_DEPTH then
          error "request for a full bank queue";
        endif;
        queue[target][queue_count[target]] := request;
        queue_count[target] := queue_count[target] + 1;
        credit[target] := credit[target] + 1;
      endif;
    end;
  endrule;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "each outstanding load held in exactly one place"
  owned_once();

invariant "credits match queue entries and pulses"
  forall b : bank_t do
    credit[b] = queue_count[b] + (pulse[b] ? 1 : 0)
  end;

invariant "memory holds the latest store when none is queued"
  forall b : bank_t do
    (forall i : queue_slot_t do
       i >= queue_count[b] | !queue[b][i].store
     end)
    -> memory[b] = 0
  end;
