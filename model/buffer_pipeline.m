-- SIZES
const
  BANKS: 2;
  ROWS: 2;                     -- rows per bank
  CELLS: BANKS * ROWS;
  QUEUES: 2;
  INGRESS_UNITS: 2;
  CONTEXTS: 2;
  PACKETS_PER_UNIT: 2;
  PACKET_CELLS: 2;
  PACKETS: INGRESS_UNITS * PACKETS_PER_UNIT;
  CELL_LIMIT: 3;
  HEAD_QUEUE_DEPTH: 4;
  HEAD_LATENCY: 2;
  LINK_LATENCY: 2;

-- OPTIONS
  -- A first cell written in the cycle that grants the read of the last unread
  -- cell of its queue. DRAIN_BY_WRITER treats the queue as drained, so the
  -- write queues the head and the read leaves drained clear.
  DRAIN_BY_WRITER: 0;
  DRAIN_START_OF_CYCLE: 1;
  SAME_CYCLE_DRAIN: DRAIN_BY_WRITER;

  -- queue_ready loaded from the per-queue flags after the edge or before it
  READY_FROM_NEXT: 0;
  READY_FROM_CURRENT: 1;
  READY_SOURCE: READY_FROM_NEXT;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  address_t: 0..CELLS-1;       -- bank * ROWS + row
  queue_t: 0..QUEUES-1;
  unit_t: 0..INGRESS_UNITS-1;
  context_t: 0..CONTEXTS-1;
  seq_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  cells_t: 1..PACKET_CELLS;
  index_t: 0..PACKET_CELLS-1;
  pool_count_t: 0..CELLS;
  wait_t: 0..LINK_LATENCY-1;

  tag_t: record                -- data of a cell in the pool
    queue: queue_t;
    seq: seq_t;
    index: index_t;
    cells: cells_t;
  end;

  link_t: record               -- next cell, and its packet's cells where it starts one
    address: address_t;
    cells: cells_t;
  end;

  head_entry_t: record
    queue: queue_t;
    address: address_t;
    cells: cells_t;
  end;

  queue_state_t: record
    unread: 0..CELL_LIMIT;
    waiting: count_t;
    busy: boolean;
    head_pending: boolean;
    drained: boolean;
    open: boolean;
    ready: boolean;            -- queue_ready register
    admitted: count_t;         -- packets admitted, gives the sequence tag
    picked: count_t;
    sent: count_t;             -- packets whose first cell was read
  end;

  unit_state_t: record
    started: 0..PACKETS_PER_UNIT;
    holding: boolean;
    offer: boolean;            -- cell_valid
    queue: queue_t;
    cells: cells_t;
    written: 0..PACKET_CELLS;
    seq: seq_t;
  end;

  phase_t: enum { FREE, HEAD_REQUEST, LOADED };

  context_state_t: record
    phase: phase_t;
    queue: queue_t;
    seq: seq_t;
    cells: cells_t;
    index: index_t;            -- next cell to read
    address: address_t;
    wait: wait_t;              -- cycles until the head or link response is usable
  end;

  write_back_t: record         -- head write of the link of a packet's last cell
    valid: boolean;
    queue: queue_t;
    link: link_t;
  end;

var
  pool: array[address_t] of tag_t;
  free: array[address_t] of boolean;
  link: array[address_t] of link_t;
  head: array[queue_t] of link_t;
  tail: array[queue_t] of address_t;
  reserved: pool_count_t;
  queue: array[queue_t] of queue_state_t;
  head_queue: array[0..HEAD_QUEUE_DEPTH-1] of head_entry_t;
  head_queue_count: 0..HEAD_QUEUE_DEPTH;
  write_back: array[1..LINK_LATENCY] of write_back_t;
  ingress: array[unit_t] of unit_state_t;
  context: array[context_t] of context_state_t;
  turn: context_t;

-- HELPERS
function bank_of(a: address_t): bank_t;
begin
  return a / ROWS;
end;

function free_in_bank(b: bank_t): pool_count_t;
var n: pool_count_t;
begin
  n := 0;
  for r: row_t do
    if free[b * ROWS + r] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_rows(): pool_count_t;
