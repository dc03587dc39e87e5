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

  // CREDIT COUNTS
  // Picks are seen at the egress port, after the switch made them. The
  // count stays exact while no write or return is clamped in between.
  int credits [ADAPTERS][PATH_SLOTS];

  function new();
    for (int i = 0; i < 256; i++)
      table_word[i] = '0;
    trace = 0;
    core_reset();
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
        credits[a][p] = 0;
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
  endfunction

  // REGISTER WRITES
  function void write_route(int index, logic [31:0] word);
    table_word[index] = word[30:0];
    entry_valid[index] = word[31];
  endfunction

  function void write_path(int adapter, int path, logic [31:0] word);
    int limit;
    limit = int'(word[5:0]);
    credits[adapter][path] += limit - credit_limit[adapter][path];
    if (credits[adapter][path] < 0)
      credits[adapter][path] = 0;
    if (credits[adapter][path] > limit)
      credits[adapter][path] = limit;
    credit_limit[adapter][path] = limit;
    group[adapter][path] = int'(word[9:8]);
    cell_limit[adapter][path] = int'(word[25:16]);
  endfunction

  function logic [31:0] route_readback(int index);
    return {entry_valid[index], table_word[index]};
  endfunction

  // Credits held now, valid only when no pick is on its way to the port.
  function int credits_now(int adapter, int path);
    return credits[adapter][path];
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
    end
    open_packet[source] = null;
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
  function void packet_started(int egress, int path);
    credits[egress][path]--;
    if (credits[egress][path] < 0) begin
      fail($sformatf("credit overrun on %s path %0d: a packet started with no credit left (limit %0d)",
                     adapter_name(egress), path, credit_limit[egress][path]));
      credits[egress][path] = 0;
    end
  endfunction

  // A start counted on the path that the first beat suggested goes back.
  function void start_undone(int egress, int path);
    credits[egress][path]++;
  endfunction

  // Capped at the limit, so returns while the limit is 0 are lost.
  function void credit_returned(int egress, int path);
    if (path < PATHS && credits[egress][path] < credit_limit[egress][path])
      credits[egress][path]++;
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
