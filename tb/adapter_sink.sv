import huasco_pkg::*;
import bench_pkg::*;

class adapter_sink;

  int index;
  bit lane;
  ref_model model;

  // OWN COPY OF THE DIVIDER
  logic [1:0] count;
  logic strobe_registered;
  logic strobe_delayed;
  bit port_edge;
  longint edges;

  // DRIVEN VALUES
  bit ready;
  bit credit_valid;
  logic [4:0] credit_path;
  bit started;                   // the port has taken its first core reset

  // SETTINGS
  int ready_percent;
  int credit_delay_min;          // in port edges
  int credit_delay_max;
  bit credit_hold;
  logic [PATH_SLOTS-1:0] hold_mask;
  bit flush_pending;

  // CREDIT RETURNS
  int port_period;               // core cycles between port edges
  longint now;
  int due_path [$];
  longint due_cycle [$];         // earliest port edge for the return
  int held_path [$];
  int extra_path [$];

  // PACKET ASSEMBLY
  logic [127:0] beats [$];
  bit in_packet;
  int beats_expected;
  packet candidate;
  longint sop_valid_cycle;
  bit sop_valid_seen;

  // HOLD CHECK
  bit hold_pending;
  logic [127:0] hold_data;
  bit hold_sop;
  bit hold_eop;
  bit hold_check;

  // STATISTICS
  longint packets_received;
  longint beats_received;
  int received_on [PATH_SLOTS];
  int path_log [$];
  packet last_packet;
  bit keep_delivered;
  packet delivered [$];          // in egress order, while keep_delivered is set

  function new(int adapter_index, ref_model shared_model);
    index = adapter_index;
    model = shared_model;
    lane = (index < LANE_ADAPTERS);
    count = 2'b00;
    strobe_registered = 0;
    strobe_delayed = 0;
    port_edge = 0;
    edges = 0;
    ready = 0;
    credit_valid = 0;
    credit_path = '0;
    started = 0;
    ready_percent = 100;
    credit_delay_min = 1;
    credit_delay_max = 1;
    credit_hold = 0;
    hold_mask = '0;
    flush_pending = 0;
    port_period = lane ? 2 : 4;
    now = 0;
    in_packet = 0;
    beats_expected = 0;
    candidate = null;
    sop_valid_seen = 0;
    sop_valid_cycle = -1;
    hold_pending = 0;
    hold_check = 1;
    packets_received = 0;
    beats_received = 0;
    for (int p = 0; p < PATH_SLOTS; p++)
      received_on[p] = 0;
    last_packet = null;
    keep_delivered = 0;
  endfunction

  function bit advance(logic strobe);
    logic [1:0] next;
    next = divider_next(count, strobe_registered, strobe_delayed);
    port_edge = divided_rise(lane, count, next);
    count = next;
    strobe_delayed = strobe_registered;
    strobe_registered = strobe;
    return port_edge;
  endfunction

  // PORT EDGE
  function void clock_edge(logic out_valid, logic out_sop, logic out_eop, logic [127:0] out_data,
                           longint cycle);
    if (!started)
      return;

    edges++;
    now = cycle;

    // credit return taken at this edge
    if (credit_valid)
      model.credit_returned(index, int'(credit_path));

    // data held while not taken
    if (hold_pending && hold_check &&
        (!out_valid || out_data != hold_data || out_sop != hold_sop || out_eop != hold_eop))
      fail_repeated(KIND_HOLD + index, $sformatf("%s egress beat changed while out_valid was high and out_ready low (valid %0d sop %0d eop %0d)",
                     adapter_name(index), out_valid, out_sop, out_eop));
    hold_pending = out_valid && !ready;
    hold_data = out_data;
    hold_sop = out_sop;
    hold_eop = out_eop;

    if (out_valid && out_sop && !sop_valid_seen) begin
      sop_valid_seen = 1;
      sop_valid_cycle = cycle;
    end

    if (out_valid && ready)
      take_beat(out_data, out_sop, out_eop, cycle);

    if (flush_pending) begin
      flush_now();
      flush_pending = 0;
    end

    // next drives, taken at the next port edge
    ready = ($urandom_range(99) < ready_percent);
    credit_valid = 0;
    if (extra_path.size() > 0) begin
      credit_valid = 1;
      credit_path = 5'(extra_path.pop_front());
    end else if (due_cycle.size() > 0 && due_cycle[0] <= cycle + longint'(port_period)) begin
      void'(due_cycle.pop_front());
      credit_valid = 1;
      credit_path = 5'(due_path.pop_front());
    end
  endfunction

  function void take_beat(logic [127:0] data, logic sop, logic eop, longint cycle);
    packet found [$];
    beats_received++;

    if (sop) begin
      if (in_packet)
        fail($sformatf("%s egress sop inside a packet after %0d of %0d beats",
                       adapter_name(index), beats.size(), beats_expected));
      in_packet = 1;
      beats.delete();
      beats.push_back(data);
      beats_expected = int'(huasco_pkg::packet_beats(data[15:8]));
      if (huasco_pkg::header_hec(data[31:8]) != data[7:0])
        fail($sformatf("%s egress header 0x%08h has a wrong HEC", adapter_name(index), data[31:0]));
      model.find_by_first_beat(index, data, found);
      if (found.size() == 0) begin
        packet same_tag;
        candidate = null;
        fail($sformatf("%s egress first beat matches no waiting packet: %032h", adapter_name(index), data));
        same_tag = model.find_by_tag(index, int'(data[39:32]) % ADAPTERS, int'(data[55:40]));
        if (same_tag != null)
          model.explain(same_tag, beats);
        else begin
          $display("  no packet of source %0d with tag %0d waits for %s", int'(data[39:32]), int'(data[55:40]),
                   adapter_name(index));
          model.report_outstanding();
        end
      end else begin
        candidate = found[0];
        candidate.first_valid_cycle = sop_valid_cycle;
        model.packet_started(index, candidate.path);
      end
      sop_valid_seen = 0;
    end else if (!in_packet) begin
      fail($sformatf("%s egress beat without sop outside a packet", adapter_name(index)));
      return;
    end else begin
      beats.push_back(data);
    end

    // Beats 2k and 2k + 1 carry cell k, whose row is free before beat 2k leaves.
    if (beats.size() % 2 == 1)
      model.cell_sent();

    if (beats.size() == beats_expected && !eop)
      fail($sformatf("%s egress beat %0d of %0d has no eop", adapter_name(index), beats.size(),
                     beats_expected));
    if (eop)
      finish_packet();
  endfunction

  function void finish_packet();
    packet done;
    in_packet = 0;
    if (beats.size() != beats_expected)
      fail($sformatf("%s egress eop after %0d beats, header asks for %0d", adapter_name(index),
                     beats.size(), beats_expected));
    done = model.find_delivered(index, beats);
    if (done == null) begin
      packet deeper;
      deeper = model.find_anywhere(index, beats);
      if (deeper != null)
        fail($sformatf("%s egress delivered %s out of order, or packets ahead of it were lost",
                       adapter_name(index), deeper.describe()));
      else if (candidate != null) begin
        fail($sformatf("%s egress packet differs from %s", adapter_name(index), candidate.describe()));
        model.explain(candidate, beats);
      end else
        fail($sformatf("%s egress packet of %0d beats was never admitted", adapter_name(index), beats.size()));
      return;
    end

    // a packet matched in full on another path than its first beat suggested
    if (candidate != done) begin
      if (candidate != null)
        model.start_undone(index, candidate.path);
      done.first_valid_cycle = (candidate != null) ? candidate.first_valid_cycle : -1;
      model.packet_started(index, done.path);
    end

    model.deliver(done);
    packets_received++;
    received_on[done.path]++;
    path_log.push_back(done.path);
    last_packet = done;
    if (keep_delivered)
      delivered.push_back(done);
    if (credit_hold || hold_mask[done.path]) begin
      held_path.push_back(done.path);
    end else begin
      due_path.push_back(done.path);
      due_cycle.push_back(now + port_period * longint'($urandom_range(credit_delay_max, credit_delay_min)));
    end
  endfunction

  // CREDIT CONTROL
  function void release_held(int path, int number);
    release_held_at(path, number, 0);
  endfunction

  // Released returns move at the first port edge at or after due.
  function void release_held_at(int path, int number, longint due);
    for (int i = 0; i < held_path.size() && number > 0; ) begin
      if (path < 0 || held_path[i] == path) begin
        due_path.push_back(held_path[i]);
        due_cycle.push_back(due);
        held_path.delete(i);
        number--;
      end else begin
        i++;
      end
    end
  endfunction

  function void discard_held(int path);
    for (int i = 0; i < held_path.size(); ) begin
      if (held_path[i] == path)
        held_path.delete(i);
      else
        i++;
    end
  endfunction

  function void return_extra(int path);
    extra_path.push_back(path);
  endfunction

  function bit returns_done();
    return due_path.size() == 0 && extra_path.size() == 0 && !credit_valid;
  endfunction

  // RESET OF THE SWITCH
  function void flush();
    flush_pending = 1;
  endfunction

  function void flush_now();
    in_packet = 0;
    beats.delete();
    candidate = null;
    hold_pending = 0;
    sop_valid_seen = 0;
    due_path.delete();
    due_cycle.delete();
    held_path.delete();
    extra_path.delete();
  endfunction

  // The egress outputs are undefined until the port's reset register has
  // taken core_rst_n, so the model takes no beat and returns no credit before.
  function void stand_by();
    started = 0;
    ready = 0;
    credit_valid = 0;
    hold_pending = 0;
  endfunction

  function void start();
    started = 1;
  endfunction

  // No hold check across a core reset, whose ports drop out_valid.
  function void set_hold_check(bit enable);
    hold_check = enable;
    hold_pending = 0;
  endfunction

endclass