var n: pool_count_t;
begin
  n := 0;
  for a: address_t do
    if free[a] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Bank for a write: a bank other than the read's with a free row, the one with
-- most free rows first, the lower bank on a tie. BANKS means none.
function write_bank(reading: boolean; read_bank: bank_t): 0..BANKS;
var best: 0..BANKS;
begin
  best := BANKS;
  for b: bank_t do
    if !(reading & b = read_bank) & free_in_bank(b) > 0 then
      if best = BANKS then
        best := b;
      elsif free_in_bank(b) > free_in_bank(best) then
        best := b;
      endif;
    endif;
  endfor;
  return best;
end;

function lowest_free_row(b: bank_t): address_t;
begin
  for r: row_t do
    if free[b * ROWS + r] then
      return b * ROWS + r;
    endif;
  endfor;
  error "no free row in the chosen bank";
end;

function admissible(u: unit_t): boolean;
var q: queue_t;
begin
  q := ingress[u].queue;
  return !queue[q].open
       & free_rows() - reserved >= ingress[u].cells
       & queue[q].unread + ingress[u].cells <= CELL_LIMIT;
end;

function can_write(u: unit_t; reading: boolean; read_bank: bank_t): boolean;
begin
  if !ingress[u].holding | !ingress[u].offer then
    return false;
  endif;
  if ingress[u].written = 0 & !admissible(u) then
    return false;
  endif;
  return write_bank(reading, read_bank) < BANKS;
end;

function active(): context_t;
begin
  return turn;
end;

function read_bank_of(read: boolean): bank_t;
begin
  if read then
    return bank_of(context[active()].address);
  else
    return 0;
  endif;
end;

function cells_of(x: queue_t): pool_count_t;
var n: pool_count_t;
begin
  n := 0;
  for a: address_t do
    if !isundefined(pool[a].seq) then
      if pool[a].queue = x then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function can_read(): boolean;
var c: context_t;
    q: queue_t;
begin
  c := active();
  if context[c].phase != LOADED | context[c].wait != 0 then
    return false;
  endif;
  q := context[c].queue;
  if context[c].index + 1 < context[c].cells then
    return queue[q].unread >= 2;
  else
    return queue[q].unread >= 1;
  endif;
end;

-- A pick goes to the free context, to the one whose turn it is when both are free.
function pick_context(): context_t;
begin
  if context[turn].phase = FREE then
    return turn;
  else
    return (turn + 1) % CONTEXTS;
  endif;
end;

-- The oldest context waiting for its head read.
function head_context(): context_t;
begin
  if context[turn].phase = HEAD_REQUEST then
    return turn;
  else
    return (turn + 1) % CONTEXTS;
  endif;
end;

function queue_ready(q: queue_t): boolean;
begin
  return queue[q].waiting > 0 & !queue[q].busy & !queue[q].head_pending;
end;

function all_done(): boolean;
begin
  for u: unit_t do
    if ingress[u].started < PACKETS_PER_UNIT | ingress[u].holding then
      return false;
    endif;
  endfor;
  for q: queue_t do
    if queue[q].unread > 0 | queue[q].picked != queue[q].admitted then
      return false;
    endif;
  endfor;
  for c: context_t do
    if context[c].phase != FREE then
      return false;
    endif;
  endfor;
  return true;
end;

procedure free_context(c: context_t);
begin
  context[c].phase := FREE;
  undefine context[c].queue;
  undefine context[c].seq;
  undefine context[c].cells;
  undefine context[c].index;
  undefine context[c].address;
  undefine context[c].wait;
end;

procedure release_unit(u: unit_t);
begin
  ingress[u].holding := false;
  ingress[u].offer := false;
  ingress[u].started := ingress[u].started + 1;
  undefine ingress[u].queue;
  undefine ingress[u].cells;
  undefine ingress[u].written;
  undefine ingress[u].seq;
end;

procedure push_head(q: queue_t; address: address_t; cells: cells_t);
begin
  assert head_queue_count < HEAD_QUEUE_DEPTH "head write queue overflow";
  head_queue[head_queue_count].queue := q;
  head_queue[head_queue_count].address := address;
  head_queue[head_queue_count].cells := cells;
  head_queue_count := head_queue_count + 1;
end;

