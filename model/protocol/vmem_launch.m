-- ============================================================================
-- vmem_launch.m : launch pipeline, credits and ready, cycle by cycle
-- ============================================================================

-- One rule is one clock edge. The free choices are the requests of ready
-- ports, which banks stall their access (a load waiting for room in the
-- return FIFO), and which ports release a load. Every request not yet
-- launched carries an order number, its place in (cycle, port) order among
-- such requests. It is kept for the check only and no logic reads it.
--
-- Left out: addresses (a bank stands for every address in it, which keeps
-- same-address order), data, tags and the return path. Loads and stores
-- differ only in the outstanding count, and the order check covers every
-- pair of requests to one bank. Any bank access may stall and any
-- outstanding load may be released at any edge, which covers every timing
-- of the return path and of the late decrement. The threshold is chosen at
-- reset and kept. Conflict counters, reset and the clamping of threshold
-- writes are not modelled. Rows have two slots and each port may hold one
-- load outstanding, because a limit of two loads takes about nine minutes.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS        : 2;
  BANKS        : 2;
  QUEUE_DEPTH  : 2;
  LOAD_LIMIT   : 1;
  ROWS         : 2;
  WAITING      : (ROWS + 1) * PORTS;

  IDLE         : 0;
  LOAD         : 1;
  STORE        : 2;

  NO_STALL     : 0;
  ONE_STALL    : 1;
  BOTH_STALL   : 2;

type
  port_t       : 0..PORTS-1;
  bank_t       : scalarset(BANKS);
  kind_t       : IDLE..STORE;
  stall_mode_t : NO_STALL..BOTH_STALL;
  order_t      : 0..WAITING-1;
  row_index_t  : 0..ROWS-1;
  queue_slot_t : 0..QUEUE_DEPTH-1;
  threshold_t  : 1..QUEUE_DEPTH;

  waiting_t : record
    valid : boolean;
    bank  : bank_t;
    order : order_t;
  end;

  skew_slot_t : record
    valid : boolean;
    bank  : bank_t;
    rank  : 0..PORTS-1;
    order : order_t;
  end;

  stage_slot_t : record
    valid : boolean;
    bank  : bank_t;
  end;

  row_t        : array[port_t] of waiting_t;
  stage_t      : array[port_t] of stage_slot_t;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- request stage
  request      : array[row_index_t] of row_t;
  rows         : 0..ROWS;
  ready        : array[port_t] of boolean;
  outstanding  : array[port_t] of 0..LOAD_LIMIT;

  -- skew stage
  skew         : array[port_t] of skew_slot_t;
  row_count    : array[bank_t] of 0..PORTS;

  -- launch and credit unit
  earlier      : array[bank_t] of -PORTS..QUEUE_DEPTH;
  credit       : array[bank_t] of 0..QUEUE_DEPTH;
  threshold    : threshold_t;
  returning    : array[bank_t] of array[1..2] of boolean;

  -- launch, broadcast and slice input registers
  launched     : stage_t;
  broadcast    : stage_t;
  arrival      : stage_t;

  -- bank queues
  queue_count  : array[bank_t] of 0..QUEUE_DEPTH;
  dequeue      : array[bank_t] of boolean;

-- ----------------------------------------------------------------------------
-- Utility functions
-- ----------------------------------------------------------------------------

function waiting_count() : 0..WAITING;
var
  count : 0..WAITING;
begin
  count := 0;
  for p : port_t do
    if skew[p].valid then
      count := count + 1;
    endif;
    for r : row_index_t do
      if r < rows & request[r][p].valid then
        count := count + 1;
      endif;
    end;
  end;
  return count;
end;

-- The queue head, or the first arrival when the queue is empty.
function has_candidate(b : bank_t) : boolean;
begin
  return queue_count[b] > 0 | exists p : port_t do arrival[p].valid & arrival[p].bank = b end;
end;

function in_flight(b : bank_t) : 0..4 * PORTS + QUEUE_DEPTH + 3;
var
  count : 0..4 * PORTS + QUEUE_DEPTH + 3;
begin
  count := queue_count[b];
  for p : port_t do
    if launched[p].valid & launched[p].bank = b then
      count := count + 1;
    endif;
    if broadcast[p].valid & broadcast[p].bank = b then
      count := count + 1;
    endif;
    if arrival[p].valid & arrival[p].bank = b then
      count := count + 1;
    endif;
  end;
  if dequeue[b] then
    count := count + 1;
  endif;
  for s : 1..2 do
    if returning[b][s] then
      count := count + 1;
    endif;
  end;
  return count;
end;

function skew_waiting(b : bank_t) : 0..PORTS;
var
  count : 0..PORTS;
