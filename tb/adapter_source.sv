import huasco_pkg::*;
import bench_pkg::*;

class adapter_source;

  int index;
  bit lane;
  ref_model model;

  // OWN COPY OF THE DIVIDER
  logic [1:0] count;
  logic strobe_registered;
  logic strobe_delayed;
  bit port_edge;

  // DRIVEN VALUES
  beat_t beat;
  bit valid;
  bit started;                  // the port has taken its first core reset

  // PLANNED BEATS
  beat_t plan [$];
  bit abort_pending;
  bit paused;                   // no new beat is offered

  // TRAFFIC SETTINGS
  bit running;
  int hops [$];
  int hop_weights [$];
  int length_min;
  int length_max;
  int lengths [$];              // drawn from when not empty, in place of the range
  int gap_percent;
  int early_percent;
  int late_percent;
  int cut_percent;
  int bad_hec_percent;
  int range_percent;            // HopID of 32 or more

  // STATISTICS
  int tag;
  bit last_cut;
  longint beats_accepted;
  longint packets_accepted;      // first beats taken
  longint packets_planned;

  function new(int adapter_index, ref_model shared_model);
    index = adapter_index;
    model = shared_model;
    lane = (index < LANE_ADAPTERS);
    count = 2'b00;
    strobe_registered = 0;
    strobe_delayed = 0;
    port_edge = 0;
    beat = '0;
    valid = 0;
    started = 0;
    abort_pending = 0;
    paused = 0;
    running = 0;
    length_min = 0;
    length_max = 255;
    gap_percent = 0;
    early_percent = 0;
    late_percent = 0;
    cut_percent = 0;
    bad_hec_percent = 0;
    range_percent = 0;
    tag = 0;
    last_cut = 0;
    beats_accepted = 0;
    packets_accepted = 0;
    packets_planned = 0;
  endfunction

  // DIVIDER STEP
  // Called before every core edge with the strobe that the edge samples.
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
  function void clock_edge(logic ready, longint cycle);
    if (!started)
      return;

    if (valid && ready) begin
      model.ingress_beat(index, beat, cycle);
      beats_accepted++;
      if (beat.sop)
        packets_accepted++;
      valid = 0;
    end

    if (abort_pending) begin
      plan.delete();
      valid = 0;
      last_cut = 0;
      abort_pending = 0;
    end

    if (!valid && !paused) begin
      if (plan.size() == 0 && running)
        plan_random_packet();
      if (plan.size() > 0 && $urandom_range(99) >= gap_percent) begin
        beat = plan.pop_front();
        valid = 1;
      end
    end
  endfunction

  // PACKET PLANNING
  function void plan_packet(int hopid, int length, int kind, bit bad_hec);
    logic [31:0] header;
    beat_t beats [$];
    int needed;
    int count_out;

    header = make_header($urandom_range(15), 1'($urandom_range(1)), hopid, length);
    if (bad_hec)
      header[7:0] = header[7:0] ^ 8'(1 << $urandom_range(7));
    needed = int'(huasco_pkg::packet_beats(8'(length)));
    if (needed < 2 && (kind == KIND_EARLY_EOP || kind == KIND_SOP_CUT))
      kind = KIND_NORMAL;

    case (kind)
      KIND_EARLY_EOP: count_out = $urandom_range(needed - 1, 1);
      KIND_LATE_EOP: count_out = needed + $urandom_range(3, 1);
      KIND_SOP_CUT: count_out = $urandom_range(needed - 1, 1);
      KIND_LATE_CUT: count_out = needed + $urandom_range(3, 1);
      default: count_out = needed;
    endcase

    for (int k = 0; k < count_out; k++) begin
      beat_t next;
      next.data = random_beat();
      next.sop = (k == 0);
      next.eop = (k == count_out - 1) && (kind == KIND_NORMAL || kind == KIND_EARLY_EOP || kind == KIND_LATE_EOP);
      if (k == 0) begin
        next.data[31:0] = header;
        next.data[39:32] = 8'(index);
        next.data[55:40] = 16'(tag);
      end
      beats.push_back(next);
    end

    tag++;
    packets_planned++;
    last_cut = (kind == KIND_SOP_CUT || kind == KIND_EXACT_CUT || kind == KIND_LATE_CUT);
    foreach (beats[k])
      plan.push_back(beats[k]);
  endfunction

  function void plan_random_packet();
    int pick;
    int total;
    int hopid;
    int kind;
    int roll;
    bit bad_hec;

    total = 0;
    foreach (hop_weights[i])
      total += hop_weights[i];
    pick = $urandom_range(total - 1);
    hopid = hops[0];
    foreach (hops[i]) begin
      if (pick < hop_weights[i]) begin
        hopid = hops[i];
        break;
      end
      pick -= hop_weights[i];
    end

    // Random drops keep a normal eop. The route run sends the other endings.
    bad_hec = 0;
    kind = KIND_NORMAL;
    roll = $urandom_range(99);
    if (roll < bad_hec_percent) begin
      bad_hec = 1;
    end else if (roll < bad_hec_percent + range_percent) begin
      hopid = 32 + $urandom_range(2015);
    end else begin
      roll = $urandom_range(99);
      if (roll < early_percent)
        kind = KIND_EARLY_EOP;
      else if (roll < early_percent + late_percent)
        kind = KIND_LATE_EOP;
      else if (roll < early_percent + late_percent + cut_percent)
        kind = KIND_SOP_CUT;
    end
    if (lengths.size() > 0)
      plan_packet(hopid, lengths[$urandom_range(lengths.size() - 1)], kind, bad_hec);
    else
      plan_packet(hopid, $urandom_range(length_max, length_min), kind, bad_hec);
  endfunction

  // CONTROL
  function void set_hops(int hop_list [$], int weight_list [$]);
    hops = hop_list;
    hop_weights = weight_list;
  endfunction

  // A cut packet only ends at the next sop, so one normal packet closes it.
  function void stop();
    running = 0;
    if (last_cut && hops.size() > 0)
      plan_packet(hops[0], 0, KIND_NORMAL, 0);
  endfunction

  function void abort();
    abort_pending = 1;
    running = 0;
  endfunction

  // in_ready is undefined until the port's reset register has taken
  // core_rst_n, so the model offers nothing and reads nothing before that.
  function void stand_by();
    started = 0;
    valid = 0;
  endfunction

  function void start();
    started = 1;
  endfunction

  function bit idle();
    return !valid && plan.size() == 0 && !abort_pending;
  endfunction

endclass