-- RESET
startstate "core_rst_n"
begin
  undefine pool;
  for a: address_t do
    free[a] := true;
  endfor;
  undefine link;
  undefine head;
  undefine tail;
  reserved := 0;
  for q: queue_t do
    queue[q].unread := 0;
    queue[q].waiting := 0;
    queue[q].busy := false;
    queue[q].head_pending := false;
    queue[q].drained := true;
    queue[q].open := false;
    queue[q].ready := false;
    queue[q].admitted := 0;
    queue[q].picked := 0;
    queue[q].sent := 0;
  endfor;
  undefine head_queue;
  head_queue_count := 0;
  for s: 1..LINK_LATENCY do
    write_back[s].valid := false;
    undefine write_back[s].queue;
    undefine write_back[s].link;
  endfor;
  for u: unit_t do
    ingress[u].started := 0;
    ingress[u].holding := false;
    ingress[u].offer := false;
    undefine ingress[u].queue;
    undefine ingress[u].cells;
    undefine ingress[u].written;
    undefine ingress[u].seq;
  endfor;
  for c: context_t do
    free_context(c);
  endfor;
  turn := 0;
end;

-- INGRESS UNITS
-- Cells reach the buffer manager at any time between edges. An offer is held
-- until the cell is taken.
ruleset u: unit_t; q: queue_t; n: cells_t do
  rule "first cell offered"
    !ingress[u].holding & ingress[u].started < PACKETS_PER_UNIT
  ==>
  begin
    ingress[u].holding := true;
    ingress[u].offer := true;
    ingress[u].queue := q;
    ingress[u].cells := n;
    ingress[u].written := 0;
  end;
endruleset;

ruleset u: unit_t do
  rule "next cell offered"
    ingress[u].holding & !ingress[u].offer & ingress[u].written > 0
  ==>
  begin
    ingress[u].offer := true;
  end;
endruleset;

