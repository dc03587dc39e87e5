`timescale 1ns/1ps

module pick_credit_tb;

  import bench_pkg::*;

  `include "huasco_sw_dut.svh"
  `include "pick_credit_probes.svh"

  localparam int ADAPTERS = 6;
  localparam int LANE_ADAPTERS = 3;
  localparam int LANE1 = 1;
  localparam int LANE0 = 0;
  localparam int PCIE = 3;
  localparam int USB3 = 4;
  localparam int GROUP_PATHS = 4;           // paths used on each egress adapter
  localparam int HOPID_BASE = 100;          // out_hopid of path p is HOPID_BASE + p
  localparam int PACKET_LENGTH = 28;        // two beats, one cell
  localparam int RETURN_DELAY = 30;         // core cycles from a packet's last beat to its credit
  localparam int LIMIT_SETTLE = 3;          // edges without checks after a limit change
  localparam int TIMEOUT_CYCLES = 4000;
  localparam int REPORTED = 40;

  // RUN STATE
  longint cycle;                            // core edges so far
  longint strobe_edge = -1;
  bit started;                              // adapters and checks run
  int failures;

  // CLOCKS
  // Each core cycle: edge, drives 0.2 ns later, samples 0.1 ns before the next edge.
  initial begin : core_timeline
    core_clk = 0;
    #0.5ns;
    forever begin
      core_clk = 1;
      cycle++;
      #0.2ns;
      drive_ports();
      #0.3ns;
      core_clk = 0;
      #0.4ns;
      sample();
      #0.1ns;
    end
  end

  initial begin : ahb_clock
    hclk = 0;
    #0.37ns;
    forever begin
      hclk = 1;
      #2.5ns;
      hclk = 0;
      #2.5ns;
    end
  end

  initial begin : scan_clock
    scan_clk = 0;
    forever #5ns scan_clk = ~scan_clk;
  end

  // IDLE INPUTS
  initial begin
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    in_data = '0;
    in_valid = '0;
    in_sop = '0;
    in_eop = '0;
    out_ready = '0;
    credit_valid = '0;
    credit_path = '0;
    core_rst_n = 1;
    hresetn = 1;
    sync_strobe = 0;
  end

  // One slave on the bus, so its ready is the bus's ready.
  always @* ahb_hready = (ahb_hreadyout !== 1'b0);

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED)
      $display("FAIL edge %0d: %s", cycle, message);
  endfunction

  // PORT EDGES
  // The divided clocks rise together first at E0+4, lane edges follow every two core edges and prot edges
  // every four.
  function automatic bit port_edge(int adapter, longint edge_number);
    longint step;
    step = (adapter < LANE_ADAPTERS) ? 2 : 4;
    return strobe_edge >= 0 && edge_number >= strobe_edge + 4 && (edge_number - strobe_edge - 4) % step == 0;
  endfunction

  // ADAPTERS
  beat_t source_beats [ADAPTERS][$];
  int delivered [ADAPTERS];
  int receiving_path [ADAPTERS];
  int credit_owed [ADAPTERS][$];            // paths whose credit is due
  longint credit_due [ADAPTERS][$];
  bit credit_stream [ADAPTERS];             // a return at every port edge, paths 0 to 3 and 0 again
  int stream_next [ADAPTERS];

  function automatic void queue_packet(int source, int hopid);
    beat_t beat;
    beat.data = random_beat();
    beat.data[31:0] = make_header(0, 0, hopid, PACKET_LENGTH);
    beat.sop = 1;
    beat.eop = 0;
    source_beats[source].push_back(beat);
    beat.data = random_beat();
    beat.sop = 0;
    beat.eop = 1;
    source_beats[source].push_back(beat);
  endfunction

  // Decides the transfers of the port edge that ends this core cycle.
  function automatic void port_transfers(longint edge_number);
    for (int a = 0; a < ADAPTERS; a++) begin
      if (!started || !port_edge(a, edge_number))
        continue;
      if (in_valid[a] && in_ready[a] === 1'b1)
        void'(source_beats[a].pop_front());
      if (out_ready[a] && out_valid[a] === 1'b1) begin
        if (out_sop[a] === 1'b1)
          receiving_path[a] = int'(out_data[a][26:16]) - HOPID_BASE;
        if (out_eop[a] === 1'b1) begin
          delivered[a]++;
          credit_owed[a].push_back(receiving_path[a]);
          credit_due[a].push_back(edge_number + RETURN_DELAY);
        end
      end
    end
  endfunction

  function automatic void drive_ports();
    for (int a = 0; a < ADAPTERS; a++) begin
      if (!started || !port_edge(a, cycle))
        continue;
      out_ready[a] = 1;
      in_valid[a] = source_beats[a].size() > 0;
      if (in_valid[a]) begin
        in_data[a] = source_beats[a][0].data;
        in_sop[a] = source_beats[a][0].sop;
        in_eop[a] = source_beats[a][0].eop;
      end
      credit_valid[a] = 0;
      if (credit_stream[a]) begin
        credit_valid[a] = 1;
        credit_path[a] = 5'(stream_next[a] % GROUP_PATHS);
        stream_next[a] = (stream_next[a] + 1) % (GROUP_PATHS + 1);
      end else if (credit_due[a].size() > 0 && credit_due[a][0] <= cycle) begin
        credit_valid[a] = 1;
        credit_path[a] = 5'(credit_owed[a].pop_front());
        void'(credit_due[a].pop_front());
      end
    end
  endfunction

  // REGISTER CHECKS
  // A sample 0.1 ns before edge N+1 holds the registers after edge N. Two samples in a row give the
  // inputs in force at an edge and the values it left.
  localparam int QUEUES = ADAPTERS * PROBE_PATHS;
  logic [ADAPTERS-1:0][PROBE_PATHS-1:0][5:0] last_owed;
  logic [ADAPTERS-1:0][PROBE_PATHS-1:0] last_nonzero;
  logic [QUEUES-1:0][5:0] last_limit;
  logic [QUEUES-1:0] last_busy;
  logic [QUEUES-1:0] last_ready;
  logic [ADAPTERS-1:0] last_pick_ptr;
  logic [ADAPTERS-1:0] last_return_valid;
  logic [ADAPTERS-1:0][4:0] last_return_path;
  longint limit_changed [QUEUES];
  longint last_pick_edge [ADAPTERS];

  int picks;
  int picks_by_path [ADAPTERS][PROBE_PATHS];
  int back_to_back;
  int with_return;
  int with_return_same_path;
  int to_zero;
  int skipped;

  // The context path registers have no reset and stay unknown until their first pick.
  function automatic string probes_unknown();
    string names;
    names = "";
    if ($isunknown(owed)) names = {names, " owed"};
    if ($isunknown(nonzero)) names = {names, " nonzero"};
    if ($isunknown(limit)) names = {names, " limit"};
    if ($isunknown(busy)) names = {names, " busy"};
    if ($isunknown(ready)) names = {names, " ready"};
    if ($isunknown(pick_ptr)) names = {names, " pick_ptr"};
    if ($isunknown(return_valid)) names = {names, " return_valid"};
    if ($isunknown(return_path)) names = {names, " return_path"};
    return names;
  endfunction

  function automatic void hold_sample();
    last_owed = owed;
    last_nonzero = nonzero;
    last_limit = limit;
    last_busy = busy;
    last_ready = ready;
    last_pick_ptr = pick_ptr;
    last_return_valid = return_valid;
    last_return_path = return_path;
  endfunction

  function automatic void check_edge(longint edge_number);
    for (int q = 0; q < QUEUES; q++)
      if (limit[q] != last_limit[q])
        limit_changed[q] = edge_number;

    for (int a = 0; a < ADAPTERS; a++) begin
      bit picked;
      int picked_path;
      int taker;
      picked = pick_ptr[a] != last_pick_ptr[a];
      taker = int'(last_pick_ptr[a]);
      picked_path = picked ? int'(context_path[a][taker]) : -1;

      if (picked) begin
        picks++;
        if (picked_path >= PROBE_PATHS || picked_path < 0) begin
          fail($sformatf("%s context %0d took path %0d", adapter_name(a), taker, picked_path));
          continue;
        end
        picks_by_path[a][picked_path]++;
        if ($isunknown(context_path[a][taker]))
          fail($sformatf("%s context %0d holds an unknown path after its pick", adapter_name(a), taker));
        if (last_pick_edge[a] == edge_number - 1)
          back_to_back++;
        last_pick_edge[a] = edge_number;
      end

      for (int p = 0; p < PROBE_PATHS; p++) begin
        int q;
        int limit_now;
        int count_before;
        int count_after;
        int returned;
        int expected;
        bit this_pick;
        string line;
        q = a * PROBE_PATHS + p;
        this_pick = picked && picked_path == p;
        limit_now = int'(limit[q]);
        count_before = int'(last_limit[q]) - int'(last_owed[a][p]);
        count_after = limit_now - int'(owed[a][p]);
        returned = last_return_valid[a] && int'(last_return_path[a]) == p;

        // QUEUE FLAGS
        if (busy[q] && !last_busy[q] && !this_pick)
          fail($sformatf("%s path %0d busy rose with no pick", adapter_name(a), p));
        if (this_pick && !(busy[q] && !last_busy[q]))
          fail($sformatf("%s path %0d picked but busy did not rise", adapter_name(a), p));

        if (edge_number - limit_changed[q] <= LIMIT_SETTLE) begin
          if (this_pick)
            skipped++;
          continue;
        end

        if (count_after < 0 || count_before < 0)
          fail($sformatf("%s path %0d owes %0d credits over a limit of %0d", adapter_name(a), p,
                         int'(owed[a][p]), limit_now));

        // COUNT AFTER THE EDGE
        // A return is capped at the limit, then the pick takes its credit.
        expected = count_before + returned;
        if (expected > limit_now)
          expected = limit_now;
        if (this_pick && expected == 0)
          fail($sformatf("%s path %0d picked with no credit (count %0d before the edge)", adapter_name(a), p,
                         count_before));
        expected -= this_pick;
        if (count_after != expected) begin
          if (this_pick && count_after == expected + 1)
            fail($sformatf("%s path %0d picked, credits %0d -> %0d, decrement late or missing",
                           adapter_name(a), p, count_before, count_after));
          else
            fail($sformatf("%s path %0d credits %0d -> %0d, expected %0d (pick %0d, return %0d)",
                           adapter_name(a), p, count_before, count_after, expected, this_pick, returned));
        end

        // ELIGIBILITY AFTER THE EDGE
        if (nonzero[a][p] != (count_after > 0))
          fail($sformatf("%s path %0d eligibility %0d with %0d credits, stale", adapter_name(a), p,
                         nonzero[a][p], count_after));

        if (this_pick) begin
          if (!last_ready[q] || !last_nonzero[a][p])
            fail($sformatf("%s path %0d picked while ready %0d and credit flag %0d", adapter_name(a), p,
                           last_ready[q], last_nonzero[a][p]));
          with_return += last_return_valid[a] && last_return_path[a] < PROBE_PATHS;
          with_return_same_path += returned;
          to_zero += count_after == 0;
          line = last_return_valid[a] ? $sformatf("return path %0d", last_return_path[a]) : "no return";
          $display("PICK edge %0d %s path %0d context %0d: credits %0d -> %0d after the edge, %s, flag %0d%s",
                   edge_number, adapter_name(a), p, taker, count_before, count_after, line, nonzero[a][p],
                   count_after == expected ? "" : " FAIL");
        end
      end
    end
  endfunction

  function automatic void sample();
    string unknown;
    port_transfers(cycle + 1);
    if (!started)
      return;
    unknown = probes_unknown();
    if (unknown != "")
      fail($sformatf("unknown registers:%s", unknown));
    else
      check_edge(cycle);
    hold_sample();
  endfunction

  // AHB MASTER
  // Drives 1 ns after each hclk edge and samples 1 ns before the next.
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    logic done;
    logic error;
    int waits;
    @(posedge hclk);
    #1ns;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #1ns;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : '0;
    waits = 0;
    forever begin
      #3ns;
      done = ahb_hreadyout;
      error = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);
      #1ns;
      if (done === 1'b1)
        break;
      if (++waits > 100) begin
        fail($sformatf("AHB access to 0x%03h timed out", address));
        break;
      end
    end
    if (error !== 1'b0)
      fail($sformatf("AHB access to 0x%03h ended with response %b", address, error));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1, address, data, unused);
  endtask

  task automatic wait_core(int number);
    repeat (number) @(posedge core_clk);
    #0.2ns;
  endtask

  task automatic wait_delivered(int adapter, int total);
    longint start;
    start = cycle;
    while (delivered[adapter] < total && cycle - start < TIMEOUT_CYCLES)
      wait_core(1);
    if (delivered[adapter] < total)
      fail($sformatf("%s delivered %0d of %0d packets", adapter_name(adapter), delivered[adapter], total));
  endtask

  // RUN
  initial begin : run
    logic [31:0] word;
    int adapters_picked;
    bit passed;

    // Power-up as in the specification's reset sequence, minimum lengths.
    wait_core(4);
    sync_strobe = 1;
    wait_core(1);
    strobe_edge = cycle;
    sync_strobe = 0;
    wait_core(2);
    fork
      begin
        core_rst_n = 0;
        wait_core(8);
        core_rst_n = 1;
      end
      begin
        @(posedge hclk);
        #1ns;
        hresetn = 0;
        repeat (3) @(posedge hclk);
        #1ns;
        hresetn = 1;
        repeat (3) @(posedge hclk);
      end
    join
    wait_core(40);
    for (int a = 0; a < ADAPTERS; a++) begin
      last_pick_edge[a] = -10;
      receiving_path[a] = -1;
    end
    for (int q = 0; q < QUEUES; q++)
      limit_changed[q] = -10;
    hold_sample();
    started = 1;
    wait_core(4);

    // CONFIGURATION
    // lane1 paths 0 to 3 sit in group 3, whose weight stays 0 until their queues are full. Paths 0 and 1
    // hold one credit, paths 2 and 3 three. pcie paths 0 to 3 hold two credits, one path a group.
    for (int p = 0; p < GROUP_PATHS; p++) begin
      write_register(route_address(LANE0, p), route_word(1, LANE1, p, HOPID_BASE + p, 0));
      write_register(route_address(USB3, p), route_word(1, PCIE, p, HOPID_BASE + p, 0));
      write_register(path_address(LANE1, p), path_word(p < 2 ? 1 : 3, 3, CELL_LIMIT_RESET));
      write_register(path_address(PCIE, p), path_word(2, p, CELL_LIMIT_RESET));
    end
    write_register(weights_address(LANE1), weights_word(1, 1, 1, 0));
    wait_core(20);

    // HELD PICKS, THEN BACK TO BACK
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < GROUP_PATHS; p++) begin
        queue_packet(LANE0, p);
        queue_packet(USB3, p);
      end
    for (int p = 0; p < GROUP_PATHS; p++)
      queue_packet(USB3, p);
    while (source_beats[LANE0].size() > 0)
      wait_core(1);
    wait_core(60);
    if (picks_by_path[LANE1].sum() != 0)
      fail("lane1 picked a path of group 3 while its weight was 0");
    $display("edge %0d: lane1 queues 0 to 3 filled, group 3 weight set to 2", cycle);
    write_register(weights_address(LANE1), weights_word(1, 1, 1, 2));
    wait_delivered(LANE1, 2 * GROUP_PATHS);
    wait_delivered(PCIE, 3 * GROUP_PATHS);

    // PICKS AMONG RETURNS
    // lane1 returns a credit at every lane edge, so picks meet returns of their own and other paths.
    // The returns reach the core in every second cycle. Group 3 is held at weight 0 while its queues
    // fill and then released by a WEIGHTS write, twice, the second write one hclk cycle (five core
    // cycles) later, so that the picks of one of the two releases fall in cycles with a return.
    wait_core(2 * RETURN_DELAY);
    credit_stream[LANE1] = 1;
    for (int release_number = 0; release_number < 2; release_number++) begin
      write_register(weights_address(LANE1), weights_word(1, 1, 1, 0));
      for (int round = 0; round < 2; round++)
        for (int p = 0; p < GROUP_PATHS; p++)
          queue_packet(LANE0, p);
      while (source_beats[LANE0].size() > 0)
        wait_core(1);
      wait_core(60);
      if (release_number == 1)
        @(posedge hclk);
      write_register(weights_address(LANE1), weights_word(1, 1, 1, 2));
      wait_delivered(LANE1, (4 + 2 * release_number) * GROUP_PATHS);
    end
    wait_core(20);
    credit_stream[LANE1] = 0;
    wait_core(2 * RETURN_DELAY + 20);

    // COUNTS READ BACK
    // Every credit has returned, so each count must be back at its limit, and the PATH register's
    // credits field must show the count held in the scheduler.
    for (int a = LANE1; a <= PCIE; a += PCIE - LANE1)
      for (int p = 0; p < GROUP_PATHS; p++) begin
        int q;
        int held;
        q = a * PROBE_PATHS + p;
        held = int'(limit[q]) - int'(owed[a][p]);
        ahb_access(0, path_address(a, p), '0, word);
        if (int'(word[15:10]) != held || held != int'(limit[q]))
          fail($sformatf("%s path %0d PATH credits %0d, scheduler %0d, limit %0d", adapter_name(a), p,
                         word[15:10], held, limit[q]));
      end

    // VERDICT
    adapters_picked = 0;
    for (int a = 0; a < ADAPTERS; a++) begin
      int paths_picked;
      paths_picked = 0;
      for (int p = 0; p < PROBE_PATHS; p++)
        paths_picked += picks_by_path[a][p] > 0;
      if (paths_picked > 0)
        $display("%s: %0d picks over %0d paths", adapter_name(a), picks_by_path[a].sum(), paths_picked);
      adapters_picked += paths_picked >= 2;
    end
    $display("picks %0d, back to back %0d, to zero credits %0d, skipped near a limit change %0d", picks,
             back_to_back, to_zero, skipped);
    $display("picks with a return on the same adapter %0d, on the same path %0d", with_return,
             with_return_same_path);
    if (picks == 0)
      fail("no pick seen");
    if (adapters_picked < 2)
      fail("fewer than two egress adapters picked two paths or more");
    if (back_to_back == 0)
      fail("no back-to-back picks");
    if (with_return == 0)
      fail("no pick in the cycle of a credit return");
    if (to_zero == 0)
      fail("no pick took a path to zero credits");
    if (failures == 0) begin
      $display("PICK-CREDIT PASS: %0d picks, each with its credit taken at the pick edge", picks);
    end else begin
      $display("PICK-CREDIT FAIL: %0d failed checks", failures);
      $error("pick and credit check failed");
    end
    $finish;
  end

endmodule
