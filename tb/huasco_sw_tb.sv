module huasco_sw_tb;

  import huasco_pkg::*;
  import bench_pkg::*;

  // CLOCKS, RESETS AND PHASE
  real period_ns;
  logic core_clk;
  logic hclk;
  logic scan_clk;
  logic core_rst_n;
  logic hresetn;
  logic sync_strobe;
  logic lane_phase;
  logic prot_phase;

  // AHB
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic garbage_hready;

  // TEST PORTS
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // ADAPTER PORTS
  logic [ADAPTERS-1:0][127:0] in_data;
  logic [ADAPTERS-1:0] in_valid;
  logic [ADAPTERS-1:0] in_sop;
  logic [ADAPTERS-1:0] in_eop;
  logic [ADAPTERS-1:0] in_ready;
  logic [ADAPTERS-1:0][127:0] out_data;
  logic [ADAPTERS-1:0] out_valid;
  logic [ADAPTERS-1:0] out_sop;
  logic [ADAPTERS-1:0] out_eop;
  logic [ADAPTERS-1:0] out_ready;
  logic [ADAPTERS-1:0] credit_valid;
  logic [ADAPTERS-1:0][4:0] credit_path;

  huasco_sw dut (
    .core_clk           (core_clk),
    .hclk               (hclk),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .hresetn            (hresetn),
    .sync_strobe        (sync_strobe),
    .lane_phase         (lane_phase),
    .prot_phase         (prot_phase),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .lane0_in_data      (in_data[0]),
    .lane0_in_valid     (in_valid[0]),
    .lane0_in_sop       (in_sop[0]),
    .lane0_in_eop       (in_eop[0]),
    .lane0_in_ready     (in_ready[0]),
    .lane0_out_data     (out_data[0]),
    .lane0_out_valid    (out_valid[0]),
    .lane0_out_sop      (out_sop[0]),
    .lane0_out_eop      (out_eop[0]),
    .lane0_out_ready    (out_ready[0]),
    .lane0_credit_valid (credit_valid[0]),
    .lane0_credit_path  (credit_path[0]),
    .lane1_in_data      (in_data[1]),
    .lane1_in_valid     (in_valid[1]),
    .lane1_in_sop       (in_sop[1]),
    .lane1_in_eop       (in_eop[1]),
    .lane1_in_ready     (in_ready[1]),
    .lane1_out_data     (out_data[1]),
    .lane1_out_valid    (out_valid[1]),
    .lane1_out_sop      (out_sop[1]),
    .lane1_out_eop      (out_eop[1]),
    .lane1_out_ready    (out_ready[1]),
    .lane1_credit_valid (credit_valid[1]),
    .lane1_credit_path  (credit_path[1]),
    .lane2_in_data      (in_data[2]),
    .lane2_in_valid     (in_valid[2]),
    .lane2_in_sop       (in_sop[2]),
    .lane2_in_eop       (in_eop[2]),
    .lane2_in_ready     (in_ready[2]),
    .lane2_out_data     (out_data[2]),
    .lane2_out_valid    (out_valid[2]),
    .lane2_out_sop      (out_sop[2]),
    .lane2_out_eop      (out_eop[2]),
    .lane2_out_ready    (out_ready[2]),
    .lane2_credit_valid (credit_valid[2]),
    .lane2_credit_path  (credit_path[2]),
    .pcie_in_data       (in_data[3]),
    .pcie_in_valid      (in_valid[3]),
    .pcie_in_sop        (in_sop[3]),
    .pcie_in_eop        (in_eop[3]),
    .pcie_in_ready      (in_ready[3]),
    .pcie_out_data      (out_data[3]),
    .pcie_out_valid     (out_valid[3]),
    .pcie_out_sop       (out_sop[3]),
    .pcie_out_eop       (out_eop[3]),
    .pcie_out_ready     (out_ready[3]),
    .pcie_credit_valid  (credit_valid[3]),
    .pcie_credit_path   (credit_path[3]),
    .usb3_in_data       (in_data[4]),
    .usb3_in_valid      (in_valid[4]),
    .usb3_in_sop        (in_sop[4]),
    .usb3_in_eop        (in_eop[4]),
    .usb3_in_ready      (in_ready[4]),
    .usb3_out_data      (out_data[4]),
    .usb3_out_valid     (out_valid[4]),
    .usb3_out_sop       (out_sop[4]),
    .usb3_out_eop       (out_eop[4]),
    .usb3_out_ready     (out_ready[4]),
    .usb3_credit_valid  (credit_valid[4]),
    .usb3_credit_path   (credit_path[4]),
    .dp_in_data         (in_data[5]),
    .dp_in_valid        (in_valid[5]),
    .dp_in_sop          (in_sop[5]),
    .dp_in_eop          (in_eop[5]),
    .dp_in_ready        (in_ready[5]),
    .dp_out_data        (out_data[5]),
    .dp_out_valid       (out_valid[5]),
    .dp_out_sop         (out_sop[5]),
    .dp_out_eop         (out_eop[5]),
    .dp_out_ready       (out_ready[5]),
    .dp_credit_valid    (credit_valid[5]),
    .dp_credit_path     (credit_path[5])
  );

  ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // A single slave, so the bus ready is the slave's own.
  assign ahb_hready = garbage ? garbage_hready : ahb_hreadyout;

  // BENCH STATE
  ref_model model;
  adapter_source source [ADAPTERS];
  adapter_sink sink [ADAPTERS];
  string test_name;
  longint cycle;
  longint watchdog_cycles;
  event drive_event;
  bit garbage;
  longint trace_cycles;
  bit trace_reset;

  // CHECK ENABLES
  bit port_checks;
  bit phase_checks;
  bit strobe_seen;
  longint strobe_edge;

  // PORT SAMPLES
  bit [ADAPTERS-1:0] port_edge;
  logic [ADAPTERS-1:0] ready_before;
  logic [ADAPTERS-1:0] valid_before;
  logic [ADAPTERS-1:0] sop_before;
  logic [ADAPTERS-1:0] eop_before;
  logic [ADAPTERS-1:0][127:0] data_before;
  logic [ADAPTERS-1:0] ready_after;
  logic [ADAPTERS-1:0] valid_after;
  logic [ADAPTERS-1:0] sop_after;
  logic [ADAPTERS-1:0] eop_after;
  logic [ADAPTERS-1:0][127:0] data_after;

  // CORE RESET MONITOR
  bit reset_watch;
  longint reset_assert_cycle;        // last core edge before core_rst_n fell
  longint reset_release_cycle;       // last core edge before it rose, -1 while low
  longint core_release_cycle;
  int reset_port_edges [ADAPTERS];   // port edges since the reset register asserted, -1 before
  longint port_release_edge [ADAPTERS];
  int port_release_count [ADAPTERS];
  bit [ADAPTERS-1:0] reset_done;
  bit reset_flushed;
  longint status_low_from;
  longint status_low_until;

  // CORE CLOCK AND ADAPTER TIMELINE
  // Each core cycle: edge, sample after it, drive, falling edge, sample
  // before the next edge and evaluate that edge's port transfers.
  /* verilator lint_off ZERODLY */
  initial begin : core_timeline
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_clk = 0;
    #(period_ns * 0.5 * 1ns);
    forever begin
      core_clk = 1;
      cycle++;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
        finish_bench();
      end
      #(period_ns * 0.1 * 1ns);
      sample_after();
      #(period_ns * 0.1 * 1ns);
      drive_ports();
      -> drive_event;
      #(period_ns * 0.3 * 1ns);
      core_clk = 0;
      #(period_ns * 0.4 * 1ns);
      sample_before();
      #(period_ns * 0.1 * 1ns);
    end
  end
  /* verilator lint_on ZERODLY */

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

  // SAMPLING
  function automatic bit outputs_differ(int a, bit against_after);
    if (against_after)
      return in_ready[a] !== ready_after[a] || out_valid[a] !== valid_after[a] ||
             out_sop[a] !== sop_after[a] || out_eop[a] !== eop_after[a] || out_data[a] !== data_after[a];
    return in_ready[a] !== ready_before[a] || out_valid[a] !== valid_before[a] ||
           out_sop[a] !== sop_before[a] || out_eop[a] !== eop_before[a] || out_data[a] !== data_before[a];
  endfunction

  function automatic void sample_after();
    for (int a = 0; a < ADAPTERS; a++) begin
      if (port_checks && !port_edge[a] && outputs_differ(a, 0))
        fail_repeated(KIND_EDGE + a, $sformatf("%s port outputs changed at core edge %0d, which is no %s edge (in_ready %b->%b out_valid %b->%b)",
                       adapter_name(a), cycle, (a < LANE_ADAPTERS) ? "lane_clk" : "prot_clk",
                       ready_before[a], in_ready[a], valid_before[a], out_valid[a]));
      ready_after[a] = in_ready[a];
      valid_after[a] = out_valid[a];
      sop_after[a] = out_sop[a];
      eop_after[a] = out_eop[a];
      data_after[a] = out_data[a];
    end
  endfunction

  function automatic void sample_before();
    longint upcoming;
    logic strobe;
    upcoming = cycle + 1;
    strobe = sync_strobe;

    // dividers of the adapters
    for (int a = 0; a < ADAPTERS; a++) begin
      bit edge_source;
      bit edge_sink;
      edge_source = source[a].advance(strobe);
      edge_sink = sink[a].advance(strobe);
      if (edge_source != edge_sink)
        fail($sformatf("bench: dividers of %s disagree", adapter_name(a)));
      port_edge[a] = edge_source;
    end
    if (strobe === 1'b1) begin
      strobe_seen = 1;
      strobe_edge = upcoming;
    end

    if (trace_cycles > 0 && upcoming < trace_cycles)
      $display("%t edge %0d strobe %b count %b lane_edge %b prot_edge %b lane_phase %b prot_phase %b rst %b",
               $realtime, upcoming, strobe, source[0].count, port_edge[0], port_edge[3], lane_phase, prot_phase,
               core_rst_n);

    // phase outputs
    if (phase_checks && strobe_seen && upcoming >= strobe_edge + 3) begin
      if (lane_phase !== port_edge[0])
        fail_repeated(KIND_LANE_PHASE, $sformatf("lane_phase is %b in the core cycle ending at edge %0d, the lane adapters' divider says %0d",
                       lane_phase, upcoming, port_edge[0]));
      if (prot_phase !== port_edge[3])
        fail_repeated(KIND_PROT_PHASE, $sformatf("prot_phase is %b in the core cycle ending at edge %0d, the protocol adapters' divider says %0d",
                       prot_phase, upcoming, port_edge[3]));
    end

    for (int a = 0; a < ADAPTERS; a++) begin
      if (port_checks && outputs_differ(a, 1))
        fail_repeated(KIND_MID_CYCLE + a, $sformatf("%s port outputs changed between core edges %0d and %0d", adapter_name(a), cycle, upcoming));
      ready_before[a] = in_ready[a];
      valid_before[a] = out_valid[a];
      sop_before[a] = out_sop[a];
      eop_before[a] = out_eop[a];
      data_before[a] = out_data[a];
    end

    watch_core_reset(upcoming);

    if (!garbage)
      for (int a = 0; a < ADAPTERS; a++)
        if (port_edge[a]) begin
          source[a].clock_edge(in_ready[a], upcoming);
          sink[a].clock_edge(out_valid[a], out_sop[a], out_eop[a], out_data[a], upcoming);
        end
  endfunction

  // CORE RESET MONITOR
  // Edge S = assert + 2 is where the synchronizer shows the reset. The port
  // reset register takes it at P0, the first port edge at or after S+2, and
  // the outputs are low after the next port edge, so a beat may still move at
  // that edge. On release the synchronizer shows it at R, and the port reset
  // register lets go at Q, its first edge after R+12. The outputs are
  // therefore low up to the edge after Q, and in_ready is high after it.
  // An adapter that has not started yet starts at P0 + 2, the first edge at
  // which its port outputs are known.
  function automatic void watch_core_reset(longint upcoming);
    longint sync_edge;
    longint release_edge;
    if (reset_watch && trace_reset && upcoming < reset_assert_cycle + 40)
      $display("%t edge %0d, reset asserted after %0d and released after %0d: lane %b prot %b in_ready %b out_valid %b",
               $realtime, upcoming, reset_assert_cycle, reset_release_cycle, port_edge[0], port_edge[3], in_ready,
               out_valid);
    if (reset_watch) begin
      sync_edge = reset_assert_cycle + 2;
      release_edge = (reset_release_cycle >= 0) ? reset_release_cycle + 2 + 12 : -1;
      for (int a = 0; a < ADAPTERS; a++) begin
        if (!port_edge[a] || reset_done[a])
          continue;
        if (reset_port_edges[a] >= 0)
          reset_port_edges[a]++;
        else if (upcoming >= sync_edge + 2)
          reset_port_edges[a] = 0;
        if (reset_port_edges[a] >= 2 && !source[a].started) begin
          source[a].start();
          sink[a].start();
        end
        if (release_edge >= 0 && port_release_edge[a] < 0 && reset_port_edges[a] >= 0 && upcoming > release_edge) begin
          port_release_edge[a] = upcoming;
          port_release_count[a] = reset_port_edges[a];
        end
        if (port_release_edge[a] >= 0 && reset_port_edges[a] >= port_release_count[a] + 2) begin
          if (in_ready[a] !== 1'b1)
            fail($sformatf("%s in_ready %b at port edge %0d, the second after its reset register let go at edge %0d (core_rst_n seen high at edge %0d)",
                           adapter_name(a), in_ready[a], upcoming, port_release_edge[a], reset_release_cycle + 2));
          reset_done[a] = 1;
        end else if (reset_port_edges[a] >= 2 && (in_ready[a] !== 1'b0 || out_valid[a] !== 1'b0)) begin
          fail_repeated(KIND_RESET_QUIET + a, $sformatf("%s in_ready %b out_valid %b at port edge %0d, %0d port edges after its reset register took core_rst_n (synchronizer at edge %0d)",
                         adapter_name(a), in_ready[a], out_valid[a], upcoming, reset_port_edges[a], sync_edge));
        end
      end

      // The core logic is in reset from S+12 and every port is quiet.
      if (!reset_flushed && upcoming >= sync_edge + 12) begin
        bit all_quiet;
        all_quiet = 1;
        for (int a = 0; a < ADAPTERS; a++)
          if (reset_port_edges[a] < 2)
            all_quiet = 0;
        if (all_quiet) begin
          flush_switch();
          reset_flushed = 1;
        end
      end
      if (reset_flushed && reset_done == '1) begin
        reset_watch = 0;
        for (int a = 0; a < ADAPTERS; a++)
          sink[a].set_hold_check(1);
      end
    end
  endfunction

  // Everything in the switch is lost, and the adapters start afresh.
  function automatic void flush_switch();
    model.core_reset();
    for (int a = 0; a < ADAPTERS; a++) begin
      source[a].abort();
      sink[a].flush();
    end
  endfunction

  // DRIVING
  function automatic void drive_ports();
    if (garbage) begin
      for (int a = 0; a < ADAPTERS; a++) begin
        in_data[a] = random_beat();
        in_valid[a] = 1'($urandom);
        in_sop[a] = 1'($urandom);
        in_eop[a] = 1'($urandom);
        out_ready[a] = 1'($urandom);
        credit_valid[a] = 1'($urandom);
        credit_path[a] = 5'($urandom);
      end
      garbage_hready = 1'($urandom);
      sync_strobe = ($urandom_range(99) < 3);
      scan_mode = ($urandom_range(99) < 5);
      scan_en = 1'($urandom);
      scan_in = 16'($urandom);
      if ($urandom_range(99) < 2)
        core_rst_n = !core_rst_n;
      if ($urandom_range(99) < 2)
        hresetn = !hresetn;
      return;
    end
    for (int a = 0; a < ADAPTERS; a++) begin
      in_data[a] = source[a].beat.data;
      in_valid[a] = source[a].valid;
      in_sop[a] = source[a].beat.sop;
      in_eop[a] = source[a].beat.eop;
      out_ready[a] = sink[a].ready;
      credit_valid[a] = sink[a].credit_valid;
      credit_path[a] = sink[a].credit_path;
    end
  endfunction

  // TIMING HELPERS
  task automatic wait_cycles(int number);
    repeat (number) @(drive_event);
  endtask

  task automatic pulse_strobe(int length);
    sync_strobe = 1;
    wait_cycles(length);
    sync_strobe = 0;
  endtask

  task automatic assert_core_reset();
    core_rst_n = 0;
    reset_watch = 1;
    reset_assert_cycle = cycle;
    reset_release_cycle = -1;
    reset_flushed = 0;
    reset_done = '0;
    status_low_from = cycle + 2 + 1;
    status_low_until = -1;
    for (int a = 0; a < ADAPTERS; a++) begin
      reset_port_edges[a] = -1;
      port_release_edge[a] = -1;
      sink[a].set_hold_check(0);
    end
  endtask

  task automatic release_core_reset();
    core_rst_n = 1;
    reset_release_cycle = cycle;
    core_release_cycle = cycle;
    status_low_until = cycle + 2 + 12;
  endtask

  task automatic core_reset_pulse(int length);
    @(drive_event);
    assert_core_reset();
    wait_cycles(length);
    release_core_reset();
  endtask

  task automatic wait_reset_done();
    int waited;
    waited = 0;
    while (reset_watch && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (reset_watch)
      fail("core reset sequence never completed in the bench monitor");
  endtask

  // REGISTER ACCESS
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] value, logic [2:0] size,
                              output logic [31:0] data, output int status);
    ahb_request request;
    request = new(write, address, value, size);
    ahb.submit(request);
    while (!request.done)
      @(ahb.request_done);
    data = request.read_data;
    status = request.status;
    if (!write && address == REG_STATUS && status == AHB_OKAY)
      check_status(data, ahb.last_data_time);
  endtask

  // STATUS bit 0 is 0 on the core side from S+1 to R+12. The slave serves it
  // on hclk through a synchronizer, so reads within three hclk cycles of
  // either end are not checked.
  function automatic void check_status(logic [31:0] value, realtime sampled);
    longint sampled_edge;
    longint margin;
    sampled_edge = longint'($floor(sampled / (period_ns * 1ns) + 0.5));
    margin = longint'($ceil(15.0 / period_ns)) + 1;
    if (sampled_edge >= status_low_from + margin && (status_low_until < 0 || sampled_edge <= status_low_until)) begin
      if (value[0] !== 1'b0)
        fail($sformatf("STATUS bit 0 reads 1 at core edge %0d, core_rst_n seen low from edge %0d%s", sampled_edge,
                       status_low_from - 1,
                       (status_low_until < 0) ? "" : $sformatf(" and high at edge %0d", status_low_until - 12)));
    end else if (status_low_until >= 0 && sampled_edge >= status_low_until + margin) begin
      if (value[0] !== 1'b1)
        fail($sformatf("STATUS bit 0 reads 0 at core edge %0d, the core logic left reset at edge %0d", sampled_edge,
                       status_low_until));
    end
  endfunction

  task automatic write_ok(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    int status;
    ahb_transfer(1, address, value, 3'd2, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB write of 0x%08h to 0x%03h: %s", value, address, status_name(status)));
  endtask

  task automatic read_ok(logic [11:0] address, output logic [31:0] value);
    int status;
    ahb_transfer(0, address, 32'h0, 3'd2, value, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB read of 0x%03h: %s", address, status_name(status)));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    read_check(address, expected, mask, what, value);
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what,
                            output logic [31:0] value);
    int status;
    ahb_transfer(0, address, 32'h0, 3'd2, value, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB read of %s at 0x%03h: %s", what, address, status_name(status)));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("AHB read of %s at 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, value,
                     expected, mask));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] value;
    int status;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, value, status);
    if (status != AHB_ERROR)
      fail($sformatf("AHB %s of %s at 0x%03h: %s, expected ERROR", write ? "write" : "read", what, address,
                     status_name(status)));
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    int status;
    for (int tries = 0; tries < 200; tries++) begin
      ahb_transfer(0, REG_STATUS, 32'h0, 3'd2, value, status);
      if (status == AHB_OKAY && value[0])
        return;
      if (status != AHB_OKAY)
        fail($sformatf("AHB read of STATUS: %s", status_name(status)));
    end
    fail("STATUS bit 0 never rose after core_rst_n");
  endtask

  // CONFIGURATION
  function automatic int out_hopid(int source_index, int hopid);
    return 'h400 + source_index * 32 + hopid;
  endfunction

  task automatic set_route(int source_index, int hopid, int egress, int path, bit valid, int kept);
    logic [31:0] word;
    word = route_word(valid, egress, path, out_hopid(source_index, hopid), kept);
    write_ok(route_address(source_index, hopid), word);
    model.write_route(source_index * 32 + hopid, word);
  endtask

  task automatic set_path(int egress, int path, int credit_limit, int group, int cell_limit);
    logic [31:0] word;
    // The model takes the write first, since a pick that the new credits
    // allow can reach the egress port before the AHB response returns.
    word = path_word(credit_limit, group, cell_limit);
    model.write_path(egress, path, word);
    write_ok(path_address(egress, path), word);
  endtask

  task automatic set_weights(int egress, logic [31:0] word);
    write_ok(weights_address(egress), word);
    model.weights[egress] = word;
    model.pool_moved();
  endtask

  // Source s reaches egress e by HopID e + 1, on path s of that egress.
  task automatic configure_mesh(int credit_limit, int cell_limit);
    for (int s = 0; s < ADAPTERS; s++)
      for (int e = 0; e < ADAPTERS; e++)
        set_route(s, e + 1, e, s, 1, 0);
    for (int e = 0; e < ADAPTERS; e++)
      for (int p = 0; p < ADAPTERS; p++)
        set_path(e, p, credit_limit, p % GROUPS, cell_limit);
  endtask

  // Source s reaches egress e by HopID e + 1, on a path drawn for the pair
  // from all PATHS paths, so that ingress units can share a queue. The draw
  // uses its own generator and leaves the $urandom stream of the traffic alone.
  task automatic configure_shared_paths(int credit_limit, int cell_limit);
    int state;
    int path;
    if (!$value$plusargs("seed=%d", state))
      state = 1;
    for (int s = 0; s < ADAPTERS; s++)
      for (int e = 0; e < ADAPTERS; e++) begin
        path = $dist_uniform(state, 0, PATHS - 1);
        set_route(s, e + 1, e, path, 1, 0);
      end
    for (int e = 0; e < ADAPTERS; e++)
      for (int p = 0; p < PATHS; p++)
        set_path(e, p, credit_limit, p % GROUPS, cell_limit);
  endtask

  // Lane egress adapters get 2/9 of the traffic, protocol ones 1/9.
  function automatic void mesh_traffic(int source_index, int length_min, int length_max, int gap_percent);
    int hop_list [$];
    int weight_list [$];
    for (int e = 0; e < ADAPTERS; e++) begin
      hop_list.push_back(e + 1);
      weight_list.push_back((e < LANE_ADAPTERS) ? 2 : 1);
    end
    source[source_index].set_hops(hop_list, weight_list);
    source[source_index].length_min = length_min;
    source[source_index].length_max = length_max;
    source[source_index].gap_percent = gap_percent;
    source[source_index].running = 1;
  endfunction

  function automatic void sink_settings(int ready_percent, int delay_min, int delay_max);
    for (int a = 0; a < ADAPTERS; a++) begin
      sink[a].ready_percent = ready_percent;
      sink[a].credit_delay_min = delay_min;
      sink[a].credit_delay_max = delay_max;
    end
  endfunction

  function automatic void stop_sources();
    for (int a = 0; a < ADAPTERS; a++)
      source[a].stop();
  endfunction

  function automatic bit sources_idle();
    for (int a = 0; a < ADAPTERS; a++)
      if (!source[a].idle())
        return 0;
    return 1;
  endfunction

  function automatic bit egress_idle();
    for (int a = 0; a < ADAPTERS; a++)
      if (sink[a].in_packet || !sink[a].returns_done())
        return 0;
    return model.outstanding() == 0;
  endfunction

  task automatic wait_sources_idle(int limit);
    int waited;
    waited = 0;
    while (!sources_idle() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!sources_idle())
      fail($sformatf("ingress still busy after %0d core cycles", limit));
  endtask

  // Every admitted packet must come out, and every credit go back.
  task automatic drain(int limit);
    int waited;
    stop_sources();
    wait_sources_idle(limit);
    waited = 0;
    while (!egress_idle() && waited < limit) begin
      wait_cycles(4);
      waited += 4;
    end
    if (!egress_idle()) begin
      fail($sformatf("%0d admitted packets not delivered %0d core cycles after the sources stopped",
                     model.outstanding(), limit));
      model.report_outstanding();
    end
    wait_cycles(20);
  endtask

  // STATISTICS
  task automatic take_snapshot();
    model.snapshot_issued();
    write_ok(REG_SNAPSHOT, 32'h0);
    model.snapshot_done();
  endtask

  task automatic check_pool_peak(string what);
    logic [31:0] value;
    int status;
    ahb_transfer(0, REG_POOL_PEAK, 32'h0, 3'd2, value, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB read of POOL_PEAK %s: %s", what, status_name(status)));
    else
      model.check_pool_peak(value, what);
  endtask

  task automatic snapshot(output logic [31:0] written, output logic [31:0] read_cells,
                          output logic [31:0] core_cycles, output longint bench_cycle);
    take_snapshot();
    bench_cycle = cycle;
    read_ok(REG_CELLS_WRITTEN, written);
    read_ok(REG_CELLS_READ, read_cells);
    model.snapshot_counts(written, read_cells);
    read_ok(REG_CORE_CYCLES, core_cycles);
    check_pool_peak("at a snapshot");
  endtask

  task automatic check_statistics();
    longint start;
    longint done;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] read_cells;
    // With every packet out and every source idle, no cell can move.
    if (sources_idle() && egress_idle())
      model.pool_settle(0);
    start = cycle;
    take_snapshot();
    done = cycle;
    read_check(REG_CELLS_WRITTEN, 32'(model.cells_admitted), '1, "CELLS_WRITTEN", written);
    read_check(REG_CELLS_READ, 32'(model.cells_delivered), '1, "CELLS_READ", read_cells);
    model.snapshot_counts(written, read_cells);
    read_expect(REG_DROP_HEC, 32'(model.drops[DROP_HEC]), '1, "DROP_HEC");
    read_expect(REG_DROP_HOPID_RANGE, 32'(model.drops[DROP_HOPID_RANGE]), '1, "DROP_HOPID_RANGE");
    read_expect(REG_DROP_ENTRY_INVALID, 32'(model.drops[DROP_ENTRY_INVALID]), '1, "DROP_ENTRY_INVALID");
    read_expect(REG_DROP_ROUTE, 32'(model.drops[DROP_ROUTE]), '1, "DROP_ROUTE");
    read_expect(REG_PADDED, 32'(model.padded_count), '1, "PADDED");
    read_expect(REG_TRUNCATED, 32'(model.truncated_count), '1, "TRUNCATED");
    check_pool_peak("with the statistics");
    read_ok(REG_CORE_CYCLES, value);
    if (longint'(value) < start - core_release_cycle - 40 || longint'(value) > done - core_release_cycle)
      fail($sformatf("CORE_CYCLES %0d outside %0d to %0d core cycles since the core_rst_n release",
                     value, start - core_release_cycle - 40, done - core_release_cycle));
    $display("%t statistics: %0d cells, %0d packets delivered, drops hec %0d range %0d entry %0d route %0d, padded %0d, truncated %0d",
             $realtime, model.cells_admitted, model.packets_delivered, model.drops[DROP_HEC],
             model.drops[DROP_HOPID_RANGE], model.drops[DROP_ENTRY_INVALID], model.drops[DROP_ROUTE],
             model.padded_count, model.truncated_count);
  endtask

  // Valid only when every egress adapter is idle and every credit is back.
  task automatic check_configuration();
    for (int e = 0; e < ADAPTERS; e++) begin
      read_expect(weights_address(e), model.weights[e], '1, $sformatf("WEIGHTS of %s", adapter_name(e)));
      for (int p = 0; p < PATHS; p++)
        if (model.credit_limit[e][p] != 0 || model.group[e][p] != 0 || model.cell_limit[e][p] != CELL_LIMIT_RESET ||
            p == 0)
          read_expect(path_address(e, p), model.path_readback(e, p), 32'h03FF_FF3F,
                      $sformatf("PATH %0d of %s", p, adapter_name(e)));
    end
    for (int i = 0; i < 192; i++)
      if (model.entry_valid[i])
        read_expect(route_address(i / 32, i % 32), model.route_readback(i), '1, $sformatf("ROUTE entry %0d", i));
  endtask

  longint measured_write;             // hundredths of Gb/s, of the last window
  longint measured_read;

  // A labelled window prints its figures on a line of its own and leaves the FIGURE lines to the test.
  task automatic measure_throughput(int warm_up, int window, string write_name, string read_name,
                                    bit write_every_cycle = 1, string label = "");
    logic [31:0] written [2];
    logic [31:0] read_cells [2];
    logic [31:0] core_cycles [2];
    longint bench_cycle [2];
    longint write_hundredths;
    longint read_hundredths;
    longint cycles_between;
    longint beats_in [ADAPTERS];
    longint beats_out [ADAPTERS];
    string prefix;

    prefix = (label == "") ? "" : {label, ": "};
    wait_cycles(warm_up);
    snapshot(written[0], read_cells[0], core_cycles[0], bench_cycle[0]);
    for (int a = 0; a < ADAPTERS; a++) begin
      beats_in[a] = source[a].beats_accepted;
      beats_out[a] = sink[a].beats_received;
    end
    wait_cycles(window);
    snapshot(written[1], read_cells[1], core_cycles[1], bench_cycle[1]);
    for (int a = 0; a < ADAPTERS; a++)
      $display("%t %s: %0d beats in, %0d beats out over %0d core cycles", $realtime, adapter_name(a),
               source[a].beats_accepted - beats_in[a], sink[a].beats_received - beats_out[a],
               bench_cycle[1] - bench_cycle[0]);
    cycles_between = longint'(32'(core_cycles[1] - core_cycles[0]));
    if (cycles_between < bench_cycle[1] - bench_cycle[0] - 60 || cycles_between > bench_cycle[1] - bench_cycle[0] + 60)
      fail($sformatf("%sCORE_CYCLES advanced %0d between snapshots that were %0d core cycles apart", prefix,
                     cycles_between, bench_cycle[1] - bench_cycle[0]));
    if (cycles_between <= 0) begin
      fail({prefix, "no core cycles between snapshots"});
      measured_write = 0;
      measured_read = 0;
      return;
    end
    write_hundredths = 25600 * longint'(32'(written[1] - written[0])) / cycles_between;
    read_hundredths = 25600 * longint'(32'(read_cells[1] - read_cells[0])) / cycles_between;
    measured_write = write_hundredths;
    measured_read = read_hundredths;
    $display("%t %swindow of %0d core cycles: %0d cells written, %0d cells read", $realtime, prefix, cycles_between,
             written[1] - written[0], read_cells[1] - read_cells[0]);
    if (label == "") begin
      $display("FIGURE %s %0d.%02d", write_name, write_hundredths / 100, write_hundredths % 100);
      $display("FIGURE %s %0d.%02d", read_name, read_hundredths / 100, read_hundredths % 100);
    end else begin
      $display("%t %s%s %0d.%02d %s %0d.%02d", $realtime, prefix, write_name, write_hundredths / 100,
               write_hundredths % 100, read_name, read_hundredths / 100, read_hundredths % 100);
    end

    // Where no two ingress units share a queue, the pool must write in every cycle.
    if (write_every_cycle && longint'(32'(written[1] - written[0])) < cycles_between)
      fail($sformatf("%s%s: the pool wrote %0d cells in a window of %0d core cycles, and %0d of them had no write",
                     prefix, write_name, written[1] - written[0], cycles_between,
                     cycles_between - longint'(32'(written[1] - written[0]))));
  endtask

  // POWER-UP
  task automatic power_up();
    core_rst_n = 0;
    hresetn = 0;
    sync_strobe = 0;
    wait_cycles(4);
    pulse_strobe(1);

    // The reset monitor counts port edges from the first aligned edge.
    assert_core_reset();
    wait_cycles(11);
    hresetn = 1;
    wait_cycles(4);
    release_core_reset();
    port_checks = 1;
    phase_checks = 1;
    ahb.checking = 1;
    wait_reset_done();
    wait_core_ready();
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    bit shared_paths;
    shared_paths = $test$plusargs("shared_paths");
    watchdog_cycles = 60000;
    power_up();
    // Deep queues, so that a lane egress running near its port rate does
    // not hold an ingress port through its queue's cell limit.
    if (shared_paths)
      configure_shared_paths(63, 400);
    else
      configure_mesh(63, 400);
    sink_settings(100, 1, 2);
    for (int s = 0; s < ADAPTERS; s++)
      mesh_traffic(s, 252, 252, 0);

    // Units that share a queue wait for one another by design, so a cycle
    // without a pool write is allowed there.
    measure_throughput(3000, 8000, "write_gbps", "read_gbps", !shared_paths);
    drain(6000);
    check_statistics();
    check_configuration();
  endtask

  // TEST: SHORT PACKETS
  task automatic test_short();
    watchdog_cycles = 40000;
    power_up();
    configure_mesh(63, 400);
    sink_settings(100, 1, 2);
    for (int s = 0; s < ADAPTERS; s++)
      mesh_traffic(s, 0, 60, 0);
    measure_throughput(2000, 6000, "short_write_gbps", "short_read_gbps");
    drain(6000);
    check_statistics();
    check_configuration();
  endtask

  // TEST: MIXED LENGTHS
  // HopIDs 0 to 11 lead four each to the lane egress adapters and 12 to 17
  // two each to the protocol ones, always on the path of the ingress adapter.
  function automatic int mixed_egress(int hopid);
    return (hopid < 12) ? hopid / 4 : LANE_ADAPTERS + (hopid - 12) / 2;
  endfunction

  task automatic test_mixed();
    int seed;
    int windows;
    int group_state;
    int hop_list [$];
    int weight_list [$];
    longint lowest_write;
    longint lowest_read;
    string label;

    if (!$value$plusargs("mixed_seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("mixed_windows=%d", windows) || windows < 1)
      windows = 1;
    group_state = seed;
    lowest_write = -1;
    lowest_read = -1;

    // Start at the hclk phase of a run of its own and reseed as the traffic
    // starts, so that a seed gives the same traffic after another test as alone.
    while (cycle % 20 != 0)
      wait_cycles(1);
    watchdog_cycles = cycle + 20000;
    power_up();
    for (int s = 0; s < ADAPTERS; s++)
      for (int h = 0; h < 18; h++)
        set_route(s, h, mixed_egress(h), s, 1, 0);
    sink_settings(100, 1, 2);
    for (int h = 0; h < 18; h++) begin
      hop_list.push_back(h);
      weight_list.push_back(1);
    end

    // WINDOWS
    // Each window draws new groups on a drained switch. The draw has a
    // generator of its own, so the traffic stream is the same for any draw.
    for (int w = 1; w <= windows; w++) begin
      watchdog_cycles = cycle + 30000;
      label = $sformatf("mixed window %0d of %0d", w, windows);
      $display("%t %s starts", $realtime, label);
      for (int e = 0; e < ADAPTERS; e++)
        for (int p = 0; p < ADAPTERS; p++)
          set_path(e, p, 63, $dist_uniform(group_state, 0, GROUPS - 1), 1023);
      if (w == 1)
        void'($urandom(seed));
      for (int s = 0; s < ADAPTERS; s++) begin
        source[s].set_hops(hop_list, weight_list);
        source[s].lengths = '{28, 60, 92, 124, 156, 188, 220, 252};
        source[s].gap_percent = 0;
        source[s].running = 1;
      end
      measure_throughput(2500, 8000, "mixed_write_gbps", "mixed_read_gbps", 1, label);
      if (lowest_write < 0 || measured_write < lowest_write)
        lowest_write = measured_write;
      if (lowest_read < 0 || measured_read < lowest_read)
        lowest_read = measured_read;
      drain(8000);
      check_statistics();
    end

    for (int s = 0; s < ADAPTERS; s++)
      source[s].lengths.delete();
    $display("FIGURE mixed_write_gbps %0d.%02d", lowest_write / 100, lowest_write % 100);
    $display("FIGURE mixed_read_gbps %0d.%02d", lowest_read / 100, lowest_read % 100);
    check_configuration();
  endtask

  task automatic wait_received(int egress, int path, int number, int limit, string what);
    int waited;
    waited = 0;
    while (sink[egress].received_on[path] < number && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (sink[egress].received_on[path] < number)
      fail($sformatf("%s: %s path %0d delivered %0d packets, expected %0d within %0d core cycles", what,
                     adapter_name(egress), path, sink[egress].received_on[path], number, limit));
  endtask

  task automatic expect_received(int egress, int path, int number, string what);
    if (sink[egress].received_on[path] != number)
      fail($sformatf("%s: %s path %0d delivered %0d packets, expected exactly %0d", what, adapter_name(egress),
                     path, sink[egress].received_on[path], number));
  endtask

  task automatic read_credits(int egress, int path, int expected, string what);
    read_expect(path_address(egress, path), {16'h0, 6'(expected), 10'h0}, 32'h0000_FC00,
                $sformatf("credits of %s path %0d (%s)", adapter_name(egress), path, what));
  endtask

  // TEST: LATENCY AND CREDIT LOOP
  task automatic test_latency();
    longint latency [2];
    int lengths [2];
    int base;
    lengths[0] = 28;
    lengths[1] = 255;
    watchdog_cycles = 40000;
    power_up();
    set_route(0, 1, 1, 0, 1, 0);
    set_path(1, 0, 63, 0, 64);
    sink_settings(100, 1, 1);

    // first beat, idle lane to idle lane
    for (int i = 0; i < 2; i++) begin
      packet done;
      source[0].plan_packet(1, lengths[i], KIND_NORMAL, 0);
      wait_received(1, 0, i + 1, 500, "latency packet");
      done = sink[1].last_packet;
      if (done != null) begin
        latency[i] = done.first_valid_cycle - done.accept_cycle;
        $display("%t first beat of a %0d-cell packet: %0d core cycles (beat 0 taken at edge %0d, out_valid at edge %0d)",
                 $realtime, done.cells, latency[i], done.accept_cycle, done.first_valid_cycle);
        if (latency[i] > 20 || latency[i] <= 0)
          fail($sformatf("first-beat latency of the %0d-cell packet is %0d core cycles, limit 20", done.cells,
                         latency[i]));
      end
      wait_cycles(50);
    end
    $display("FIGURE first_beat_cycles %0d", (latency[0] > latency[1]) ? latency[0] : latency[1]);

    // one packet per returned credit
    set_route(0, 2, 1, 1, 1, 0);
    set_path(1, 1, 1, 0, 64);
    sink[1].credit_hold = 1;
    for (int i = 0; i < 5; i++)
      source[0].plan_packet(2, $urandom_range(100), KIND_NORMAL, 0);
    wait_cycles(300);
    expect_received(1, 1, 1, "credit limit 1");
    read_credits(1, 1, 0, "limit 1, none returned");
    for (int i = 1; i < 5; i++) begin
      sink[1].release_held(1, 1);
      wait_received(1, 1, i + 1, 300, "credit limit 1 after a return");
      wait_cycles(200);
      expect_received(1, 1, i + 1, "credit limit 1 after a return");
    end
    sink[1].release_held(-1, 100);
    sink[1].credit_hold = 0;
    wait_cycles(50);
    read_credits(1, 1, 1, "limit 1, all returned");

    // lane2 path 0, returns held and released one at a time
    set_route(0, 4, 2, 0, 1, 0);
    set_path(2, 0, 2, 0, 64);
    sink[2].credit_hold = 1;
    for (int i = 0; i < 5; i++)
      source[0].plan_packet(4, $urandom_range(100), KIND_NORMAL, 0);
    wait_cycles(300);
    expect_received(2, 0, 2, "lane2 path 0, limit 2");
    read_credits(2, 0, 0, "lane2 path 0, limit 2, none returned");
    for (int i = 3; i <= 5; i++) begin
      sink[2].release_held(0, 1);
      wait_received(2, 0, i, 300, "lane2 path 0 after a return");
      wait_cycles(200);
      expect_received(2, 0, i, "lane2 path 0 after a return");
      read_credits(2, 0, 0, "lane2 path 0, each return used at once");
    end
    sink[2].release_held(0, 1);
    wait_cycles(50);
    read_credits(2, 0, 1, "lane2 path 0, one of two returned with nothing queued");
    sink[2].release_held(-1, 100);
    sink[2].credit_hold = 0;
    wait_cycles(50);
    read_credits(2, 0, 2, "lane2 path 0, all returned");

    // two credits and one or two packets: a head is never sent twice
    set_route(0, 3, 2, 2, 1, 0);
    set_route(1, 3, 2, 2, 1, 0);
    base = 0;
    set_path(2, 2, 2, 0, 64);
    for (int offset = 0; offset < 24; offset += (offset < 6) ? 1 : 5) begin
      for (int number = 1; number <= 2; number++) begin
        sink[2].credit_hold = 1;
        source[0].plan_packet(3, $urandom_range(80), KIND_NORMAL, 0);
        if (number == 2) begin
          wait_cycles(offset);
          source[(offset % 2 == 0) ? 0 : 1].plan_packet(3, $urandom_range(80), KIND_NORMAL, 0);
        end
        wait_received(2, 2, base + number, 300, "two credits");
        wait_cycles(150);
        expect_received(2, 2, base + number, "two credits");
        read_credits(2, 2, 2 - number, "two credits");
        base += number;
        sink[2].credit_hold = 0;
        sink[2].release_held(2, 2);
        wait_cycles(40);
        read_credits(2, 2, 2, "two credits returned");
      end
    end

    // rewriting a limit keeps the credits outstanding
    sink[2].credit_hold = 1;
    source[0].plan_packet(3, 20, KIND_NORMAL, 0);
    wait_received(2, 2, base + 1, 300, "limit 2 rewritten");
    wait_cycles(50);
    set_path(2, 2, 2, 0, 64);
    read_credits(2, 2, 1, "limit 2 rewritten with 2, one outstanding");
    set_path(2, 2, 5, 0, 64);
    read_credits(2, 2, 4, "limit raised from 2 to 5, one outstanding");
    set_path(2, 2, 1, 0, 64);
    read_credits(2, 2, 0, "limit lowered from 5 to 1, one outstanding");
    sink[2].credit_hold = 0;
    sink[2].release_held(2, 1);
    wait_cycles(40);
    read_credits(2, 2, 1, "limit 1 after the return");
    set_path(2, 2, 2, 0, 64);
    read_credits(2, 2, 2, "limit 1 raised to 2");

    // PATH write while a picked packet waits at a held port
    // The credit loop model's trace: the rewrite must keep the credit that the
    // waiting packet took, so two credits let exactly two packets through.
    sink[2].credit_hold = 1;
    sink[2].ready_percent = 0;
    source[0].plan_packet(3, 20, KIND_NORMAL, 0);
    wait_cycles(100);
    set_path(2, 2, 2, 0, 64);
    read_credits(2, 2, 1, "limit 2 rewritten while a picked packet waits at the port");
    source[0].plan_packet(3, 20, KIND_NORMAL, 0);
    source[0].plan_packet(3, 20, KIND_NORMAL, 0);
    wait_cycles(100);
    sink[2].ready_percent = 100;
    wait_cycles(300);
    expect_received(2, 2, base + 3, "rewrite while a packet waits, two credits");
    sink[2].credit_hold = 0;
    sink[2].release_held(2, 2);
    wait_received(2, 2, base + 4, 300, "rewrite while a packet waits, after the returns");
    drain(2000);
    check_statistics();
  endtask

  // TEST: CORE RESET ALONE
  task automatic restart_traffic();
    for (int s = 0; s < ADAPTERS; s++) begin
      mesh_traffic(s, 0, 255, 20);
      source[s].early_percent = 5;
      source[s].late_percent = 5;
      source[s].cut_percent = 3;
    end
  endtask

  task automatic test_reset_core();
    watchdog_cycles = 60000;
    power_up();
    configure_mesh(8, 64);
    sink_settings(80, 1, 6);
    restart_traffic();
    wait_cycles(1500);

    // minimum length in mid-traffic
    core_reset_pulse(8);
    wait_reset_done();
    for (int s = 0; s < ADAPTERS; s++)
      mesh_traffic(s, 0, 40, 20);
    wait_core_ready();
    read_expect(route_address(0, 1), model.route_readback(1), '1, "ROUTE entry 1 right after the reset");
    wait_cycles(300);
    stop_sources();
    wait_sources_idle(2000);
    if (model.drops[DROP_ENTRY_INVALID] == 0)
      fail("no packet was sent between the core reset and the new routes");
    read_expect(weights_address(0), WEIGHTS_RESET, '1, "WEIGHTS after the core reset");
    read_expect(path_address(0, 0), PATH_RESET, '1, "PATH after the core reset");
    configure_mesh(8, 64);
    restart_traffic();
    wait_cycles(1500);

    // longer reset, with register accesses inside it
    @(drive_event);
    assert_core_reset();
    wait_cycles(40);
    read_expect(REG_ID, ID_VALUE, '1, "ID during the core reset");
    read_expect(REG_STATUS, 32'h0, 32'h1, "STATUS during the core reset");
    expect_error(0, weights_address(1), 3'd2, "WEIGHTS during the core reset");
    expect_error(1, route_address(0, 5), 3'd2, "ROUTE during the core reset");
    expect_error(0, REG_CELLS_WRITTEN, 3'd2, "CELLS_WRITTEN during the core reset");
    expect_error(1, REG_SNAPSHOT, 3'd2, "SNAPSHOT during the core reset");
    while (cycle < reset_assert_cycle + 400)
      wait_cycles(1);
    release_core_reset();
    wait_reset_done();
    wait_core_ready();
    configure_mesh(8, 64);
    restart_traffic();
    wait_cycles(1500);
    drain(6000);
    check_statistics();
    check_configuration();
  endtask

  // TEST: AHB RESET ALONE
  task automatic test_reset_ahb();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first_value;
    int status;
    int first_status;
    int latency;
    bit new_seen;
    watchdog_cycles = 60000;
    power_up();
    configure_mesh(8, 64);
    sink_settings(90, 1, 6);
    restart_traffic();
    wait_cycles(800);

    // alone in mid-traffic, then an access in the first cycle the slave allows
    @(posedge hclk);
    #1ns;
    hresetn = 0;
    repeat (3) @(posedge hclk);
    #1ns;
    hresetn = 1;
    read_expect(route_address(2, 1), model.route_readback(2 * 32 + 1), '1,
                "ROUTE in the first hclk cycle after hresetn");
    wait_cycles(400);

    // normal latency of a register write
    write_ok(weights_address(2), weights_word(2, 2, 2, 2));
    model.weights[2] = weights_word(2, 2, 2, 2);
    latency = ahb.last_wait_cycles + 1;
    $display("%t register write takes %0d hclk cycles after its address phase", $realtime, latency);

    // hresetn in each cycle of a write
    new_seen = 0;
    for (int offset = 0; offset <= latency + 1; offset++) begin
      old_value = model.weights[2];
      new_value = weights_word(offset % 7 + 1, 3, offset + 9, 1);
      fork
        begin
          ahb_transfer(1, weights_address(2), new_value, 3'd2, value, status);
        end
        begin
          @(ahb.address_taken);
          repeat (offset) @(posedge hclk);
          #1ns;
          hresetn = 0;
        end
      join
      repeat (3) @(posedge hclk);
      #1ns;
      hresetn = 1;
      ahb_transfer(0, weights_address(2), 32'h0, 3'd2, first_value, status);
      first_status = status;
      ahb_transfer(0, weights_address(2), 32'h0, 3'd2, value, status);
      if (first_status != AHB_OKAY || first_value != value)
        fail($sformatf("read in the first hclk cycle after hresetn: %s with 0x%08h, the next read gives 0x%08h",
                       status_name(first_status), first_value, value));
      if (status != AHB_OKAY) begin
        fail($sformatf("read after hresetn: %s", status_name(status)));
      end else if (value != old_value && value != new_value) begin
        fail($sformatf("WEIGHTS after hresetn %0d cycles into its write: 0x%08h, neither old 0x%08h nor new 0x%08h",
                       offset, value, old_value, new_value));
      end else begin
        $display("%t hresetn %0d hclk cycles into a write: the write %s", $realtime, offset,
                 (value == new_value) ? "took effect" : "was lost");
        if (value == new_value)
          new_seen = 1;
        else if (new_seen)
          fail($sformatf("write lost with hresetn %0d cycles into it, though earlier resets kept it", offset));
        if (offset == 0 && value != old_value)
          fail("write took effect though hresetn fell before its data was taken");
        if (offset >= latency - 1 && value != new_value)
          fail($sformatf("write lost with hresetn %0d hclk cycles into an access of %0d", offset, latency));
        model.weights[2] = value;
      end
      wait_cycles(30);
    end

    // a table write cut by hresetn
    new_value = route_word(1, 4, 9, 'h7FF, 'h5A5);
    fork
      begin
        ahb_transfer(1, route_address(5, 20), new_value, 3'd2, value, status);
      end
      begin
        @(ahb.address_taken);
        repeat (latency - 1) @(posedge hclk);
        #1ns;
        hresetn = 0;
      end
    join
    repeat (4) @(posedge hclk);
    #1ns;
    hresetn = 1;
    wait_cycles(20);
    read_expect(route_address(5, 20), new_value, '1, "ROUTE written just before hresetn");
    model.write_route(5 * 32 + 20, new_value);

    wait_cycles(1000);
    drain(6000);
    check_statistics();
    check_configuration();
  endtask

  // TEST: BOTH RESETS FROM A RANDOM STATE
  task automatic test_reset_both();
    int duration;
    watchdog_cycles = 60000;
    core_rst_n = 1;
    hresetn = 1;
    garbage = 1;
    ahb.garbage = 1;
    duration = $urandom_range(1000, 300);
    wait_cycles(duration);
    garbage = 0;
    ahb.garbage = 0;
    ahb.go_idle();
    core_rst_n = 1;
    hresetn = 1;
    sync_strobe = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    // The unreset switch sends junk, so the adapters wait for the core reset.
    for (int a = 0; a < ADAPTERS; a++) begin
      source[a].stand_by();
      sink[a].stand_by();
    end
    wait_cycles(2);
    pulse_strobe(1);
    wait_cycles(4);
    port_checks = 1;
    phase_checks = 1;

    // both at minimum length
    @(drive_event);
    assert_core_reset();
    hresetn = 0;
    wait_cycles(8);
    release_core_reset();
    wait_cycles(8);
    hresetn = 1;
    ahb.checking = 1;
    wait_reset_done();
    wait_core_ready();

    // traffic before any table write
    for (int s = 0; s < ADAPTERS; s++)
      mesh_traffic(s, 0, 60, 10);
    wait_cycles(300);
    stop_sources();
    wait_sources_idle(2000);
    configure_mesh(16, 64);
    for (int e = 0; e < ADAPTERS; e++)
      set_weights(e, weights_word($urandom_range(4, 1), $urandom_range(4, 1), $urandom_range(4, 1),
                                  $urandom_range(4, 1)));
    sink_settings(85, 1, 8);
    restart_traffic();
    wait_cycles(2500);
    drain(6000);
    check_statistics();
    check_configuration();
  endtask

  // TEST: CORE RESET IN EACH CYCLE OF A REGISTER ACCESS
  task automatic test_reset_handshake();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int status;
    int cut_status;
    int latency;
    int span;
    watchdog_cycles = 150000;
    power_up();
    set_route(0, 7, 1, 1, 1, 'h123);
    write_ok(weights_address(0), 32'h0203_0405);
    model.weights[0] = 32'h0203_0405;
    read_ok(weights_address(0), value);
    latency = ahb.last_wait_cycles + 1;
    span = latency * 5 + 6;
    $display("%t register read takes %0d hclk cycles, core reset offsets 0 to %0d core cycles", $realtime, latency,
             span);

    for (int offset = 0; offset <= span; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit write;
        write = (kind == 1);
        expected = 32'h0100_0000 + 32'(offset * 2 + kind);
        old_word = model.route_readback(7);
        new_word = route_word(1, offset % 6, offset % PATHS, offset, offset * 3 + kind);
        if (!write) begin
          write_ok(weights_address(0), expected);
          model.weights[0] = expected;
        end

        fork
          begin
            if (write)
              ahb_transfer(1, route_address(0, 7), new_word, 3'd2, value, status);
            else
              ahb_transfer(0, weights_address(0), 32'h0, 3'd2, value, status);
          end
          begin
            @(ahb.address_taken);
            @(drive_event);
            wait_cycles(offset);
            assert_core_reset();
            wait_cycles(8);
            release_core_reset();
          end
        join

        // allowed outcomes
        cut_status = status;
        if (status != AHB_OKAY && status != AHB_ERROR)
          fail($sformatf("access with core_rst_n %0d core cycles in: %s", offset, status_name(status)));
        if (!write && status == AHB_OKAY && value != expected)
          fail($sformatf("read with core_rst_n %0d core cycles in: OKAY with 0x%08h, expected 0x%08h or ERROR",
                         offset, value, expected));

        // the next accesses answer
        read_expect(REG_ID, ID_VALUE, '1, "ID after an access cut by core_rst_n");
        ahb_transfer(0, weights_address(1), 32'h0, 3'd2, value, status);
        if (!(status == AHB_ERROR || (status == AHB_OKAY && value == WEIGHTS_RESET)))
          fail($sformatf("WEIGHTS read next to a core reset: %s with 0x%08h", status_name(status), value));
        wait_reset_done();
        wait_core_ready();
        read_expect(weights_address(0), WEIGHTS_RESET, '1, "WEIGHTS after the core reset");
        if (write) begin
          ahb_transfer(0, route_address(0, 7), 32'h0, 3'd2, value, status);
          if (status != AHB_OKAY) begin
            fail($sformatf("ROUTE read after the core reset: %s", status_name(status)));
          end else begin
            if (value[31])
              fail($sformatf("ROUTE entry valid after a core reset, write cut %0d core cycles in (%s)", offset,
                             status_name(cut_status)));
            if (cut_status == AHB_OKAY && value[30:0] != new_word[30:0])
              fail($sformatf("ROUTE entry 0x%08h after a write answered OKAY %0d core cycles before the reset",
                             value, offset));
            if (value[30:0] != new_word[30:0] && value[30:0] != old_word[30:0])
              fail($sformatf("ROUTE entry 0x%08h after a write cut %0d core cycles in, neither old nor new",
                             value, offset));
            model.write_route(7, {1'b0, value[30:0]});
          end
          set_route(0, 7, 1, 1, 1, 'h123);
        end
      end
    end
    check_statistics();
  endtask

  // TEST: ROUTES AND DROPS
  task automatic plan_on(int source_index, int hopid, int length, bit bad_hec);
    source[source_index].plan_packet(hopid, length, KIND_NORMAL, bad_hec);
  endtask

  // The next write to an entry must not meet the lookup of a packet before it.
  task automatic settle_source(int source_index);
    while (!source[source_index].idle())
      wait_cycles(1);
    wait_cycles(20);
  endtask

  task automatic test_route();
    int hop_list [$];
    int weight_list [$];
    logic [31:0] value;
    watchdog_cycles = 60000;
    power_up();
    sink_settings(100, 1, 3);

    // traffic before any table write
    hop_list = '{1, 8, 20, 31};
    weight_list = '{1, 1, 1, 1};
    for (int s = 0; s < ADAPTERS; s++) begin
      source[s].set_hops(hop_list, weight_list);
      source[s].length_min = 0;
      source[s].length_max = 80;
      source[s].running = 1;
    end
    wait_cycles(300);
    stop_sources();
    wait_sources_idle(2000);
    if (model.drops[DROP_ENTRY_INVALID] == 0)
      fail("bench: no traffic before the first table write");
    check_statistics();

    // HopIDs of 32 and more next to HopID 8
    set_route(0, 8, 1, 3, 1, 0);
    set_route(0, 0, 2, 3, 1, 0);
    set_route(0, 31, 3, 3, 1, 0);
    for (int e = 1; e <= 3; e++)
      set_path(e, 3, 63, 0, 64);
    plan_on(0, 8, 20, 0);
    plan_on(0, 40, 100, 0);
    plan_on(0, 32, 0, 0);
    plan_on(0, 8, 255, 0);
    plan_on(0, 2047, 30, 0);
    plan_on(0, 64, 12, 0);
    plan_on(0, 1055, 200, 0);
    plan_on(0, 0, 40, 0);
    plan_on(0, 31, 60, 0);
    plan_on(0, 8, 0, 0);

    // entries with a missing adapter or path
    set_route(1, 5, 6, 0, 1, 0);
    set_route(1, 6, 7, 31, 1, 0);
    set_route(1, 7, 2, PATHS, 1, 0);
    set_route(1, 9, 5, 31, 1, 0);
    set_route(1, 12, 3, 15, 1, 0);
    set_route(1, 10, 4, PATHS - 1, 1, 0);
    set_route(1, 11, 4, 6, 0, 0);
    set_path(4, PATHS - 1, 63, 3, 64);
    set_path(4, 6, 63, 3, 64);
    for (int i = 0; i < 3; i++) begin
      plan_on(1, 5, $urandom_range(255), 0);
      plan_on(1, 10, $urandom_range(255), 0);
      plan_on(1, 6, $urandom_range(255), 0);
      plan_on(1, 7, $urandom_range(40), 0);
      plan_on(1, 9, $urandom_range(255), 0);
      plan_on(1, 12, $urandom_range(255), 0);
      plan_on(1, 11, $urandom_range(255), 0);
      plan_on(1, 10, $urandom_range(12), 0);
    end

    // bad HEC between good packets
    set_route(2, 4, 5, 5, 1, 0);
    set_path(5, 5, 63, 1, 64);
    for (int i = 0; i < 6; i++) begin
      plan_on(2, 4, $urandom_range(255), 0);
      plan_on(2, 4, $urandom_range(255), 1);
    end
    plan_on(2, 4, 255, 1);
    plan_on(2, 4, 0, 1);
    plan_on(2, 4, 7, 0);

    // pcie drops of every kind, each followed at once by a good packet
    set_route(3, 3, 4, 4, 1, 0);
    set_route(3, 26, 4, 4, 0, 0);
    set_path(4, 4, 63, 1, 64);
    for (int reason = 0; reason < 3; reason++)
      for (int kind = KIND_NORMAL; kind <= KIND_LATE_CUT; kind++)
        for (int next = KIND_NORMAL; next <= KIND_LATE_CUT; next++) begin
          source[3].plan_packet((reason == 1) ? 35 + 32 * $urandom_range(60) : (reason == 2) ? 26 : 3,
                                $urandom_range(90, 20), kind, reason == 0);
          source[3].plan_packet(3, $urandom_range(90), next, 0);
        end
    plan_on(3, 3, 40, 0);

    drain(12000);
    expect_received(1, 3, 3, "HopID 8");
    expect_received(2, 3, 1, "HopID 0");
    expect_received(3, 3, 1, "HopID 31");
    expect_received(4, PATHS - 1, 6, "route to the last path");
    expect_received(5, 5, 7, "good packets between bad HEC");
    expect_received(4, 4, 109, "good pcie packets right after drops");
    check_statistics();

    // a route written and used at once
    for (int e = 0; e < ADAPTERS; e++)
      set_path(e, 6, 63, 2, 64);
    for (int e = 0; e < ADAPTERS; e++) begin
      set_route(3, 12 + e, e, 6, 1, 'hABC);
      plan_on(3, 12 + e, $urandom_range(100), 0);
    end
    settle_source(3);
    set_route(3, 12, 2, 6, 1, 'h001);
    plan_on(3, 12, 50, 0);
    settle_source(3);
    set_route(3, 12, 3, 6, 0, 'h002);
    plan_on(3, 12, 50, 0);
    settle_source(3);
    set_route(3, 12, 4, 6, 1, 'h003);
    plan_on(3, 12, 0, 0);
    drain(4000);
    expect_received(0, 6, 1, "route used at once");
    expect_received(2, 6, 2, "route used at once");
    expect_received(4, 6, 2, "route used at once");
    check_statistics();

    // register map
    read_expect(REG_ID, ID_VALUE, '1, "ID");
    expect_error(1, REG_ID, 3'd2, "ID");
    expect_error(1, REG_STATUS, 3'd2, "STATUS");
    expect_error(1, REG_CELLS_WRITTEN, 3'd2, "CELLS_WRITTEN");
    expect_error(1, REG_TRUNCATED, 3'd2, "TRUNCATED");
    read_ok(REG_POOL_PEAK, value);
    model.check_pool_peak(value, "before a write to it");
    expect_error(1, REG_POOL_PEAK, 3'd2, "POOL_PEAK");
    read_expect(REG_POOL_PEAK, value, '1, "POOL_PEAK after a write to it");
    expect_error(0, 12'h00C, 3'd2, "the hole after SNAPSHOT");
    expect_error(0, 12'h038, 3'd2, "the hole after POOL_PEAK");
    expect_error(0, 12'h118, 3'd2, "WEIGHTS of adapter 6");
    expect_error(1, 12'h118, 3'd2, "WEIGHTS of adapter 6");
    expect_error(0, 12'h700, 3'd2, "ROUTE of adapter 6");
    expect_error(0, path_address(0, PATHS), 3'd2, "PATH 8 of lane0");
    expect_error(1, path_address(0, PATHS), 3'd2, "PATH 8 of lane0");
    expect_error(0, path_address(3, 15), 3'd2, "PATH 15 of pcie");
    expect_error(1, path_address(5, 31), 3'd2, "PATH 31 of dp");
    expect_error(0, 12'hB00, 3'd2, "PATH of adapter 6");
    expect_error(0, 12'hFFC, 3'd2, "the top of the map");
    expect_error(0, REG_ID, 3'd1, "ID as a halfword");
    expect_error(1, weights_address(0), 3'd0, "WEIGHTS as a byte");
    expect_error(0, weights_address(0), 3'd3, "WEIGHTS as a doubleword");
    read_expect(path_address(0, 0), PATH_RESET, '1, "PATH 0 of lane0 after errors next to it");
    read_expect(weights_address(0), WEIGHTS_RESET, '1, "WEIGHTS of lane0 after a byte write");
    read_expect(path_address(4, 5), PATH_RESET, '1, "PATH never written");
    set_weights(3, weights_word(0, 255, 17, 3));
    set_route(4, 30, 7, 31, 0, 'hFFF);
    set_path(0, 0, 63, 3, 1023);
    read_expect(route_address(4, 30), model.route_readback(4 * 32 + 30), '1, "ROUTE of all ones but valid");
    check_configuration();
  endtask

  // TEST: INCAST
  task automatic test_incast();
    logic [31:0] written;
    logic [31:0] written_before;
    int delivered_lane;
    int delivered_open;
    logic [31:0] read_cells;
    logic [31:0] core_cycles;
    longint at_cycle;
    longint accepted [ADAPTERS];
    int quiet;
    int hop_list [$];
    int weight_list [$];
    watchdog_cycles = 80000;
    power_up();
    sink_settings(100, 1, 2);

    // dp paths: 0 to 3 deep, 4 and 5 shallow, 6 and 7 default
    for (int p = 0; p < PATHS; p++)
      set_path(5, p, 2, p / 2, (p < 4) ? 400 : (p < 6) ? 10 : 64);
    for (int s = 0; s < 5; s++)
      for (int h = 1; h <= PATHS; h++)
        set_route(s, h, 5, h - 1, 1, 0);
    set_route(5, 1, 0, 0, 1, 0);
    set_path(0, 0, 63, 0, 64);

    // the cell limit admits exactly two five-cell packets
    set_path(5, 4, 0, 2, 10);
    for (int i = 0; i < 3; i++)
      plan_on(0, 5, 156, 0);
    wait_cycles(400);
    snapshot(written, read_cells, core_cycles, at_cycle);
    if (written != 10)
      fail($sformatf("a queue with cell limit 10 took %0d cells of three five-cell packets", written));
    set_path(5, 4, 2, 2, 10);
    wait_received(5, 4, 3, 1000, "cell limit");

    // the same on lane1 path 0
    set_route(0, 9, 1, 0, 1, 0);
    set_path(1, 0, 0, 0, 10);
    wait_cycles(50);
    snapshot(written_before, read_cells, core_cycles, at_cycle);
    for (int i = 0; i < 3; i++)
      plan_on(0, 9, 156, 0);
    wait_cycles(400);
    snapshot(written, read_cells, core_cycles, at_cycle);
    if (written - written_before != 10)
      fail($sformatf("lane1 path 0 with cell limit 10 took %0d cells of three five-cell packets",
                     written - written_before));
    if (source[0].idle())
      fail("lane1 path 0 with cell limit 10 let the third five-cell packet through the ingress port");
    set_path(1, 0, 2, 0, 10);
    wait_received(1, 0, 3, 1000, "cell limit of lane1 path 0");

    // a packet held open on dp path 1 holds back its own queue only
    delivered_lane = sink[0].received_on[0];
    delivered_open = sink[5].received_on[1];
    accepted[3] = source[3].beats_accepted;
    plan_on(3, 2, 255, 0);
    for (int waited = 0; waited < 200 && source[3].beats_accepted < accepted[3] + 4; waited++)
      wait_cycles(1);
    source[3].paused = 1;
    plan_on(4, 2, 40, 0);
    plan_on(5, 1, 40, 0);
    wait_received(0, 0, delivered_lane + 1, 400, "lane0 path 0 while a dp path 1 packet is open");
    if (source[3].beats_accepted >= accepted[3] + 17 || source[3].idle())
      fail("bench: the dp path 1 packet was not held open");
    expect_received(5, 1, delivered_open, "dp path 1 while its first packet is open");
    source[3].paused = 0;
    wait_received(5, 1, delivered_open + 2, 1000, "dp path 1 after the open packet");

    // pool driven full with no credits coming back
    sink[5].credit_hold = 1;
    for (int s = 0; s < 5; s++) begin
      hop_list = '{1, 2, 3, 4};
      weight_list = '{1, 1, 1, 1};
      source[s].set_hops(hop_list, weight_list);
      source[s].length_min = 252;
      source[s].length_max = 252;
      source[s].gap_percent = 0;
      source[s].running = 1;
    end
    quiet = 0;
    for (int a = 0; a < ADAPTERS; a++)
      accepted[a] = source[a].beats_accepted;
    for (int waited = 0; waited < 8000 && quiet < 300; waited += 50) begin
      bit moved;
      wait_cycles(50);
      moved = 0;
      for (int a = 0; a < ADAPTERS; a++) begin
        if (source[a].beats_accepted != accepted[a])
          moved = 1;
        accepted[a] = source[a].beats_accepted;
      end
      quiet = moved ? 0 : quiet + 50;
    end
    if (quiet < 300)
      fail("ingress never stopped with the pool full");
    snapshot(written, read_cells, core_cycles, at_cycle);
    $display("%t pool full: %0d cells written, %0d read, %0d held", $realtime, written, read_cells,
             written - read_cells);
    if (written - read_cells < POOL_CELLS - 8)
      fail($sformatf("ingress stopped with only %0d of %0d pool cells in use", written - read_cells, POOL_CELLS));

    // credits released, with early and late eop into shallow queues
    for (int s = 0; s < 5; s++) begin
      hop_list = '{1, 2, 3, 4, 5, 6, 7, 8};
      weight_list = '{1, 1, 1, 1, 3, 3, 1, 1};
      source[s].set_hops(hop_list, weight_list);
      source[s].length_min = 0;
      source[s].length_max = 255;
      source[s].early_percent = 15;
      source[s].late_percent = 15;
      source[s].cut_percent = 5;
    end
    hop_list = '{1};
    weight_list = '{1};
    source[5].set_hops(hop_list, weight_list);
    source[5].length_min = 0;
    source[5].length_max = 255;
    source[5].running = 1;
    sink[5].credit_hold = 0;
    sink[5].release_held(-1, 1000);
    wait_cycles(3000);
    drain(20000);
    if (model.padded_count == 0 || model.truncated_count == 0)
      fail("bench: incast sent no early or late eop");
    sweep_cell_limits();
    queued_first_beats();
    drain(6000);
    check_statistics();
    check_configuration();
  endtask

  // Each source fills its own queue, path p of the next egress adapter.
  task automatic sweep_cell_limits();
    logic [31:0] written_before;
    logic [31:0] written;
    logic [31:0] read_cells;
    logic [31:0] core_cycles;
    longint at_cycle;
    int received [ADAPTERS];

    for (int p = 0; p < PATHS; p++) begin
      wait_sources_idle(2000);
      wait_cycles(20);
      for (int s = 0; s < ADAPTERS; s++) begin
        set_route(s, 20, (s + 1) % ADAPTERS, p, 1, 0);
        set_path((s + 1) % ADAPTERS, p, 0, p % GROUPS, 10);
        received[s] = sink[(s + 1) % ADAPTERS].received_on[p];
      end
      snapshot(written_before, read_cells, core_cycles, at_cycle);
      for (int s = 0; s < ADAPTERS; s++)
        for (int i = 0; i < 3; i++)
          plan_on(s, 20, 156, 0);
      wait_cycles(400);

      snapshot(written, read_cells, core_cycles, at_cycle);
      if (written - written_before != 60)
        fail($sformatf("six queues of path %0d with cell limit 10 took %0d cells of three five-cell packets each, expected 60",
                       p, written - written_before));
      for (int s = 0; s < ADAPTERS; s++)
        if (source[s].idle())
          fail($sformatf("%s path %0d with cell limit 10 let the third five-cell packet of %s through its ingress port",
                         adapter_name((s + 1) % ADAPTERS), p, adapter_name(s)));

      for (int s = 0; s < ADAPTERS; s++)
        set_path((s + 1) % ADAPTERS, p, 2, p % GROUPS, 10);
      for (int s = 0; s < ADAPTERS; s++)
        wait_received((s + 1) % ADAPTERS, p, received[s] + 3, 1000, "cell limit of every queue");
    end
  endtask

  // While a port's head packet waits for admission, one-beat packets to
  // four other queues fill its beat FIFO. The other ports meanwhile send to
  // HopID 30, whose entry is never written, so the lookup keeps answering
  // with drops. Each queued packet must keep its own route and outcome when
  // the FIFO moves again.
  task automatic queued_first_beats();
    int hop_list [$];
    int weight_list [$];
    hop_list = '{30};
    weight_list = '{1};

    wait_sources_idle(2000);
    wait_cycles(20);
    for (int s = 0; s < ADAPTERS; s++) begin
      set_route(s, 20, (s + 1) % ADAPTERS, 7, 1, 0);
      for (int k = 0; k < 4; k++)
        set_route(s, 21 + k, (s + 2 + k) % ADAPTERS, (s + k) % 7, 1, 0);
      source[s].set_hops(hop_list, weight_list);
      source[s].length_min = 0;
      source[s].length_max = 12;
      source[s].gap_percent = 0;
      source[s].early_percent = 0;
      source[s].late_percent = 0;
      source[s].cut_percent = 0;
    end

    for (int held = 0; held < ADAPTERS; held++) begin
      set_path((held + 1) % ADAPTERS, 7, 0, 3, 1);
      for (int s = 0; s < ADAPTERS; s++)
        source[s].running = (s != held);
      plan_on(held, 20, 0, 0);
      plan_on(held, 20, 0, 0);
      for (int i = 0; i < 8; i++)
        plan_on(held, 21 + i % 4, $urandom_range(12), 0);
      wait_cycles(300);
      if (source[held].idle())
        fail($sformatf("%s path 7 with cell limit 1 and no credits let a second packet of %s through",
                       adapter_name((held + 1) % ADAPTERS), adapter_name(held)));
      set_path((held + 1) % ADAPTERS, 7, 2, 3, 1);
      wait_cycles(200);
      stop_sources();
      wait_sources_idle(2000);
      wait_cycles(20);
    end
  endtask

  // TEST: ADMISSION
  function automatic int admission_length(int cells);
    return $urandom_range(32 * cells - 4, (cells == 1) ? 0 : 32 * cells - 35);
  endfunction

  // Each packet is planned once the last beat of the one before is on the
  // port. A gap holds the source back for that many core cycles after that
  // beat is taken, which the port rounds up to its own next edge.
  task automatic send_spaced(int source_index, int hopid_list [$], int cells_list [$], int gap);
    foreach (hopid_list[i]) begin
      if (i > 0) begin
        while (source[source_index].plan.size() > 0)
          wait_cycles(1);
        if (gap > 0) begin
          source[source_index].paused = 1;
          while (source[source_index].valid)
            wait_cycles(1);
          wait_cycles(gap);
          source[source_index].paused = 0;
        end
      end
      plan_on(source_index, hopid_list[i], admission_length(cells_list[i]), 0);
    end
  endtask

  // Lane0 sends 120 packets to lane2 paths 6 and 7 by HopIDs 20 and 21.
  task automatic admission_sweep();
    int hopid_list [$];
    int cells_list [$];
    for (int gap = 0; gap <= 4; gap++) begin
      hopid_list.delete();
      cells_list.delete();
      for (int i = 0; i < 12; i++) begin
        hopid_list.push_back(20 + i % 2);
        cells_list.push_back(1 + (i + i / 2) % 3);
      end
      for (int i = 0; i < 12; i++) begin
        hopid_list.push_back(20);
        cells_list.push_back(1 + $urandom_range(2));
      end
      send_spaced(0, hopid_list, cells_list, gap);
    end
  endtask

  task automatic admission_routes();
    configure_mesh(8, 64);
    set_route(0, 20, 2, 6, 1, 0);
    set_route(0, 21, 2, 7, 1, 0);
    set_path(2, 6, 8, 2, 64);
    set_path(2, 7, 8, 3, 64);
  endtask

  task automatic expect_sweep(int received_before, string what);
    int received;
    received = sink[2].received_on[6] + sink[2].received_on[7] - received_before;
    if (received != 120)
      fail($sformatf("%s: lane2 paths 6 and 7 delivered %0d packets, expected 120", what, received));
  endtask

  task automatic test_admission();
    logic [31:0] written_before;
    logic [31:0] written;
    logic [31:0] read_cells;
    logic [31:0] core_cycles;
    longint at_cycle;
    int received;
    watchdog_cycles = 150000;
    power_up();
    sink_settings(100, 1, 3);
    admission_routes();

    // write port contended by the other five ports
    for (int s = 1; s < ADAPTERS; s++)
      mesh_traffic(s, 0, 92, 0);
    wait_cycles(500);
    received = sink[2].received_on[6] + sink[2].received_on[7];
    admission_sweep();
    drain(8000);
    expect_sweep(received, "lane0 with the write port contended");

    // write port idle
    received = sink[2].received_on[6] + sink[2].received_on[7];
    admission_sweep();
    drain(4000);
    expect_sweep(received, "lane0 alone");

    // lane1 joins lane0's queue around the end of each lane0 packet
    set_route(1, 20, 2, 6, 1, 0);
    received = sink[2].received_on[6];
    for (int offset = 0; offset <= 8; offset++)
      for (int cells = 1; cells <= 3; cells++) begin
        plan_on(0, 20, admission_length(cells), 0);
        while (source[0].plan.size() > 0)
          wait_cycles(1);
        plan_on(0, 20, admission_length(1 + (offset + cells) % 3), 0);
        wait_cycles(offset);
        plan_on(1, 20, admission_length(1), 0);
        wait_sources_idle(400);
        wait_cycles(4);
      end
    drain(4000);
    expect_received(2, 6, received + 81, "lane0 and lane1 on lane2 path 6");

    // cell limit 4 and no picks, so 2 + 3 cells must not fit. Two more three-cell packets
    // behind them fill the port's beat store, so the port must stop taking beats.
    set_route(0, 22, 2, 5, 1, 0);
    set_path(2, 5, 0, 1, 4);
    wait_cycles(20);
    snapshot(written_before, read_cells, core_cycles, at_cycle);
    plan_on(0, 22, admission_length(2), 0);
    for (int i = 0; i < 3; i++)
      plan_on(0, 22, admission_length(3), 0);
    wait_cycles(400);
    snapshot(written, read_cells, core_cycles, at_cycle);
    if (written - written_before != 2)
      fail($sformatf("lane2 path 5 with cell limit 4 and no credits took %0d cells of a two-cell and a three-cell packet, expected 2",
                     written - written_before));
    if (source[0].idle())
      fail("lane2 path 5 with cell limit 4 let the three-cell packet through the lane0 port");
    received = sink[2].received_on[5];
    set_path(2, 5, 2, 1, 4);
    wait_received(2, 5, received + 4, 2000, "cell limit 4 after the credits came back");
    drain(4000);
    check_statistics();

    // core reset in contended traffic, then the same traffic again
    for (int s = 1; s < ADAPTERS; s++)
      mesh_traffic(s, 0, 92, 0);
    fork
      admission_sweep();
      begin
        wait_cycles(700);
        core_reset_pulse(8);
      end
    join_any
    disable fork;
    source[0].paused = 0;
    wait_reset_done();
    wait_core_ready();
    stop_sources();
    wait_sources_idle(2000);
    wait_cycles(20);
    admission_routes();
    for (int s = 1; s < ADAPTERS; s++)
      mesh_traffic(s, 0, 92, 0);
    wait_cycles(500);
    received = sink[2].received_on[6] + sink[2].received_on[7];
    admission_sweep();
    drain(8000);
    expect_sweep(received, "lane0 after a core reset");
    check_statistics();
    check_configuration();
  endtask

  // TEST: ADMISSION ORDER
  // A waiting packet is checked within 10 core cycles of its first beat, and
  // a packet of the other unit no sooner than 4 cycles after its own, so one
  // taken 16 cycles after the waiting packet is checked after it.
  localparam int ORDER_MARGIN = 16;

  task automatic order_queue(int cell_limit, int offset);
    packet waiting;
    longint start;
    int queued;
    int ahead;
    int after;
    int late;
    string what;
    what = $sformatf("lane2 path 5 with cell limit %0d, lane1 %0d core cycles after lane0", cell_limit, offset);
    set_path(2, 5, 63, 0, cell_limit);
    sink[2].delivered.delete();
    sink[2].keep_delivered = 1;
    start = source[0].beats_accepted;
    for (int i = 0; i < 1500; i++)
      plan_on(0, 31, $urandom_range(12), 0);
    while (source[0].beats_accepted == start)
      wait_cycles(1);
    wait_cycles(offset);
    start = source[1].beats_accepted;
    plan_on(1, 31, 20, 0);
    while (source[1].beats_accepted == start)
      wait_cycles(1);
    queued = model.outstanding_on(2, 5) - 1;
    drain(30000);
    sink[2].keep_delivered = 0;

    waiting = null;
    foreach (sink[2].delivered[i])
      if (sink[2].delivered[i].source == 1)
        waiting = sink[2].delivered[i];
    if (waiting == null) begin
      fail($sformatf("%s: lane1's packet never came out", what));
      return;
    end
    ahead = 0;
    after = 0;
    late = 0;
    foreach (sink[2].delivered[i]) begin
      if (sink[2].delivered[i] == waiting)
        break;
      ahead++;
      if (sink[2].delivered[i].accept_cycle > waiting.accept_cycle)
        after++;
      if (sink[2].delivered[i].accept_cycle >= waiting.accept_cycle + ORDER_MARGIN)
        late++;
    end
    $display("%t %s: lane1's packet out %0d core cycles after its first beat came in with %0d lane0 packets in the switch, behind %0d lane0 packets, %0d of them taken after it",
             $realtime, what, waiting.first_valid_cycle - waiting.accept_cycle, queued, ahead, after);
    if (late > 0)
      fail($sformatf("%s: %0d lane0 packets that came in %0d core cycles or more after lane1's left ahead of it (lane1 in at edge %0d, out at edge %0d)",
                     what, late, ORDER_MARGIN, waiting.accept_cycle, waiting.first_valid_cycle));
  endtask

  // Lane0 needs its 9 rows and at most 2 for lane1 packets refused before
  // it. A row is free before its cell's first beat leaves, but up to 6 cells
  // in the lane2 egress stage and 5 in the pcie one left the pool before the
  // count started. Admission to the first beat out takes 16 cycles.
  localparam int ROWS_AHEAD = 9 + 2 + 6 + 5;
  localparam int ROWS_LATENCY = 40;

  task automatic order_rows();
    logic [31:0] written;
    logic [31:0] read_cells;
    logic [31:0] core_cycles;
    longint at_cycle;
    longint start;
    longint sent_before;
    longint reached;
    packet waiting;
    int key;

    // dp fills pcie path 5 (queue H) with 1,016 cells and no credits
    set_route(5, 25, 3, 5, 1, 0);
    set_path(3, 5, 0, 0, 1023);
    for (int i = 0; i < 112; i++)
      plan_on(5, 25, 254, 0);
    plan_on(5, 25, 251, 0);
    wait_sources_idle(12000);

    // lane1 fills the rest through lane2 path 1 (queue B)
    set_route(1, 26, 2, 1, 1, 0);
    set_path(2, 1, 63, 0, 1023);
    sink[2].ready_percent = 30;
    for (int i = 0; i < 1500; i++)
      plan_on(1, 26, $urandom_range(12), 0);
    wait_cycles(300);
    snapshot(written, read_cells, core_cycles, at_cycle);
    if (written - read_cells < POOL_CELLS - 6)
      fail($sformatf("bench: only %0d pool cells in use with lane1 waiting for rows", written - read_cells));

    // queue H drains slowly, and lane0 sends nine cells to usb3 path 0 (queue A)
    set_route(0, 27, 4, 0, 1, 0);
    set_path(4, 0, 63, 0, 64);
    sink[3].ready_percent = 2;
    set_path(3, 5, 63, 0, 1023);
    start = source[0].beats_accepted;
    plan_on(0, 27, 254, 0);
    while (source[0].beats_accepted == start)
      wait_cycles(1);
    key = model.queue_key(0, 4, 0);
    waiting = model.pending[key][model.pending[key].size() - 1];
    while (cycle < waiting.accept_cycle + ORDER_MARGIN)
      wait_cycles(1);
    sent_before = model.cells_sent;
    reached = -1;
    while (waiting.first_valid_cycle < 0 && (reached < 0 || cycle <= reached + ROWS_LATENCY) &&
           cycle < waiting.accept_cycle + 20000) begin
      wait_cycles(1);
      if (reached < 0 && model.cells_sent - sent_before >= ROWS_AHEAD)
        reached = cycle;
    end
    if (waiting.first_valid_cycle < 0 || (reached >= 0 && waiting.first_valid_cycle > reached + ROWS_LATENCY))
      fail($sformatf("lane0's nine-cell packet to usb3 path 0, first beat in at edge %0d, not out %0d core cycles after cell %0d since then left the switch at edge %0d",
                     waiting.accept_cycle, ROWS_LATENCY, ROWS_AHEAD, reached));
    else
      $display("%t lane0's nine-cell packet out %0d core cycles after its first beat came in, %0d cells out since",
               $realtime, waiting.first_valid_cycle - waiting.accept_cycle, model.cells_sent - sent_before);

    sink[2].ready_percent = 100;
    sink[3].ready_percent = 100;
    drain(30000);
  endtask

  task automatic test_order();
    watchdog_cycles = cycle + 80000;
    power_up();
    sink_settings(100, 1, 3);
    for (int s = 0; s < ADAPTERS; s++) begin
      source[s].gap_percent = 0;
      source[s].paused = 0;
    end

    // lane1 meets lane0's one-beat packets on queue 21
    set_route(0, 31, 2, 5, 1, 0);
    set_route(1, 31, 2, 5, 1, 0);
    order_queue(64, 200);
    order_queue(1023, 200);

    // the queue at its cell limit when lane1 comes
    order_queue(64, 600);

    // lane0's nine cells meet lane1's one-cell packets at a full pool
    order_rows();
    check_statistics();
    check_configuration();
  endtask

  // TEST: LOOKUPS UNDER ONE-BEAT LANE PACKETS
  // The lane ports offer 1.5 lookups a core cycle, so a protocol unit gets
  // the table only by joining the lane requests after two lost cycles. The
  // limits are derived in the testbench notes (Readings of the documents).
  localparam int LOOKUP_BUSY_CYCLES = 4000;
  localparam int LOOKUP_DROP_HOPID = 20;        // no entry written
  localparam int PROTOCOL_STALL_LIMIT = 200;
  localparam int PROTOCOL_LATENCY_LIMIT = 1000;

  task automatic test_lookup_busy();
    int hop_list [$];
    int weight_list [$];
    longint last_take [ADAPTERS];
    longint beats_before [ADAPTERS];
    longint packets_before [ADAPTERS];
    longint longest_stall [ADAPTERS];
    longint longest_latency [ADAPTERS];
    int late [ADAPTERS];
    int measured [ADAPTERS];
    bit stalled [ADAPTERS];
    longint start;
    longint lane_packets;

    watchdog_cycles = cycle + 40000;
    power_up();
    configure_mesh(63, 400);
    sink_settings(100, 1, 2);
    for (int a = 0; a < ADAPTERS; a++) begin
      sink[a].delivered.delete();
      sink[a].keep_delivered = 1;
      source[a].lengths.delete();
      source[a].early_percent = 0;
      source[a].late_percent = 0;
      source[a].cut_percent = 0;
      source[a].bad_hec_percent = 0;
      source[a].range_percent = 0;
      source[a].paused = 0;
    end

    // Half of the lane packets name an entry that is not valid. They take a
    // lookup but no pool row, so the table stays busy while the pool and the
    // egress ports keep up with the forwarded half.
    for (int e = 0; e < ADAPTERS; e++) begin
      hop_list.push_back(e + 1);
      weight_list.push_back((e < LANE_ADAPTERS) ? 2 : 1);
    end
    hop_list.push_back(LOOKUP_DROP_HOPID);
    weight_list.push_back(9);
    for (int s = 0; s < LANE_ADAPTERS; s++) begin
      source[s].set_hops(hop_list, weight_list);
      source[s].length_min = 0;
      source[s].length_max = 12;
      source[s].gap_percent = 0;
      source[s].running = 1;
    end
    for (int s = LANE_ADAPTERS; s < ADAPTERS; s++)
      mesh_traffic(s, 0, 255, 0);

    // TRAFFIC
    start = cycle;
    for (int a = 0; a < ADAPTERS; a++) begin
      last_take[a] = cycle;
      beats_before[a] = source[a].beats_accepted;
      packets_before[a] = source[a].packets_accepted;
      longest_stall[a] = 0;
      stalled[a] = 0;
    end
    while (cycle < start + LOOKUP_BUSY_CYCLES) begin
      wait_cycles(1);
      for (int a = LANE_ADAPTERS; a < ADAPTERS; a++) begin
        if (source[a].beats_accepted != beats_before[a]) begin
          beats_before[a] = source[a].beats_accepted;
          last_take[a] = cycle;
        end
        if (cycle - last_take[a] > longest_stall[a])
          longest_stall[a] = cycle - last_take[a];
        if (!stalled[a] && cycle - last_take[a] > PROTOCOL_STALL_LIMIT) begin
          stalled[a] = 1;
          fail($sformatf("lookup_busy: %s took no beat for %0d core cycles with in_valid high while the lane ports sent one-beat packets, so its unit gets no lookup or no admission",
                         adapter_name(a), PROTOCOL_STALL_LIMIT));
        end
      end
    end

    lane_packets = 0;
    for (int s = 0; s < LANE_ADAPTERS; s++)
      lane_packets += source[s].packets_accepted - packets_before[s];
    $display("%t lookup_busy: lane ports took %0d one-beat packets in %0d core cycles", $realtime, lane_packets,
             cycle - start);
    if (lane_packets < LOOKUP_BUSY_CYCLES * 3 / 4)
      fail($sformatf("bench: the lane ports took only %0d one-beat packets in %0d core cycles, too few to keep the table busy",
                     lane_packets, LOOKUP_BUSY_CYCLES));
    for (int s = LANE_ADAPTERS; s < ADAPTERS; s++)
      $display("%t lookup_busy: %s took %0d packets, longest wait for a beat %0d core cycles", $realtime,
               adapter_name(s), source[s].packets_accepted - packets_before[s], longest_stall[s]);

    drain(8000);

    // EGRESS LATENCY
    for (int s = 0; s < ADAPTERS; s++) begin
      longest_latency[s] = 0;
      late[s] = 0;
      measured[s] = 0;
    end
    for (int e = 0; e < ADAPTERS; e++) begin
      foreach (sink[e].delivered[i]) begin
        packet done;
        longint latency;
        done = sink[e].delivered[i];
        if (done.source < LANE_ADAPTERS || done.accept_cycle < start || done.first_valid_cycle < 0)
          continue;
        latency = done.first_valid_cycle - done.accept_cycle;
        measured[done.source]++;
        if (latency > longest_latency[done.source])
          longest_latency[done.source] = latency;
        if (latency > PROTOCOL_LATENCY_LIMIT)
          late[done.source]++;
      end
      sink[e].keep_delivered = 0;
      sink[e].delivered.delete();
    end
    for (int s = LANE_ADAPTERS; s < ADAPTERS; s++) begin
      $display("%t lookup_busy: %s packets out %0d core cycles after their first beat at most, %0d measured",
               $realtime, adapter_name(s), longest_latency[s], measured[s]);
      if (late[s] > 0)
        fail($sformatf("lookup_busy: %0d %s packets came out more than %0d core cycles after their first beat came in (at most %0d)",
                       late[s], adapter_name(s), PROTOCOL_LATENCY_LIMIT, longest_latency[s]));
    end
    check_statistics();
    check_configuration();
  endtask

  // TEST: CREDITS
  task automatic test_credits();
    longint target;
    int path7_start;
    int previous_path [GROUPS];
    watchdog_cycles = 60000;
    power_up();
    sink_settings(100, 1, 2);

    // simultaneous returns on all six adapters
    for (int e = 0; e < ADAPTERS; e++) begin
      set_route((e + 1) % ADAPTERS, 2, e, 2, 1, 0);
      set_path(e, 2, 1, e % GROUPS, 64);
      sink[e].credit_hold = 1;
    end
    for (int s = 0; s < ADAPTERS; s++)
      for (int i = 0; i < 5; i++)
        plan_on(s, 2, $urandom_range(60), 0);
    wait_cycles(400);
    for (int e = 0; e < ADAPTERS; e++)
      expect_received(e, 2, 1, "credit limit 1 before any return");
    for (int round = 0; round < 3; round++) begin
      // every return moves at one prot edge, which is also a lane edge
      while (!port_edge[3])
        wait_cycles(1);
      target = cycle + 8;
      for (int e = 0; e < ADAPTERS; e++)
        sink[e].release_held_at(2, 1, target);
      wait_cycles(300);
      for (int e = 0; e < ADAPTERS; e++)
        expect_received(e, 2, round + 2, "simultaneous credit returns");
    end

    // returns for paths of PATHS or more change nothing
    for (int e = 0; e < ADAPTERS; e++) begin
      sink[e].return_extra(PATHS);
      sink[e].return_extra(PATHS + 2 + e);
      sink[e].return_extra(PATH_SLOTS - 1);
    end
    wait_cycles(200);
    for (int e = 0; e < ADAPTERS; e++) begin
      expect_received(e, 2, 4, "returns for paths 8 and up");
      read_credits(e, 2, 0, "after returns for paths 8 and up");
    end
    for (int e = 0; e < ADAPTERS; e++) begin
      sink[e].credit_hold = 0;
      sink[e].release_held(-1, 100);
    end
    wait_cycles(400);
    for (int e = 0; e < ADAPTERS; e++)
      expect_received(e, 2, 5, "all credits back");

    // PATH writes in traffic change the limit and keep the credits owed
    configure_mesh(63, 64);
    for (int s = 0; s < ADAPTERS; s++)
      mesh_traffic(s, 0, 120, 30);
    set_route(0, 9, 1, 7, 1, 0);
    set_path(1, 7, 2, 1, 64);
    sink[1].hold_mask = PATH_SLOTS'(1) << 7;
    for (int i = 0; i < 8; i++)
      source[0].plan_packet(9, $urandom_range(60), KIND_NORMAL, 0);
    wait_cycles(600);
    expect_received(1, 7, 2, "credit limit 2");
    read_credits(1, 7, 0, "limit 2 used");
    set_path(1, 7, 2, 1, 64);
    wait_cycles(400);
    expect_received(1, 7, 2, "limit 2 rewritten with 2");
    read_credits(1, 7, 0, "limit 2 rewritten with 2");
    set_path(1, 7, 3, 1, 64);
    wait_cycles(400);
    expect_received(1, 7, 3, "limit raised from 2 to 3 in traffic");
    read_credits(1, 7, 0, "limit 3 used");
    sink[1].release_held(7, 1);
    wait_cycles(400);
    expect_received(1, 7, 4, "one return under limit 3");
    read_credits(1, 7, 0, "one return under limit 3 used");
    set_path(1, 7, 1, 1, 64);
    read_credits(1, 7, 0, "limit lowered from 3 to 1 with 3 outstanding");
    sink[1].release_held(7, 1);
    wait_cycles(400);
    expect_received(1, 7, 4, "one of 3 owed returned under limit 1");
    read_credits(1, 7, 0, "2 owed under limit 1");
    sink[1].release_held(7, 2);
    wait_cycles(400);
    expect_received(1, 7, 5, "all 3 owed returned under limit 1");
    sink[1].discard_held(7);
    sink[1].hold_mask = '0;
    set_path(1, 7, 63, 1, 64);
    wait_received(1, 7, 8, 1000, "limit raised from 1 to 63");

    // returns and picks on one path in the same cycle
    set_route(1, 10, 2, 6, 1, 0);
    set_route(1, 11, 2, 7, 1, 0);
    set_path(2, 6, 1, 0, 64);
    set_path(2, 7, 2, 0, 64);
    sink[2].credit_delay_min = 0;
    sink[2].credit_delay_max = 2;
    for (int i = 0; i < 40; i++)
      source[1].plan_packet((i % 2 == 0) ? 10 : 11, $urandom_range(28), KIND_NORMAL, 0);
    drain(6000);
    read_credits(2, 6, 1, "limit 1 after traffic");
    read_credits(2, 7, 2, "limit 2 after traffic");

    // weighted round robin: groups 0 and 1 of three paths each, weights 3 and 1
    set_weights(5, 32'h0);
    for (int p = 0; p < 6; p++)
      set_path(5, p, 63, (p < 3) ? 0 : 1, 64);
    set_path(5, 7, 63, 2, 64);
    for (int h = 0; h < 6; h++) begin
      set_route(0, 16 + h, 5, h, 1, 0);
      set_route(1, 16 + h, 5, h, 1, 0);
    end
    set_route(2, 16, 5, 7, 1, 0);
    for (int i = 0; i < 4; i++)
      for (int h = 0; h < 6; h++) begin
        source[0].plan_packet(16 + h, 8, KIND_NORMAL, 0);
        source[1].plan_packet(16 + h, 8, KIND_NORMAL, 0);
      end
    for (int i = 0; i < 4; i++)
      source[2].plan_packet(16, 8, KIND_NORMAL, 0);
    wait_sources_idle(2000);
    wait_cycles(200);
    sink[5].path_log.delete();
    path7_start = sink[5].received_on[7];
    set_weights(5, weights_word(3, 1, 0, 0));
    wait_cycles(700);
    if (sink[5].received_on[7] != path7_start)
      fail("a path in a group of weight 0 was served");
    if (sink[5].path_log.size() < 40)
      fail($sformatf("weighted round robin delivered only %0d of 48 packets", sink[5].path_log.size()));

    // round robin inside each group over the first 24 picks, while every path still waits
    for (int g = 0; g < GROUPS; g++)
      previous_path[g] = -1;
    for (int i = 0; i < sink[5].path_log.size() && i < 24; i++) begin
      int path;
      int group;
      path = sink[5].path_log[i];
      group = (path < 3) ? 0 : 1;
      if (previous_path[group] >= 0 && path != previous_path[group] + 1 && path != previous_path[group] - 2)
        fail($sformatf("round robin in group %0d went from path %0d to %0d", group, previous_path[group], path));
      previous_path[group] = path;
    end
    check_wrr_runs(sink[5].path_log);
    set_weights(5, weights_word(3, 1, 1, 0));
    wait_received(5, 7, path7_start + 4, 600, "group 2 once its weight is 1");
    set_weights(5, WEIGHTS_RESET);
    drain(6000);

    lowered_limit();
    drain(6000);
    check_statistics();
    check_configuration();
  endtask

  // pcie path 6 has 11 credits out when its limit drops to 2. Every return
  // then lowers what is owed, and the path is picked again only below 2, so
  // once the 11 are back exactly 2 packets are out.
  task automatic lowered_limit();
    int returned;
    int waited;
    set_route(2, 12, 3, 6, 1, 0);
    set_path(3, 6, 11, 2, 256);
    sink[3].hold_mask = PATH_SLOTS'(1) << 6;
    for (int i = 0; i < 41; i++)
      plan_on(2, 12, $urandom_range(12), 0);
    wait_sources_idle(2000);
    wait_cycles(200);
    expect_received(3, 6, 11, "credit limit 11 with the returns held");
    set_path(3, 6, 2, 2, 256);
    read_credits(3, 6, 0, "limit lowered from 11 to 2 with 11 owed");

    // one return every 4 to 12 port edges
    returned = 0;
    while (returned < 41) begin
      wait_cycles(4 * $urandom_range(11, 3));
      waited = 0;
      while (sink[3].held_path.size() == 0 && waited < 1000) begin
        wait_cycles(4);
        waited += 4;
      end
      if (sink[3].held_path.size() == 0) begin
        fail($sformatf("pcie path 6 under limit 2: %0d packets delivered, nothing to return after %0d returns",
                       sink[3].received_on[6], returned));
        break;
      end
      sink[3].release_held(6, 1);
      returned++;
      if (returned == 11) begin
        while (!sink[3].returns_done())
          wait_cycles(1);
        wait_cycles(200);
        expect_received(3, 6, 13, "the 11 owed credits back under limit 2");
        read_credits(3, 6, 0, "2 owed under limit 2");
      end
    end
    while (!sink[3].returns_done())
      wait_cycles(1);
    wait_cycles(200);
    expect_received(3, 6, 41, "41 packets under limit 2");
    read_credits(3, 6, 2, "limit 2, all returned");

    // the field reads zero until fewer credits are owed than the limit
    plan_on(2, 12, 0, 0);
    plan_on(2, 12, 0, 0);
    wait_received(3, 6, 43, 500, "two packets under limit 2");
    set_path(3, 6, 1, 2, 256);
    read_credits(3, 6, 0, "limit lowered from 2 to 1 with 2 owed");
    sink[3].release_held(6, 1);
    wait_cycles(100);
    read_credits(3, 6, 0, "1 owed under limit 1");
    sink[3].release_held(6, 1);
    wait_cycles(100);
    read_credits(3, 6, 1, "nothing owed under limit 1");
    sink[3].hold_mask = '0;
  endtask

  // Paths 0 to 2 form group 0 (weight 3) and 3 to 5 group 1 (weight 1).
  function automatic void check_wrr_runs(int log [$]);
    int group;
    int run_group;
    int run_length;
    int runs;
    run_group = -1;
    run_length = 0;
    runs = 0;
    for (int i = 0; i < log.size() && i < 24; i++) begin
      group = (log[i] < 3) ? 0 : 1;
      if (group == run_group) begin
        run_length++;
      end else begin
        if (run_group >= 0 && runs > 0 && run_length != ((run_group == 0) ? 3 : 1))
          fail($sformatf("group %0d served %0d times in a row at pick %0d, its weight is %0d", run_group,
                         run_length, i, (run_group == 0) ? 3 : 1));
        if (run_group >= 0)
          runs++;
        run_group = group;
        run_length = 1;
      end
    end
  endfunction

  // TEST: DIVIDER PHASE
  task automatic phase_traffic();
    for (int s = 0; s < ADAPTERS; s++) begin
      int hop_list [$];
      int weight_list [$];
      hop_list = '{1};
      weight_list = '{1};
      source[s].set_hops(hop_list, weight_list);
      source[s].length_min = 0;
      source[s].length_max = 100;
      source[s].gap_percent = 30;
      source[s].running = 1;
    end
  endtask

  task automatic phase_configuration();
    for (int s = 0; s < ADAPTERS; s++)
      set_route(s, 1, (s + 1) % ADAPTERS, 0, 1, 0);
    for (int e = 0; e < ADAPTERS; e++)
      set_path(e, 0, 63, 0, 64);
  endtask

  task automatic test_phase();
    watchdog_cycles = 60000;
    power_up();
    phase_configuration();
    sink_settings(90, 1, 4);
    phase_traffic();
    wait_cycles(300);

    // a strobe at each divider phase, in traffic
    for (int phase = 0; phase < 4; phase++) begin
      while (source[0].count != 2'(phase))
        wait_cycles(1);
      pulse_strobe(1);
      wait_cycles(150);
    end

    // strobes of random length at random times
    for (int i = 0; i < 6; i++) begin
      wait_cycles($urandom_range(60, 5));
      pulse_strobe($urandom_range(3, 1));
    end
    wait_cycles(200);

    // core_rst_n released at each core phase
    for (int phase = 0; phase < 4; phase++) begin
      @(drive_event);
      assert_core_reset();
      wait_cycles(8 + $urandom_range(20));
      while (source[0].count != 2'(phase))
        wait_cycles(1);
      release_core_reset();
      wait_reset_done();
      wait_core_ready();
      phase_configuration();
      phase_traffic();
      wait_cycles(400);
      stop_sources();
      wait_sources_idle(2000);
    end
    drain(6000);
    check_statistics();
  endtask

  // TEST: RANDOM
  task automatic random_configuration();
    for (int s = 0; s < ADAPTERS; s++)
      for (int h = 1; h <= 8; h++) begin
        int roll;
        roll = $urandom_range(99);
        if (roll < 80)
          set_route(s, h, $urandom_range(5), $urandom_range(PATHS - 1), 1, $urandom_range(4095));
        else if (roll < 90)
          set_route(s, h, $urandom_range(7, 6), $urandom_range(31), 1, 0);
        else
          set_route(s, h, $urandom_range(5), $urandom_range(31, PATHS), 1, 0);
      end
    for (int e = 0; e < ADAPTERS; e++) begin
      set_weights(e, weights_word($urandom_range(6, 1), $urandom_range(6, 1), $urandom_range(6, 1),
                                  $urandom_range(6, 1)));
      for (int p = 0; p < PATHS; p++)
        set_path(e, p, $urandom_range(63, 1), $urandom_range(3), $urandom_range(300, 12));
    end
  endtask

  task automatic random_register_traffic(longint until_cycle);
    logic [31:0] previous [4];
    logic [31:0] value;
    int roll;
    int e;
    int p;
    for (int i = 0; i < 4; i++)
      previous[i] = '0;
    while (cycle < until_cycle) begin
      roll = $urandom_range(99);
      e = $urandom_range(5);
      p = $urandom_range(PATHS - 1);
      if (roll < 20) begin
        set_weights(e, weights_word($urandom_range(6, 1), $urandom_range(6, 1), $urandom_range(6, 1),
                                    $urandom_range(6, 1)));
      end else if (roll < 35) begin
        read_expect(weights_address(e), model.weights[e], '1, "WEIGHTS in traffic");
      end else if (roll < 50) begin
        // PATH fields other than the live credit count
        read_ok(path_address(e, p), value);
        if ((value & 32'h03FF_033F) != (model.path_readback(e, p) & 32'h03FF_033F))
          fail($sformatf("PATH %0d of %s reads 0x%08h in traffic, written 0x%08h", p, adapter_name(e), value,
                         model.path_readback(e, p)));
        if (value[15:10] > value[5:0])
          fail($sformatf("PATH %0d of %s holds %0d credits over its limit %0d", p, adapter_name(e), value[15:10],
                         value[5:0]));
      end else if (roll < 65) begin
        int s;
        int h;
        s = $urandom_range(5);
        h = $urandom_range(31, 20);
        set_route(s, h, $urandom_range(7), $urandom_range(31), 1'($urandom), $urandom_range(4095));
        read_expect(route_address(s, h), model.route_readback(s * 32 + h), '1, "ROUTE of an unused entry");
      end else if (roll < 80) begin
        logic [31:0] current [4];
        longint at_cycle;
        snapshot(current[0], current[1], current[2], at_cycle);
        read_ok(REG_DROP_ROUTE, current[3]);
        for (int k = 0; k < 4; k++)
          if (current[k] < previous[k])
            fail($sformatf("statistics counter %0d went back from %0d to %0d", k, previous[k], current[k]));
        if (current[1] > current[0])
          fail($sformatf("CELLS_READ %0d above CELLS_WRITTEN %0d", current[1], current[0]));
        previous = current;
      end else begin
        read_expect(REG_ID, ID_VALUE, '1, "ID in traffic");
        read_expect(REG_STATUS, 32'h1, 32'h1, "STATUS in traffic");
      end
      wait_cycles($urandom_range(100));
    end
  endtask

  task automatic test_random();
    watchdog_cycles = 80000;
    power_up();
    random_configuration();
    for (int a = 0; a < ADAPTERS; a++) begin
      sink[a].ready_percent = $urandom_range(100, 50);
      sink[a].credit_delay_min = 0;
      sink[a].credit_delay_max = $urandom_range(20);
    end
    for (int s = 0; s < ADAPTERS; s++) begin
      int hop_list [$];
      int weight_list [$];
      hop_list = '{1, 2, 3, 4, 5, 6, 7, 8, 9};
      weight_list = '{3, 3, 3, 3, 3, 3, 3, 3, 1};
      source[s].set_hops(hop_list, weight_list);
      source[s].length_min = 0;
      source[s].length_max = 255;
      source[s].gap_percent = $urandom_range(50);
      source[s].early_percent = 5;
      source[s].late_percent = 5;
      source[s].cut_percent = 3;
      source[s].bad_hec_percent = 2;
      source[s].range_percent = 2;
      source[s].running = 1;
    end
    random_register_traffic(cycle + 25000);
    drain(10000);
    check_statistics();
    check_configuration();
  endtask

  // TEST: POOL_PEAK
  function automatic longint beats_accepted_total();
    longint total;
    total = 0;
    for (int a = 0; a < ADAPTERS; a++)
      total += source[a].beats_accepted;
    return total;
  endfunction

  // Once the ingress has been still for a while and no queue that holds
  // cells has a credit, no cell can move and the occupancy is known.
  task automatic settle_pool(int occupancy);
    longint accepted;
    int still;
    still = 0;
    accepted = beats_accepted_total();
    for (int waited = 0; waited < 8000 && still < 100; waited += 10) begin
      wait_cycles(10);
      if (beats_accepted_total() != accepted)
        still = 0;
      else
        still += 10;
      accepted = beats_accepted_total();
    end
    if (still < 100)
      fail("bench: the ingress never came to rest");
    if (model.occupancy_high() < occupancy)
      fail($sformatf("bench: %0d cells settled, but only %0d can have come in", occupancy, model.occupancy_high()));
    model.pool_settle(occupancy);
    $display("%t pool settled with %0d cells", $realtime, occupancy);
  endtask

  // lane0 to lane1 path 0, whose credit limit is 0
  task automatic hold_cells(int packets);
    set_path(1, 0, 0, 0, 200);
    for (int i = 0; i < packets; i++)
      plan_on(0, 1, 156, 0);
  endtask

  task automatic release_held();
    set_path(1, 0, 63, 0, 200);
    drain(3000);
    settle_pool(0);
  endtask

  task automatic snapshot_peak(string what);
    logic [31:0] written;
    logic [31:0] read_cells;
    take_snapshot();
    read_ok(REG_CELLS_WRITTEN, written);
    read_ok(REG_CELLS_READ, read_cells);
    model.snapshot_counts(written, read_cells);
    $display("%t CELLS_WRITTEN - CELLS_READ: %0d", $realtime, longint'(written) - longint'(read_cells));
    check_pool_peak(what);
  endtask

  task automatic pool_peak_error(bit write, string what);
    logic [31:0] value;
    int status;
    string access;
    access = write ? "write" : "read";
    ahb_transfer(write, REG_POOL_PEAK, 32'hFFFF_FFFF, 3'd2, value, status);
    if (status != AHB_ERROR)
      fail($sformatf("AHB %s of POOL_PEAK %s: %s, expected ERROR", access, what, status_name(status)));
    else
      $display("%t POOL_PEAK %s %s: ERROR", $realtime, access, what);
  endtask

  // The second transfer's address phase goes out the given number of hclk
  // cycles into the data phase of the SNAPSHOT write, or right after it.
  task automatic snapshot_then(ahb_request second, int delay, bit pipelined);
    ahb_request first;
    first = new(1, REG_SNAPSHOT, 32'h0, 3'd2);
    if (pipelined) begin
      first.follower = second;
      first.follower_delay = delay;
    end
    model.snapshot_issued();
    ahb.submit(first);
    if (!pipelined)
      ahb.submit(second);
    while (!first.done)
      @(ahb.request_done);
    model.snapshot_done();
    if (second.write && second.address == REG_SNAPSHOT)
      model.snapshot_issued();
    while (!second.done)
      @(ahb.request_done);
    if (second.write && second.address == REG_SNAPSHOT)
      model.snapshot_done();
    if (first.status != AHB_OKAY)
      fail($sformatf("AHB write of SNAPSHOT: %s", status_name(first.status)));
    if (second.status != AHB_OKAY)
      fail($sformatf("AHB access to 0x%03h after SNAPSHOT: %s", second.address, status_name(second.status)));
    if (pipelined && delay >= first.wait_cycles)
      fail($sformatf("bench: address phase %0d cycles into a SNAPSHOT write with %0d wait states", delay,
                     first.wait_cycles));
    else if (pipelined)
      $display("%t address phase of 0x%03h %0d cycles into a SNAPSHOT write with %0d wait states", $realtime,
               second.address, delay, first.wait_cycles);
  endtask

  task automatic test_pool_peak();
    ahb_request second;
    int hop_list [$];
    int weight_list [$];
    int held;
    watchdog_cycles = cycle + 40000;
    power_up();
    sink_settings(100, 1, 2);
    set_route(0, 1, 1, 0, 1, 0);

    // a read before any SNAPSHOT
    hold_cells(12);
    settle_pool(60);
    check_pool_peak("before any SNAPSHOT, 60 cells held");

    // peak at the snapshot, then drained
    snapshot_peak("with 60 cells held");
    release_held();
    snapshot_peak("after the drain, interval starting with 60 cells");
    snapshot_peak("of the next interval, pool empty");

    // peak reached and drained inside one interval
    hold_cells(18);
    settle_pool(90);
    release_held();
    snapshot_peak("of an interval that rose to 90 cells and drained");

    // snapshots in traffic
    for (int s = 0; s < ADAPTERS; s++) begin
      set_route(s, 3, (s + 2) % ADAPTERS, 2, 1, 0);
      set_route(s, 4, (s + 3) % ADAPTERS, 3, 1, 0);
    end
    for (int e = 0; e < ADAPTERS; e++) begin
      set_path(e, 2, 63, 0, 64);
      set_path(e, 3, 63, 1, 64);
    end
    sink_settings(60, 1, 4);
    hop_list = '{3, 4};
    weight_list = '{1, 1};
    for (int s = 0; s < ADAPTERS; s++) begin
      source[s].set_hops(hop_list, weight_list);
      source[s].length_min = 0;
      source[s].length_max = 255;
      source[s].gap_percent = 0;
      source[s].running = 1;
    end
    wait_cycles(600);
    for (int i = 0; i < 3; i++) begin
      snapshot_peak("in traffic");
      wait_cycles(300);
    end
    drain(6000);
    sink_settings(100, 1, 2);
    settle_pool(0);
    snapshot_peak("after the traffic drained");
    snapshot_peak("of the next interval, pool empty");

    // pool filled to the last cell by one-cell packets on six queues without credits
    for (int s = 0; s < ADAPTERS; s++)
      set_route(s, 2, (s + 1) % ADAPTERS, 1, 1, 0);
    for (int e = 0; e < ADAPTERS; e++)
      set_path(e, 1, 0, 0, 512);
    hop_list = '{2};
    weight_list = '{1};
    for (int s = 0; s < ADAPTERS; s++) begin
      source[s].set_hops(hop_list, weight_list);
      source[s].length_max = 28;
      source[s].running = 1;
    end
    settle_pool(POOL_CELLS);
    snapshot_peak("with the pool full");
    stop_sources();
    for (int e = 0; e < ADAPTERS; e++)
      set_path(e, 1, 63, 0, 512);
    drain(8000);
    settle_pool(0);
    snapshot_peak("after the full pool drained, interval starting full");

    // a write to POOL_PEAK, which would read 0 if it took a snapshot
    pool_peak_error(1, "after the drain");
    check_pool_peak("after the write, unchanged");

    // two SNAPSHOT writes back to back, the second issued in the wait states of the first
    second = new(1, REG_SNAPSHOT, 32'h0, 3'd2);
    snapshot_then(second, 0, 1);
    check_pool_peak("after two SNAPSHOT writes in a row, pool empty");

    // a read issued in the wait states of a SNAPSHOT write returns the new value
    held = 0;
    for (int delay = 0; delay <= 4; delay += 2) begin
      int packets;
      packets = 3 + 3 * delay / 2;
      hold_cells(packets);
      held += 5 * packets;
      settle_pool(held);
      second = new(0, REG_POOL_PEAK, 32'h0, 3'd2);
      snapshot_then(second, delay, 1);
      if (second.status == AHB_OKAY)
        model.check_pool_peak(second.read_data, $sformatf("read %0d cycles into the SNAPSHOT write", delay));
    end

    // two SNAPSHOT writes one after the other, after a drain
    release_held();
    second = new(1, REG_SNAPSHOT, 32'h0, 3'd2);
    snapshot_then(second, 0, 0);
    check_pool_peak("after two SNAPSHOT writes one after the other, pool empty");

    // a core reset in mid-interval
    hold_cells(5);
    settle_pool(25);
    snapshot_peak("with 25 cells held");
    hop_list = '{3, 4};
    weight_list = '{1, 1};
    for (int s = 1; s < ADAPTERS; s++) begin
      source[s].set_hops(hop_list, weight_list);
      source[s].length_max = 255;
      source[s].running = 1;
    end
    wait_cycles(300);
    @(drive_event);
    assert_core_reset();
    wait_cycles(40);
    pool_peak_error(0, "during the core reset");
    while (cycle < reset_assert_cycle + 100)
      wait_cycles(1);
    release_core_reset();
    wait_reset_done();
    wait_core_ready();
    check_pool_peak("after the core reset");
    set_route(0, 1, 1, 0, 1, 0);
    hold_cells(4);
    settle_pool(20);
    check_pool_peak("after the core reset, 20 cells held, no SNAPSHOT yet");
    pulse_hresetn();
    check_pool_peak("after hresetn alone, no SNAPSHOT yet");
    snapshot_peak("of the first interval after the core reset");
    pulse_hresetn();
    check_pool_peak("after hresetn alone");

    release_held();
    check_statistics();
  endtask

  task automatic pulse_hresetn();
    @(posedge hclk);
    #1ns;
    hresetn = 0;
    repeat (3) @(posedge hclk);
    #1ns;
    hresetn = 1;
  endtask

  // MAIN
  initial begin : main
    int seed;
    string remaining;
    $timeformat(-9, 3, " ns", 0);
    cycle = 0;
    watchdog_cycles = 100000;
    garbage = 0;
    garbage_hready = 1;
    port_checks = 0;
    phase_checks = 0;
    strobe_seen = 0;
    strobe_edge = 0;
    port_edge = '0;
    reset_watch = 0;
    reset_assert_cycle = 0;
    reset_release_cycle = -1;
    core_release_cycle = 0;
    reset_done = '0;
    reset_flushed = 0;
    status_low_from = 0;
    status_low_until = -1;
    core_rst_n = 0;
    hresetn = 0;
    sync_strobe = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    model = new();
    for (int a = 0; a < ADAPTERS; a++) begin
      source[a] = new(a, model);
      sink[a] = new(a, model);
      reset_port_edges[a] = -1;
      port_release_edge[a] = -1;
    end
    drive_ports();
    if (!$value$plusargs("trace_cycles=%d", trace_cycles))
      trace_cycles = 0;
    model.trace = $test$plusargs("trace_packets");
    trace_reset = $test$plusargs("trace_reset");
    void'($value$plusargs("error_limit=%d", error_limit));
    for (int k = 0; k < REPEAT_KINDS; k++)
      repeat_count[k] = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("%t test %s", $realtime, test_name);

    // A run may name several tests, separated by commas, which run in turn.
    remaining = test_name;
    while (remaining.len() > 0) begin
      int comma;
      comma = remaining.len();
      for (int i = remaining.len() - 1; i >= 0; i--)
        if (remaining.getc(i) == ",")
          comma = i;
      run_test(remaining.substr(0, comma - 1));
      remaining = (comma < remaining.len() - 1) ? remaining.substr(comma + 1, remaining.len() - 1) : "";
    end
    $display("%t test %s done after %0d core cycles", $realtime, test_name, cycle);
    finish_bench();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "short": test_short();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "reset_handshake": test_reset_handshake();
      "route": test_route();
      "incast": begin
        // The sign-off allows twelve runs, so the admission cases follow the incast cases in one run.
        test_incast();
        test_admission();
        test_order();
      end
      "admission": test_admission();
      "order": test_order();
      "mixed": test_mixed();
      "credits": test_credits();
      "lookup_busy": test_lookup_busy();
      "phase": test_phase();
      "random": test_random();
      "pool_peak": test_pool_peak();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
