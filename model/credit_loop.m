-- SIZES
const
  PATHS: 2;
  CONTEXTS: 2;
  INGRESS_UNITS: 2;
  PACKETS_PER_UNIT: 2;
  PACKET_CELLS: 2;
  CREDIT_LIMIT: 2;
  CELL_LIMIT: 4;
  PACKETS: INGRESS_UNITS * PACKETS_PER_UNIT;

-- PATH WRITE OPTIONS
  GUARD_ADAPTER_IDLE: 0;       -- the adapter holds no packet of the path and owes no credit
  GUARD_NONE: 1;
  RELOAD_GUARD: GUARD_ADAPTER_IDLE;

  LOAD_LIMIT: 0;
  LOAD_LIMIT_LESS_IN_FLIGHT: 1; -- less the packets picked and not yet started at the port
  LOAD_DELTA: 2;               -- count moves by new limit minus old limit
  RELOAD_LOAD: LOAD_DELTA;

  PICK_GATED: true;            -- busy and head_pending block a pick
  RETURN_AT_LIMIT_FAILS: true; -- false caps the count silently

type
  path_t: 0..PATHS-1;
  context_t: 0..CONTEXTS-1;
  unit_t: 0..INGRESS_UNITS-1;
  slot_t: 0..CELL_LIMIT-1;
  seq_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  cells_t: 1..PACKET_CELLS;
  index_t: 0..PACKET_CELLS-1;
  credit_t: 0..CREDIT_LIMIT;

  cell_t: record
    seq: seq_t;
    index: index_t;
    cells: cells_t;
  end;

  -- Cells of a queue sit in a ring of CELL_LIMIT slots, so the link of slot s is
  -- slot s + 1. The cell limit keeps the ring from overflowing.
  queue_t: record
    slot: array[slot_t] of cell_t;
    write_slot: slot_t;
    unread: 0..CELL_LIMIT;
    waiting: count_t;
    busy: boolean;
    head_pending: boolean;
    drained: boolean;
    open: boolean;
    head: slot_t;
    head_cells: cells_t;
    head_fresh: boolean;       -- written since the last head read
    pending_head: slot_t;
    pending_cells: cells_t;
    next_seq: count_t;
    credits: credit_t;
  end;

  unit_state_t: record
    started: 0..PACKETS_PER_UNIT;
    holding: boolean;
    path: path_t;
    cells: cells_t;
    written: 0..PACKET_CELLS;
  end;

  phase_t: enum { FREE, HEAD_WAIT, LOADED };

  context_state_t: record
    phase: phase_t;
    path: path_t;
    address: slot_t;
    cells: cells_t;
    left: 0..PACKET_CELLS;
  end;

  adapter_t: record
    held: credit_t;            -- packets in the buffer, the newest maybe partial
    partial: boolean;
    owed: count_t;
    expected: count_t;
  end;

var
  ingress: array[unit_t] of unit_state_t;
  queue: array[path_t] of queue_t;
  context: array[context_t] of context_state_t;
  turn: context_t;
  adapter: array[path_t] of adapter_t;
  credit_wire_valid: boolean;
  credit_wire_path: path_t;
  reloaded: boolean;

-- HELPERS
function other(c: context_t): context_t;
begin
  return (c + 1) % CONTEXTS;
end;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % CELL_LIMIT;
end;

function eligible(p: path_t): boolean;
begin
  if PICK_GATED then
    return queue[p].waiting > 0 & !queue[p].busy & !queue[p].head_pending & queue[p].credits > 0;
  else
    return queue[p].waiting > 0 & queue[p].credits > 0;
  endif;
end;

