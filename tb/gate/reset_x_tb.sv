`timescale 1ns/1ps

module reset_x_tb;

  `include "huasco_sw_dut.svh"

  localparam int ADAPTERS = 6;
  localparam int LANE_ADAPTERS = 3;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int REPORTED = 20;
  localparam string NAMES [ADAPTERS] = '{"lane0", "lane1", "lane2", "pcie", "usb3", "dp"};

  // RUN STATE
  longint cycle;                         // core edges so far
  bit assert_reset;                      // plusarg +no_reset leaves both resets high
  longint strobe_edge = -1;              // E0, the edge that samples sync_strobe high
  longint reset_edge = -1;               // last core edge before core_rst_n fell
  longint ahb_release_edges = -1;        // hclk edges since hresetn rose
  longint port_defined [ADAPTERS];       // first core edge after which the port outputs count
  longint first_known [string];
  longint checked_from [string];
  int failures;

  // CLOCKS
  // Each core cycle: edge, inputs driven 0.2 ns later, falling edge, outputs sampled 0.1 ns before the next edge.
  initial begin : core_timeline
    core_clk = 0;
    #0.5ns;
    forever begin
      core_clk = 1;
      cycle++;
      #0.5ns;
      core_clk = 0;
      #0.4ns;
      sample(cycle + 1);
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

  always @(posedge hclk)
    if (ahb_release_edges >= 0)
      ahb_release_edges++;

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
    ahb_hready = 1;
    in_data = '0;
    in_valid = '0;
    in_sop = '0;
    in_eop = '0;
    out_ready = '1;
    credit_valid = '0;
    credit_path = '0;
    core_rst_n = 1;
    hresetn = 1;
    sync_strobe = 0;
  end

  // PORT EDGES
  // The divided clocks rise together first at E0+4, lane edges follow every two core edges and prot edges
  // every four.
  function automatic bit port_edge(int adapter, longint edge_number);
    longint step;
    step = (adapter < LANE_ADAPTERS) ? 2 : 4;
    return strobe_edge >= 0 && edge_number >= strobe_edge + 4 && (edge_number - strobe_edge - 4) % step == 0;
  endfunction

  // The synchronizer shows the reset at S, two edges after it falls. The port reset register takes it at
  // P0, the first port edge at or after S+2, and the outputs are low after the next port edge.
  function automatic longint port_outputs_defined(int adapter);
    longint edge_number;
    int seen;
    edge_number = reset_edge + 2 + 2;
    seen = 0;
    forever begin
      if (port_edge(adapter, edge_number))
        seen++;
      if (seen == 2)
        return edge_number;
      edge_number++;
    end
  endfunction

  // CHECKS
  function automatic void check_known(string name, logic value, bit defined, longint edge_number);
    if (!$isunknown(value) && !first_known.exists(name))
      first_known[name] = edge_number - 1;
    if (!defined)
      return;
    if (!checked_from.exists(name))
      checked_from[name] = edge_number - 1;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORTED)
        $display("FAIL %s is %b in the core cycle that ends at edge %0d, after the point where it must be known",
                 name, value, edge_number);
    end
  endfunction

  // Called 0.1 ns before core edge edge_number, so the values are those after edge edge_number - 1.
  function automatic void sample(longint edge_number);
    bit phase_defined;
    bit ahb_defined;
    phase_defined = strobe_edge >= 0 && edge_number >= strobe_edge + 3;
    ahb_defined = ahb_release_edges >= 2;
    check_known("lane_phase", lane_phase, phase_defined, edge_number);
    check_known("prot_phase", prot_phase, phase_defined, edge_number);
    check_known("ahb_hreadyout", ahb_hreadyout, ahb_defined, edge_number);
    check_known("ahb_hresp", ahb_hresp, ahb_defined, edge_number);
    for (int a = 0; a < ADAPTERS; a++) begin
      bit defined;
      defined = reset_edge >= 0 && edge_number > port_defined[a];
      check_known({NAMES[a], "_in_ready"}, in_ready[a], defined, edge_number);
      check_known({NAMES[a], "_out_valid"}, out_valid[a], defined, edge_number);
      check_known({NAMES[a], "_out_sop"}, out_sop[a], defined, edge_number);
      check_known({NAMES[a], "_out_eop"}, out_eop[a], defined, edge_number);
    end
  endfunction

  task automatic wait_core(int number);
    repeat (number) @(posedge core_clk);
    #0.2ns;
  endtask

  // POWER-UP
  initial begin : run
    int unknown_bits;
    assert_reset = !$test$plusargs("no_reset");
    wait_core(4);

    sync_strobe = 1;
    wait_core(1);
    strobe_edge = cycle;
    sync_strobe = 0;
    wait_core(2);

    fork
      begin
        if (assert_reset) begin
          core_rst_n = 0;
          reset_edge = cycle;
          for (int a = 0; a < ADAPTERS; a++)
            port_defined[a] = port_outputs_defined(a);
        end
        wait_core(CORE_RESET_CYCLES);
        core_rst_n = 1;
      end
      begin
        @(posedge hclk);
        #1ns;
        if (assert_reset)
          hresetn = 0;
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        #1ns;
        hresetn = 1;
        ahb_release_edges = 0;
      end
    join
    if (!assert_reset)
      $display("%t both resets left high (+no_reset)", $realtime);

    // The core logic leaves reset 14 edges after core_rst_n rises, and the ports one port edge later.
    wait_core(14 + 4 + IDLE_CYCLES);

    // REPORT
    foreach (checked_from[name])
      $display("%s checked from edge %0d, known from edge %s", name, checked_from[name],
               first_known.exists(name) ? $sformatf("%0d", first_known[name]) : "never");
    if (checked_from.size() != 4 + 4 * ADAPTERS) begin
      failures++;
      $display("FAIL only %0d of %0d control outputs reached the point where they must be known",
               checked_from.size(), 4 + 4 * ADAPTERS);
    end

    // Data outputs may stay unknown until the first transfer loads them.
    unknown_bits = 0;
    for (int a = 0; a < ADAPTERS; a++)
      for (int b = 0; b < 128; b++)
        unknown_bits += $isunknown(out_data[a][b]);
    $display("unknown data bits at the end: out_data %0d of 768, ahb_hrdata %0d of 32, scan_out %0d of 16",
             unknown_bits, count_unknown(ahb_hrdata), count_unknown(scan_out));

    if (failures == 0) begin
      $display("RESET-X PASS after %0d core edges", cycle);
    end else begin
      $display("RESET-X FAIL: %0d failed samples and checks", failures);
      $error("reset check failed");
    end
    $finish;
  end

  function automatic int count_unknown(logic [31:0] value);
    int count;
    count = 0;
    foreach (value[b])
      count += $isunknown(value[b]);
    return count;
  endfunction

endmodule
