import huasco_pkg::*;
import bench_pkg::*;

class ref_model;

  // CONFIGURATION AS WRITTEN
  logic [30:0] table_word [256];     // the table keeps its words through a core reset
  bit entry_valid [256];
  int credit_limit [ADAPTERS][PATH_SLOTS];
  int group [ADAPTERS][PATH_SLOTS];
  int cell_limit [ADAPTERS][PATH_SLOTS];
  logic [31:0] weights [ADAPTERS];

  // INGRESS PARSING
  packet open_packet [ADAPTERS];

  // ADMITTED PACKETS BY SOURCE, EGRESS AND PATH
  // An associative array, since Verilator 5.046 drops pushes onto elements
  // of some large fixed arrays of queues.
  packet pending [int][$];

  // STATISTICS SINCE THE LAST CORE RESET
  int drops [DROP_REASONS];
  int padded_count;
  int truncated_count;
  longint cells_admitted;
  longint cells_delivered;
  longint packets_admitted;
  longint packets_delivered;

  bit trace;

  // POOL OCCUPANCY
  // The occupancy of a core cycle is internal, so the model keeps bounds on
  // it. A row cannot be taken before the first beat of its cell (or the eop
  // that pads it) has come in, and a row is back before the first beat of its
  // cell goes out, so cells_entered - cells_sent bounds it from above.
  longint cells_entered;
  longint cells_sent;
  int settled;                   // exact occupancy while no cell can move, -1 otherwise
  int resets;

  // POOL_PEAK
  int interval_low;              // running peak of the open interval
  int interval_high;
  int latched_low;               // value that reads of POOL_PEAK return
  int latched_high;
  int window_high;               // occupancy bound since the last SNAPSHOT write was issued
  int issue_low;
  int issue_resets;
  bit issue_settled;
  int snapshot_occupancy;        // occupancy of the last snapshot cycle when known, -1 otherwise

  // A read returns its row at the edge after its grant and is counted no
  // earlier, and by the rule for quiet cycles within four cycles, so the
  // reads granted in the four cycles before a snapshot cycle may be out of
  // the pool and not yet in CELLS_READ. A write is counted no earlier than
  // its row is taken, except while it waits for a bank, and only the one
  // write in the write bus register can wait.
  localparam int SNAPSHOT_LAG = 5;

  // CREDITS OWED
  // Picks are seen at the egress port, after the switch made them. A PATH
  // write changes the limit only, so the count stays exact while no write
  // lowers the limit under a pick in flight.
  int owed [ADAPTERS][PATH_SLOTS];

  function new();
    for (int i = 0; i < 256; i++)
      table_word[i] = '0;
    trace = 0;
    resets = 0;
    core_reset();
    issue_resets = resets;
  endfunction

  // CORE RESET
  function void core_reset();
    for (int i = 0; i < 256; i++)
      entry_valid[i] = 0;
    for (int a = 0; a < ADAPTERS; a++) begin
      weights[a] = WEIGHTS_RESET;
      open_packet[a] = null;
      for (int p = 0; p < PATH_SLOTS; p++) begin
        credit_limit[a][p] = 0;
        group[a][p] = 0;
        cell_limit[a][p] = CELL_LIMIT_RESET;
        owed[a][p] = 0;
      end
    end
    pending.delete();
    for (int r = 0; r < DROP_REASONS; r++)
      drops[r] = 0;
    padded_count = 0;
    truncated_count = 0;
    cells_admitted = 0;
    cells_delivered = 0;
    packets_admitted = 0;
    packets_delivered = 0;

    // The pool is empty and stays so until a beat comes in.
    cells_entered = 0;
    cells_sent = 0;
    settled = 0;
    resets++;
    interval_low = 0;
    interval_high = 0;
    latched_low = 0;
    latched_high = 0;
    window_high = 0;
    issue_low = 0;
    issue_settled = 0;
    snapshot_occupancy = -1;
  endfunction

  // REGISTER WRITES
  function void write_route(int index, logic [31:0] word);
    table_word[index] = word[30:0];
    entry_valid[index] = word[31];
  endfunction

  function void write_path(int adapter, int path, logic [31:0] word);
    credit_limit[adapter][path] = int'(word[5:0]);
    group[adapter][path] = int'(word[9:8]);
    cell_limit[adapter][path] = int'(word[25:16]);
    pool_moved();
  endfunction

  function logic [31:0] route_readback(int index);
    return {entry_valid[index], table_word[index]};
  endfunction

  // Credits held now, valid only when no pick is on its way to the port.
  // The field reads zero while the credits owed reach the limit.
  function int credits_now(int adapter, int path);
    if (owed[adapter][path] >= credit_limit[adapter][path])
      return 0;
    return credit_limit[adapter][path] - owed[adapter][path];
  endfunction

  function logic [31:0] path_readback(int adapter, int path);
    logic [31:0] word;
    word = path_word(credit_limit[adapter][path], group[adapter][path], cell_limit[adapter][path]);
    word[15:10] = 6'(credits_now(adapter, path));
    return word;
  endfunction

  function int queue_key(int source, int egress, int path);
    return (source * ADAPTERS + egress) * PATH_SLOTS + path;
  endfunction

  // INGRESS
  function void ingress_beat(int source, beat_t beat, longint cycle);
    packet current;
    if (beat.sop) begin
      if (open_packet[source] != null)
        close_packet(source);
      start_packet(source, beat.data, cycle);
    end else if (open_packet[source] == null) begin
      fail($sformatf("bench: %s beat without sop taken outside a packet", adapter_name(source)));
      return;
    end else begin
      current = open_packet[source];
      current.beats_accepted++;
      if (current.beats.size() < current.beats_needed) begin
        current.beats.push_back(beat.data);
        if (current.beats.size() == current.beats_needed)
          current.complete = 1;
        count_entered(current);
      end else begin
        current.truncated = 1;
      end
    end
    if (beat.eop)
      close_packet(source);
  endfunction

  function void start_packet(int source, logic [127:0] data, longint cycle);
    packet current;
    logic [31:0] header;
    int hopid;
    int index;
    int egress;
    int path;
    int key;

    current = new(source, data, cycle);
    current.beats.push_back(data);
    current.beats_accepted = 1;
    if (current.beats_needed == 1)
      current.complete = 1;
    open_packet[source] = current;

    // HEADER CHECKS
    header = data[31:0];
    hopid = int'(header[26:16]);
    index = source * 32 + (hopid % 32);
    if (huasco_pkg::header_hec(header[31:8]) != header[7:0]) begin
      current.drop_reason = DROP_HEC;
    end else if (hopid >= 32) begin
      current.drop_reason = DROP_HOPID_RANGE;
    end else if (!entry_valid[index]) begin
      current.drop_reason = DROP_ENTRY_INVALID;
    end else begin
      egress = int'(table_word[index][13:11]);
      path = int'(table_word[index][18:14]);
      if (egress >= ADAPTERS || path >= PATHS)
        current.drop_reason = DROP_ROUTE;
    end
    if (current.drop_reason >= 0) begin
      drops[current.drop_reason]++;
      if (trace)
        $display("%t model: %s dropped, reason %0d", $realtime, current.describe(), current.drop_reason);
      return;
    end

    // REWRITE AND QUEUE
    current.egress = egress;
    current.path = path;
    current.out_header = {header[31:27], table_word[index][10:0], header[15:8], 8'h00};
    current.out_header[7:0] = huasco_pkg::header_hec(current.out_header[31:8]);
    key = queue_key(source, egress, path);
    pending[key].push_back(current);
    packets_admitted++;
    cells_admitted += longint'(current.cells);
    count_entered(current);
    if (trace)
      $display("%t model: %s admitted", $realtime, current.describe());
  endfunction

  function void close_packet(int source);
    packet current;
    current = open_packet[source];
    if (current.beats.size() < current.beats_needed)
      current.padded = 1;
    current.complete = 1;
    if (current.drop_reason < 0) begin
      if (current.padded)
        padded_count++;
      if (current.truncated)
        truncated_count++;
      count_entered(current);
    end
    open_packet[source] = null;
  endfunction

  // A cell may be written once its first beat is in, or once the packet has
  // ended and the cell is pad.
  function void count_entered(packet current);
    int entered;
    if (current.drop_reason >= 0)
      return;
    entered = current.complete ? current.cells : (current.beats.size() + 1) / 2;
    if (entered > current.cells)
      entered = current.cells;
    if (entered > current.cells_entered) begin
      cells_entered += longint'(entered - current.cells_entered);
      current.cells_entered = entered;
      pool_moved();
    end
  endfunction

  // EGRESS MATCHING
  function void find_by_first_beat(int egress, logic [127:0] data, ref packet found [$]);
    found.delete();
    for (int s = 0; s < ADAPTERS; s++)
      for (int p = 0; p < PATHS; p++) begin
        int key;
        key = queue_key(s, egress, p);
        if (pending[key].size() > 0 && pending[key][0].expected_beat(0) == data)
          found.push_back(pending[key][0]);
      end
  endfunction

  function bit delivers(packet candidate, const ref logic [127:0] beats [$]);
    if (!candidate.complete || beats.size() != candidate.beats_needed)
      return 0;
    for (int k = 0; k < beats.size(); k++)
      if (beats[k] != candidate.expected_beat(k))
        return 0;
    return 1;
  endfunction

  // Returns the admitted packet that the beats deliver, at the head of its queue.
  function packet find_delivered(int egress, const ref logic [127:0] beats [$]);
    for (int s = 0; s < ADAPTERS; s++)
      for (int p = 0; p < PATHS; p++) begin
        int key;
        key = queue_key(s, egress, p);
        if (pending[key].size() > 0 && delivers(pending[key][0], beats))
          return pending[key][0];
      end
    return null;
  endfunction

  // Looks deeper than the heads, to tell a lost packet from a corrupted one.
  function packet find_anywhere(int egress, const ref logic [127:0] beats [$]);
    for (int s = 0; s < ADAPTERS; s++)
      for (int p = 0; p < PATHS; p++) begin
        int key;
        key = queue_key(s, egress, p);
        foreach (pending[key][i])
          if (delivers(pending[key][i], beats))
            return pending[key][i];
      end
    return null;
  endfunction

  function void deliver(packet done);
    int key;
    key = queue_key(done.source, done.egress, done.path);
    if (pending[key].size() == 0 || pending[key][0] != done) begin
      fail($sformatf("bench: delivered %s is not at the head of its queue", done.describe()));
      return;
    end
    void'(pending[key].pop_front());
    if (trace)
      $display("%t model: %s delivered", $realtime, done.describe());
    packets_delivered++;
    cells_delivered += longint'(done.cells);
  endfunction

  // CREDITS
  // The switch picks a path only while it owes fewer credits than the limit.
  // The pick still counts after an overrun, so that later returns match.
  function void packet_started(int egress, int path);
    if (owed[egress][path] >= credit_limit[egress][path])
      fail_repeated(KIND_CREDIT + egress,
                    $sformatf("credit overrun on %s path %0d: a packet started with %0d credits owed (limit %0d)",
                              adapter_name(egress), path, owed[egress][path], credit_limit[egress][path]));
    owed[egress][path]++;
  endfunction

  // A start counted on the path that the first beat suggested goes back.
  function void start_undone(int egress, int path);
    owed[egress][path]--;
  endfunction

  // Ignored while nothing is owed.
  function void credit_returned(int egress, int path);
    if (path < PATHS && owed[egress][path] > 0) begin
      owed[egress][path]--;
      pool_moved();
    end
  endfunction

  // POOL_PEAK
  function void cell_sent();
    cells_sent++;
    pool_moved();
  endfunction

  function int occupancy_high();
    longint held;
    if (settled >= 0)
      return settled;
    held = cells_entered - cells_sent;
    return (held > longint'(POOL_CELLS)) ? POOL_CELLS : int'(held);
  endfunction

  function void raise_high(int level);
    if (level > interval_high)
      interval_high = level;
    if (level > window_high)
      window_high = level;
  endfunction

  // Any cell that comes in or goes out, and any credit that a pick can use,
  // ends a settled state.
  function void pool_moved();
    settled = -1;
    issue_settled = 0;
    raise_high(occupancy_high());
  endfunction

  // The bench knows that no cell can move, and how many are held.
  function void pool_settle(int occupancy);
    settled = occupancy;
    if (occupancy > interval_low)
      interval_low = occupancy;
    raise_high(occupancy);
  endfunction

  // The snapshot cycle lies between the issue of the SNAPSHOT write and its
  // response, so the latched peak is bounded by the running peak as it stood
  // at the issue from below and by every occupancy up to the response from
  // above. The next interval starts with the occupancy of that cycle.
  function void snapshot_issued();
    issue_low = interval_low;
    issue_resets = resets;
    issue_settled = (settled >= 0);
    window_high = occupancy_high();
  endfunction

  function void snapshot_done();
    if (resets != issue_resets) begin
      latched_low = 0;
      latched_high = POOL_CELLS;
      snapshot_occupancy = -1;
      return;
    end
    latched_low = issue_low;
    latched_high = (interval_high > POOL_CELLS) ? POOL_CELLS : interval_high;
    if (issue_settled) begin
      snapshot_occupancy = settled;
      if (settled > latched_low)
        latched_low = settled;
      interval_low = settled;
      interval_high = settled;
    end else begin
      snapshot_occupancy = -1;
      interval_low = 0;
      interval_high = window_high;
    end
  endfunction

  // CELLS_WRITTEN and CELLS_READ as the last SNAPSHOT latched them. In a
  // settled snapshot cycle the occupancy must equal their difference, and in
  // any other it is at least the difference less SNAPSHOT_LAG.
  function void snapshot_counts(logic [31:0] written, logic [31:0] read_cells);
    longint difference;
    int lowest;
    difference = longint'(written) - longint'(read_cells);
    if (snapshot_occupancy >= 0) begin
      if (difference != longint'(snapshot_occupancy))
        fail($sformatf("CELLS_WRITTEN - CELLS_READ is %0d at a snapshot with %0d cells settled in the pool",
                       difference, snapshot_occupancy));
      return;
    end
    if (difference - SNAPSHOT_LAG <= 0)
      return;
    lowest = (difference - SNAPSHOT_LAG > longint'(POOL_CELLS)) ? POOL_CELLS : int'(difference - SNAPSHOT_LAG);
    if (lowest > latched_low)
      latched_low = lowest;
    if (lowest > interval_low)
      interval_low = lowest;
  endfunction

  function string pool_peak_expected();
    if (latched_low == latched_high)
      return $sformatf("%0d", latched_low);
    return $sformatf("%0d to %0d", latched_low, latched_high);
  endfunction

  function void check_pool_peak(logic [31:0] value, string what);
    int peak;
    peak = int'(value[10:0]);
    if (value[31:11] != '0)
      fail($sformatf("POOL_PEAK %s reads 0x%08h, bits 31:11 are not zero", what, value));
    else if (peak < latched_low || peak > latched_high)
      fail($sformatf("POOL_PEAK %s reads %0d, expected %s", what, peak, pool_peak_expected()));
    else
      $display("%t POOL_PEAK %s: %0d, expected %s", $realtime, what, peak, pool_peak_expected());
  endfunction

  // DIAGNOSIS
  function packet find_by_tag(int egress, int source, int tag);
    for (int p = 0; p < PATHS; p++) begin
      int key;
      key = queue_key(source, egress, p);
      foreach (pending[key][i])
        if (pending[key][i].tag == tag)
          return pending[key][i];
    end
    return null;
  endfunction

  function void explain(packet expected, const ref logic [127:0] beats [$]);
    $display("  expected %s, %0d beats, complete %0d, position %0d in its queue", expected.describe(),
             expected.beats_needed, expected.complete,
             position(expected));
    for (int k = 0; k < beats.size(); k++)
      if (beats[k] !== expected.expected_beat(k))
        $display("  beat %0d: seen %032h expected %032h", k, beats[k], expected.expected_beat(k));
    if (beats.size() != expected.beats_needed)
      $display("  %0d beats seen so far", beats.size());
  endfunction

  function int position(packet expected);
    int key;
    if (expected.egress < 0)
      return -1;
    key = queue_key(expected.source, expected.egress, expected.path);
    foreach (pending[key][i])
      if (pending[key][i] == expected)
        return i;
    return -1;
  endfunction

  // QUERIES
  function int outstanding();
    int total;
    total = 0;
    foreach (pending[k])
      total += pending[k].size();
    return total;
  endfunction

  function int outstanding_on(int egress, int path);
    int total;
    total = 0;
    for (int s = 0; s < ADAPTERS; s++)
      total += pending[queue_key(s, egress, path)].size();
    return total;
  endfunction

  function void report_outstanding();
    foreach (pending[k])
      if (pending[k].size() > 0)
        $display("  waiting: %0d packets, first %s, complete %0d", pending[k].size(),
                 pending[k][0].describe(), pending[k][0].complete);
  endfunction

endclass