function in_flight(p: path_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: context_t do
    if context[c].phase = HEAD_WAIT & context[c].path = p then
      n := n + 1;
    elsif context[c].phase = LOADED & context[c].path = p & context[c].left = context[c].cells then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function all_delivered(): boolean;
begin
  for u: unit_t do
    if ingress[u].started < PACKETS_PER_UNIT | ingress[u].holding then
      return false;
    endif;
  endfor;
  for p: path_t do
    if adapter[p].expected != queue[p].next_seq then
      return false;
    endif;
  endfor;
  return true;
end;

procedure release_unit(u: unit_t);
begin
  ingress[u].holding := false;
  ingress[u].started := ingress[u].started + 1;
  undefine ingress[u].path;
  undefine ingress[u].cells;
  undefine ingress[u].written;
end;

-- RESET
startstate "reset"
begin
  for u: unit_t do
    ingress[u].started := 0;
    ingress[u].holding := false;
    undefine ingress[u].path;
    undefine ingress[u].cells;
    undefine ingress[u].written;
  endfor;
  for p: path_t do
    undefine queue[p].slot;
    queue[p].write_slot := 0;
    queue[p].unread := 0;
    queue[p].waiting := 0;
    queue[p].busy := false;
    queue[p].head_pending := false;
    queue[p].drained := true;
    queue[p].open := false;
    undefine queue[p].head;
    undefine queue[p].head_cells;
    queue[p].head_fresh := false;
    undefine queue[p].pending_head;
    undefine queue[p].pending_cells;
    queue[p].next_seq := 0;
    queue[p].credits := CREDIT_LIMIT;
    adapter[p].held := 0;
    adapter[p].partial := false;
    adapter[p].owed := 0;
    adapter[p].expected := 0;
  endfor;
  for c: context_t do
    context[c].phase := FREE;
    undefine context[c].path;
    undefine context[c].address;
    undefine context[c].cells;
    undefine context[c].left;
  endfor;
  turn := 0;
  credit_wire_valid := false;
  undefine credit_wire_path;
  reloaded := false;
end;

-- INGRESS
ruleset u: unit_t; p: path_t; n: cells_t do
  rule "packet arrives"
    !ingress[u].holding & ingress[u].started < PACKETS_PER_UNIT
  ==>
  begin
    ingress[u].holding := true;
    ingress[u].path := p;
    ingress[u].cells := n;
    ingress[u].written := 0;
  end;
endruleset;

ruleset u: unit_t do
  rule "first cell admitted and written"
    ingress[u].holding & ingress[u].written = 0
    & !queue[ingress[u].path].open
    & queue[ingress[u].path].unread + ingress[u].cells <= CELL_LIMIT
  ==>
  var p: path_t;
      s: slot_t;
  begin
    p := ingress[u].path;
    s := queue[p].write_slot;
    assert isundefined(queue[p].slot[s].seq) "cell written over a live cell";
    queue[p].slot[s].seq := queue[p].next_seq;
    queue[p].slot[s].index := 0;
    queue[p].slot[s].cells := ingress[u].cells;
    queue[p].next_seq := queue[p].next_seq + 1;
    queue[p].write_slot := next_slot(s);
    queue[p].unread := queue[p].unread + 1;
    queue[p].waiting := queue[p].waiting + 1;

    if queue[p].drained then
      assert !queue[p].head_pending "second head write queued for one queue";
      queue[p].head_pending := true;
      queue[p].pending_head := s;
      queue[p].pending_cells := ingress[u].cells;
      queue[p].drained := false;
    endif;

    if ingress[u].cells = 1 then
      release_unit(u);
    else
      queue[p].open := true;
      ingress[u].written := 1;
    endif;
  end;

  rule "next cell written"
    ingress[u].holding & ingress[u].written > 0
  ==>
  var p: path_t;
      s: slot_t;
  begin
    p := ingress[u].path;
    s := queue[p].write_slot;
    assert isundefined(queue[p].slot[s].seq) "cell written over a live cell";
    queue[p].slot[s].seq := queue[p].next_seq - 1;
    queue[p].slot[s].index := ingress[u].written;
    queue[p].slot[s].cells := ingress[u].cells;
    queue[p].write_slot := next_slot(s);
    queue[p].unread := queue[p].unread + 1;

    if ingress[u].written + 1 = ingress[u].cells then
      queue[p].open := false;
      release_unit(u);
    else
      ingress[u].written := ingress[u].written + 1;
    endif;
  end;
endruleset;

-- HEAD WRITE QUEUE
-- A queue has at most one head write pending, so the entries are kept per
-- queue and drain in any order.
ruleset p: path_t do
  rule "head write"
    queue[p].head_pending
  ==>
  begin
    queue[p].head := queue[p].pending_head;
    queue[p].head_cells := queue[p].pending_cells;
    queue[p].head_fresh := true;
    queue[p].head_pending := false;
    undefine queue[p].pending_head;
    undefine queue[p].pending_cells;
  end;
endruleset;

-- SCHEDULER
-- A pick goes to the free context. With both free it goes to the one whose
-- turn it is, so the contexts alternate.
ruleset c: context_t; p: path_t do
  rule "pick"
    context[c].phase = FREE
    & (c = turn | context[turn].phase != FREE)
    & eligible(p)
  ==>
  begin
    assert queue[p].credits > 0 "pick without a credit";
    queue[p].credits := queue[p].credits - 1;
    queue[p].busy := true;
    queue[p].waiting := queue[p].waiting - 1;
    context[c].phase := HEAD_WAIT;
    context[c].path := p;
  end;
endruleset;

-- EGRESS CONTEXTS
ruleset c: context_t do
  rule "head read"
    context[c].phase = HEAD_WAIT
  ==>
  var p: path_t;
  begin
    p := context[c].path;
    assert queue[p].head_fresh "head read returns a stale head";
    queue[p].head_fresh := false;
    context[c].address := queue[p].head;
    context[c].cells := queue[p].head_cells;
    context[c].left := queue[p].head_cells;
    context[c].phase := LOADED;
  end;

  rule "cell read"
    context[c].phase = LOADED & c = turn
    & (context[c].left > 1 -> queue[context[c].path].unread >= 2)
    & (context[c].left = 1 -> queue[context[c].path].unread >= 1)
  ==>
  var p: path_t;
      s: slot_t;
      cell: cell_t;
      before: 0..CELL_LIMIT;
  begin
    p := context[c].path;
    s := context[c].address;
    assert !isundefined(queue[p].slot[s].seq) "cell read from a free row";
    cell := queue[p].slot[s];
    assert cell.index = context[c].cells - context[c].left & cell.cells = context[c].cells
      "cell does not belong to the picked packet";

    -- delivery to the adapter
    if cell.index = 0 then
      assert adapter[p].held < CREDIT_LIMIT "credit overrun";
      assert cell.seq = adapter[p].expected "packet out of order or duplicated";
      adapter[p].held := adapter[p].held + 1;
      adapter[p].expected := adapter[p].expected + 1;
      adapter[p].partial := true;
    endif;
    if cell.index + 1 = cell.cells then
      adapter[p].partial := false;
    endif;

    -- free the row
    before := queue[p].unread;
    undefine queue[p].slot[s];
    queue[p].unread := before - 1;
    context[c].address := next_slot(s);
    context[c].left := context[c].left - 1;

    -- end of packet
    if context[c].left = 0 then
      queue[p].busy := false;
      if before >= 2 then
        assert !isundefined(queue[p].slot[next_slot(s)].seq) "head write of an unwritten link";
        assert queue[p].slot[next_slot(s)].index = 0 "head write of a cell that starts no packet";
        assert !queue[p].head_pending "second head write queued for one queue";
        queue[p].head_pending := true;
        queue[p].pending_head := next_slot(s);
        queue[p].pending_cells := queue[p].slot[next_slot(s)].cells;
      else
        queue[p].drained := true;
      endif;
      context[c].phase := FREE;
      undefine context[c].path;
      undefine context[c].address;
      undefine context[c].cells;
      undefine context[c].left;
      turn := other(c);
    endif;
  end;
endruleset;

-- ADAPTER AND CREDIT RETURN
ruleset p: path_t do
  rule "adapter consumes a packet"
    adapter[p].held > (adapter[p].partial ? 1 : 0)
  ==>
  begin
    adapter[p].held := adapter[p].held - 1;
    adapter[p].owed := adapter[p].owed + 1;
  end;

  rule "credit_valid at a port edge"
    adapter[p].owed > 0 & !credit_wire_valid
  ==>
  begin
    adapter[p].owed := adapter[p].owed - 1;
    credit_wire_valid := true;
    credit_wire_path := p;
  end;
endruleset;

rule "credit return counted"
  credit_wire_valid
==>
var p: path_t;
begin
  p := credit_wire_path;
  if RETURN_AT_LIMIT_FAILS then
    assert queue[p].credits < CREDIT_LIMIT "credit return finds the count at its limit";
  endif;
  if queue[p].credits < CREDIT_LIMIT then
    queue[p].credits := queue[p].credits + 1;
  endif;
  credit_wire_valid := false;
  undefine credit_wire_path;
end;

-- PATH WRITE
-- One write per run, with the same limit. A write in the cycle of a pick or a
-- return is covered by the two orders of the rules.
ruleset p: path_t do
  rule "PATH write"
    !reloaded
    & (RELOAD_GUARD = GUARD_NONE
       | (adapter[p].held = 0 & adapter[p].owed = 0
          & !(credit_wire_valid & credit_wire_path = p)))
  ==>
  begin
    if RELOAD_LOAD = LOAD_DELTA then
      -- the limit is written again unchanged, so the count keeps its value
      queue[p].credits := queue[p].credits;
    elsif RELOAD_LOAD = LOAD_LIMIT then
      queue[p].credits := CREDIT_LIMIT;
    else
      queue[p].credits := CREDIT_LIMIT - in_flight(p);
    endif;
    reloaded := true;
  end;
endruleset;

-- CHECKS
invariant "credit count within its limit"
  forall p: path_t do queue[p].credits <= CREDIT_LIMIT endforall;

invariant "the older pick sends first"
  context[turn].phase = FREE -> context[other(turn)].phase = FREE;

invariant "at most one context per queue"
  forall c: context_t do
    context[c].phase = FREE | context[other(c)].phase = FREE
    | context[c].path != context[other(c)].path
  endforall;

liveness "every packet delivered" all_delivered();