begin
  count := 0;
  for p : port_t do
    if skew[p].valid & skew[p].bank = b then
      count := count + 1;
    endif;
  end;
  return count;
end;

function stalled(mode : stall_mode_t; chosen : bank_t; b : bank_t) : boolean;
begin
  return mode = BOTH_STALL | (mode = ONE_STALL & b = chosen);
end;

function stall_choice(mode : stall_mode_t; chosen : bank_t) : boolean;
begin
  return forall b : bank_t do !stalled(mode, chosen, b) | has_candidate(b) end;
end;

function release_choice(release : boolean; p : port_t) : boolean;
begin
  return !release | outstanding[p] > 0;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

ruleset level : threshold_t do
  startstate "reset"
    undefine request;
    undefine skew;
    undefine launched;
    undefine broadcast;
    undefine arrival;

    rows := 0;
    threshold := level;
    for p : port_t do
      ready[p] := true;
      outstanding[p] := 0;
      skew[p].valid := false;
      launched[p].valid := false;
      broadcast[p].valid := false;
      arrival[p].valid := false;
      for r : row_index_t do
        request[r][p].valid := false;
      end;
    end;
    for b : bank_t do
      row_count[b] := 0;
      earlier[b] := 0;
      credit[b] := 0;
      returning[b][1] := false;
      returning[b][2] := false;
      queue_count[b] := 0;
      dequeue[b] := false;
    end;
  endstartstate;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- An idle port takes the other port's bank, and a stall mode other than