-- CORE CYCLE
-- Choices of the cycle: the write winner (INGRESS_UNITS for none), whether the
-- active context requests its next cell (cell FIFO room), the pick (QUEUES for
-- none, which stands for a path without credits), and whether the egress unit
-- wins the head read port. Every read sees the state before the edge.
ruleset w: 0..INGRESS_UNITS; read: boolean; pick: 0..QUEUES; head_grant: boolean do
  rule "core cycle"
    (read -> can_read())
    & (w < INGRESS_UNITS -> can_write(w, read, read_bank_of(read)))
    & (w = INGRESS_UNITS ->
         forall u: unit_t do !can_write(u, read, read_bank_of(read)) endforall)
    & (pick < QUEUES -> (queue[pick].ready & exists x: context_t do context[x].phase = FREE endexists))
    & (head_grant -> exists x: context_t do context[x].phase = HEAD_REQUEST endexists)
  ==>
  var
    reader: context_t;
    read_queue: queue_t;
    read_address: address_t;
    last: boolean;
    unread_before: 0..CELL_LIMIT;
    read_link: link_t;
    read_bank: bank_t;

    writing: boolean;
    write_queue: queue_t;
    write_address: address_t;
    first: boolean;
    write_cells: cells_t;
    write_index: index_t;
    write_last: boolean;
    write_drained: boolean;
    tail_address: address_t;
    link_write: boolean;
    link_address: address_t;
    link_value: link_t;
    write_head: boolean;

    popping: boolean;
    popped: head_entry_t;
    loader: context_t;
    loader_queue: queue_t;
    head_value: link_t;
    picker: context_t;
    old_ready: array[queue_t] of boolean;
  begin
    for x: queue_t do
      old_ready[x] := queue_ready(x);
    endfor;

    -- read grant, state before the edge
    read_bank := read_bank_of(read);
    if read then
      reader := active();
      read_queue := context[reader].queue;
      read_address := context[reader].address;
      last := context[reader].index + 1 = context[reader].cells;
      unread_before := queue[read_queue].unread;
      assert !free[read_address] "read of a free row";
      assert !isundefined(pool[read_address].seq) "read of a row without a cell";
      assert pool[read_address].queue = read_queue
           & pool[read_address].seq = context[reader].seq
           & pool[read_address].index = context[reader].index
        "cell read returns another cell";
      assert pool[read_address].cells = context[reader].cells "cell count differs from the head";
      if context[reader].index = 0 then
        assert pool[read_address].seq = queue[read_queue].sent "packets of a queue out of order";
      endif;
    endif;

    -- write grant, state before the edge
    writing := w < INGRESS_UNITS;
    link_write := false;
    write_head := false;
    if writing then
      write_queue := ingress[w].queue;
      first := ingress[w].written = 0;
      write_cells := ingress[w].cells;
      write_index := ingress[w].written;
      write_last := write_index + 1 = write_cells;
      write_address := lowest_free_row(write_bank(read, read_bank));
      assert isundefined(pool[write_address].seq) "row owned by two cells";
      write_drained := queue[write_queue].drained;
      if SAME_CYCLE_DRAIN = DRAIN_BY_WRITER & read then
        if last & read_queue = write_queue & unread_before = 1 then
          write_drained := true;
        endif;
      endif;
      if first & write_drained then
        write_head := true;
      else
        tail_address := tail[write_queue];
        assert !isundefined(tail_address) "link write to an unknown tail";
        link_write := true;
        link_address := tail_address;
        link_value.address := write_address;
        if first then
          link_value.cells := write_cells;
        else
          undefine link_value.cells;
        endif;
      endif;
    endif;

    -- link read of the granted cell, forwarded from a write in the same cycle
    if read then
      if link_write & link_address = read_address then
        read_link := link_value;
      else
        read_link := link[read_address];
      endif;
    endif;

    -- pick, state before the edge
    if pick < QUEUES then
      picker := pick_context();
      assert queue[pick].waiting > 0 "pick of a queue without a waiting packet";
    endif;

    -- head write port, one entry a cycle
    popping := head_queue_count > 0;
    if popping then
      popped := head_queue[0];
    endif;

    -- head read, forwarded from the head write of the same cycle
    if head_grant then
      loader := head_context();
      loader_queue := context[loader].queue;
      if popping & popped.queue = loader_queue then
        head_value.address := popped.address;
        head_value.cells := popped.cells;
      else
        head_value := head[loader_queue];
      endif;
      assert !isundefined(head_value.address) "head read returns an unwritten head";
      assert !isundefined(pool[head_value.address].seq) "head read points to a free row";
      assert pool[head_value.address].queue = loader_queue
           & pool[head_value.address].seq = context[loader].seq
           & pool[head_value.address].index = 0
        "head read returns a head other than the picked packet";
      assert pool[head_value.address].cells = head_value.cells "head cell count is wrong";
    endif;

    cover read & last & unread_before = 1 & writing & first & write_queue = read_queue
      "first cell meets the drain";
    cover read & free_rows() > 0 & write_bank(read, read_bank) = BANKS
        & exists u: unit_t do ingress[u].offer & ingress[u].written > 0 endexists
      "write held by the read bank";

    -- UPDATE AT THE EDGE

    -- head write port
    if popping then
      head[popped.queue].address := popped.address;
      head[popped.queue].cells := popped.cells;
      queue[popped.queue].head_pending := false;
      for i: 0..HEAD_QUEUE_DEPTH-1 do
        if i + 1 < HEAD_QUEUE_DEPTH then
          head_queue[i] := head_queue[i + 1];
        else
          undefine head_queue[i];
        endif;
      endfor;
      head_queue_count := head_queue_count - 1;
    endif;

    -- write-back pipeline of end-of-packet heads
    if write_back[LINK_LATENCY].valid then
      push_head(write_back[LINK_LATENCY].queue, write_back[LINK_LATENCY].link.address,
                write_back[LINK_LATENCY].link.cells);
    endif;
    for s: 2..LINK_LATENCY do
      write_back[LINK_LATENCY - s + 2] := write_back[LINK_LATENCY - s + 1];
    endfor;
    write_back[1].valid := false;
    undefine write_back[1].queue;
    undefine write_back[1].link;

    -- read side
    if read then
      free[read_address] := true;
      undefine pool[read_address];
      undefine link[read_address];
      queue[read_queue].unread := unread_before - 1;
      if context[reader].index = 0 then
        queue[read_queue].sent := queue[read_queue].sent + 1;
      endif;
      if last then
        queue[read_queue].busy := false;
        if unread_before >= 2 then
          assert !isundefined(read_link.address) "head write-back of an unwritten link";
          assert !isundefined(read_link.cells) "head write-back of a cell that starts no packet";
          assert !queue[read_queue].head_pending "second head write for one queue";
          queue[read_queue].head_pending := true;
          write_back[1].valid := true;
          write_back[1].queue := read_queue;
          write_back[1].link := read_link;
        elsif !(SAME_CYCLE_DRAIN = DRAIN_BY_WRITER & writing & first & write_queue = read_queue) then
          queue[read_queue].drained := true;
          undefine tail[read_queue];
        endif;
        free_context(reader);
        turn := (reader + 1) % CONTEXTS;
      else
        assert !isundefined(read_link.address) "link read before it is written";
        context[reader].address := read_link.address;
        context[reader].index := context[reader].index + 1;
        context[reader].wait := LINK_LATENCY - 1;
      endif;
    endif;

    -- write side
    if writing then
      pool[write_address].queue := write_queue;
      pool[write_address].index := write_index;
      pool[write_address].cells := write_cells;
      free[write_address] := false;
      if first then
        ingress[w].seq := queue[write_queue].admitted;
        queue[write_queue].admitted := queue[write_queue].admitted + 1;
        queue[write_queue].waiting := queue[write_queue].waiting + 1;
        reserved := reserved + write_cells;
      endif;
      pool[write_address].seq := ingress[w].seq;
      reserved := reserved - 1;
      if write_head then
        assert !queue[write_queue].head_pending "second head write for one queue";
        push_head(write_queue, write_address, write_cells);
        queue[write_queue].head_pending := true;
        queue[write_queue].drained := false;
      endif;
      if link_write then
        link[link_address] := link_value;
      endif;
      tail[write_queue] := write_address;
      queue[write_queue].unread := queue[write_queue].unread + 1;
      queue[write_queue].open := !write_last;
      if write_last then
        release_unit(w);
      else
        ingress[w].written := ingress[w].written + 1;
        ingress[w].offer := false;
      endif;
    endif;

    -- response counters
    for x: context_t do
      if context[x].phase = LOADED & !(read & x = reader) then
        if context[x].wait > 0 then
          context[x].wait := context[x].wait - 1;
        endif;
      endif;
    endfor;

    -- head read response
    if head_grant then
      context[loader].address := head_value.address;
      context[loader].cells := head_value.cells;
      context[loader].index := 0;
      context[loader].wait := HEAD_LATENCY - 1;
      context[loader].phase := LOADED;
    endif;

    -- pick, credit and busy at the same edge
    if pick < QUEUES then
      assert !head_grant | picker != loader "pick into a context with a head read";
      queue[pick].busy := true;
      queue[pick].waiting := queue[pick].waiting - 1;
      context[picker].phase := HEAD_REQUEST;
      context[picker].queue := pick;
      context[picker].seq := queue[pick].picked;
      queue[pick].picked := queue[pick].picked + 1;
    endif;

    -- queue_ready register
    for x: queue_t do
      if READY_SOURCE = READY_FROM_NEXT then
        queue[x].ready := queue_ready(x);
      else
        queue[x].ready := old_ready[x];
      endif;
    endfor;
  end;
endruleset;

-- CHECKS
invariant "the older pick sends first"
  context[turn].phase = FREE -> context[(turn + 1) % CONTEXTS].phase = FREE;

invariant "reservations within the free rows"
  reserved <= free_rows();

invariant "free bit matches the pool"
  forall a: address_t do free[a] = isundefined(pool[a].seq) endforall;

invariant "unread matches the pool"
  forall x: queue_t do queue[x].unread = cells_of(x) endforall;

liveness "every admitted packet completes" all_done();

-- REACHED STATES
cover "pool full" free_rows() = 0;
cover "both contexts hold a pick"
  context[0].phase != FREE & context[1].phase != FREE;
cover "two head writes queued" head_queue_count = 2;
cover "admission held by the reservation"
  exists u: unit_t do ingress[u].offer & ingress[u].written = 0
    & !queue[ingress[u].queue].open & free_rows() - reserved < ingress[u].cells endexists;