-- ONE_STALL takes port 0's bank, so that no two rules do the same thing.
ruleset kind0 : kind_t; bank0 : bank_t; kind1 : kind_t; bank1 : bank_t;
        mode : stall_mode_t; chosen : bank_t; release0 : boolean; release1 : boolean do
  rule "edge"
    (kind0 != IDLE | bank0 = bank1) & (kind1 != IDLE | bank1 = bank0)
    & (kind0 = IDLE | ready[0]) & (kind1 = IDLE | ready[1])
    & (mode = ONE_STALL | chosen = bank0)
    & stall_choice(mode, chosen)
    & release_choice(release0, 0) & release_choice(release1, 1)
  ==>
  var
    kind        : array[port_t] of kind_t;
    target      : array[port_t] of bank_t;
    release     : array[port_t] of boolean;
    go          : array[port_t] of boolean;
    blocked     : boolean;
    advance     : boolean;
    access      : boolean;
    arrivals    : 0..PORTS;
    passed      : 0..PORTS;
    remaining   : 0..WAITING;
    accepted    : 0..PORTS;
    favourable  : boolean;
    pending     : boolean;
    moved       : boolean;
    count_high  : boolean;
    head_row    : row_t;
  begin
    kind[0] := kind0;
    kind[1] := kind1;
    target[0] := bank0;
    target[1] := bank1;
    release[0] := release0;
    release[1] := release1;

    -- progress bookkeeping from the values before the edge
    favourable := mode = NO_STALL
                  & forall p : port_t do outstanding[p] = 0 | release[p] end;
    pending := rows > 0
               | exists p : port_t do
                   skew[p].valid | launched[p].valid | broadcast[p].valid
                   | arrival[p].valid | outstanding[p] > 0
                 end
               | exists b : bank_t do credit[b] > 0 | earlier[b] != 0 | queue_count[b] > 0 end;
    moved := exists p : port_t do
                 launched[p].valid | broadcast[p].valid | arrival[p].valid | release[p]
               end
             | exists b : bank_t do dequeue[b] | returning[b][1] | returning[b][2] end;
    count_high := exists b : bank_t do credit[b] >= threshold end;

    -- launch check on the skew stage, longest fitting prefix in port order
    blocked := false;
    for p : port_t do
      go[p] := false;
      if skew[p].valid & !blocked then
        if earlier[skew[p].bank] + skew[p].rank < QUEUE_DEPTH then
          go[p] := true;
        else
          blocked := true;
        endif;
      endif;
    end;
    advance := !blocked;

    -- order of the launched requests against every request still waiting
    for p : port_t do
      if go[p] then
        moved := true;
        for q : port_t do
          if skew[q].valid & !go[q] & skew[q].bank = skew[p].bank & skew[q].order < skew[p].order then
            error "launch passes an earlier request to the same bank";
          endif;
          if go[q] & q > p & skew[q].bank = skew[p].bank & skew[q].order < skew[p].order then
            error "same-cycle launch out of order for one bank";
          endif;
          for r : row_index_t do
            if r < rows & request[r][q].valid & request[r][q].bank = skew[p].bank & request[r][q].order < skew[p].order then
              error "launch passes an earlier request in the request stage";
            endif;
          end;
        end;
      endif;
    end;

    -- renumber the requests that keep waiting
    for p : port_t do
      if skew[p].valid & !go[p] then
        passed := 0;
        for q : port_t do
          if go[q] & skew[q].order < skew[p].order then
            passed := passed + 1;
          endif;
        end;
        skew[p].order := skew[p].order - passed;
      endif;
      for r : row_index_t do
        if r < rows & request[r][p].valid then
          passed := 0;
          for q : port_t do
            if go[q] & skew[q].order < request[r][p].order then
              passed := passed + 1;
            endif;
          end;
          request[r][p].order := request[r][p].order - passed;
        endif;
      end;
    end;

    -- bank access and queue write from the slice input register
    for b : bank_t do
      arrivals := 0;
      for p : port_t do
        if arrival[p].valid & arrival[p].bank = b then
          arrivals := arrivals + 1;
        endif;
      end;
      access := (queue_count[b] > 0 | arrivals > 0) & !stalled(mode, chosen, b);
      if access then
        moved := true;
      endif;
      if queue_count[b] + arrivals - (access ? 1 : 0) > QUEUE_DEPTH then
        error "bank queue overflow";
      endif;
      queue_count[b] := queue_count[b] + arrivals - (access ? 1 : 0);

      -- dequeue pulse, two return stages, then the counts
      if returning[b][2] then
        if credit[b] = 0 then
          error "dequeue pulse without a credit";
        endif;
        credit[b] := credit[b] - 1;
        earlier[b] := earlier[b] - 1;
      endif;
      returning[b][2] := returning[b][1];
      returning[b][1] := dequeue[b];
      dequeue[b] := access;
    end;

    -- releases
    for p : port_t do
      if release[p] then
        outstanding[p] := outstanding[p] - 1;
      endif;
    end;

    -- pipeline registers
    arrival := broadcast;
    broadcast := launched;
    for p : port_t do
      launched[p].valid := go[p];
      if go[p] then
        launched[p].bank := skew[p].bank;
        credit[skew[p].bank] := credit[skew[p].bank] + 1;
        skew[p].valid := false;
        undefine skew[p].bank;
        undefine skew[p].rank;
        undefine skew[p].order;
      else
        undefine launched[p].bank;
      endif;
    end;

    -- skew stage takes the next row once every held request has launched
    if advance then
      for b : bank_t do
        earlier[b] := earlier[b] + row_count[b];
        row_count[b] := 0;
      end;
      if rows > 0 then
        moved := true;
        head_row := request[0];
        for p : port_t do
          skew[p].valid := head_row[p].valid;
          if head_row[p].valid then
            skew[p].bank := head_row[p].bank;
            skew[p].order := head_row[p].order;
            skew[p].rank := 0;
            for q : port_t do
              if q < p & head_row[q].valid & head_row[q].bank = head_row[p].bank then
                skew[p].rank := skew[p].rank + 1;
              endif;
            end;
            row_count[head_row[p].bank] := row_count[head_row[p].bank] + 1;
          endif;
        end;
        for r := 0 to ROWS - 2 do
          request[r] := request[r + 1];
        end;
        undefine request[ROWS - 1];
        for p : port_t do
          request[ROWS - 1][p].valid := false;
        end;
        rows := rows - 1;
      endif;
    endif;

    -- request ports
    remaining := waiting_count();
    accepted := 0;
    for p : port_t do
      if kind[p] != IDLE then
        accepted := accepted + 1;
      endif;
    end;
    if accepted > 0 then
      if rows = ROWS then
        error "request accepted into a full request stage";
      endif;
      for p : port_t do
        request[rows][p].valid := kind[p] != IDLE;
        if kind[p] != IDLE then
          request[rows][p].bank := target[p];
          request[rows][p].order := remaining;
          remaining := remaining + 1;
          if kind[p] = LOAD then
            outstanding[p] := outstanding[p] + 1;
          endif;
        else
          undefine request[rows][p].bank;
          undefine request[rows][p].order;
        endif;
      end;
      rows := rows + 1;
    endif;

    -- registered ready, from the counts held before this edge
    for p : port_t do
      ready[p] := rows < ROWS & !count_high & outstanding[p] < LOAD_LIMIT;
    end;

    if favourable & pending & !moved then
      error "no progress while work is pending";
    endif;
    if !pending & exists p : port_t do !ready[p] & outstanding[p] = 0 end then
      error "ready low with nothing pending";
    endif;
  endrule;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credit count matches launched requests not yet reported"
  forall b : bank_t do
    credit[b] = in_flight(b)
  end;

invariant "launch bookkeeping matches the credit count"
  forall b : bank_t do
    earlier[b] + row_count[b] - skew_waiting(b) = credit[b]
  end;

invariant "no bank holds more than its queue depth"
  forall b : bank_t do
    credit[b] <= QUEUE_DEPTH
  end;
