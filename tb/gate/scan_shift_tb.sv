`timescale 1ns/1ps

module scan_shift_tb;

  `include "huasco_sw_dut.svh"

  localparam int CHAINS = 16;
  localparam int COMPARED = 128;        // fewest pattern bits that must come out intact

  int search;                           // longest chain looked for, +search=N
  int shifts;
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] observed [];
  int failures;

  // CLOCKS
  // scan_clk at 100 MHz. The functional clocks stay low.
  initial begin
    core_clk = 0;
    hclk = 0;
    scan_clk = 0;
  end

  // MODE AND IDLE INPUTS
  // Both resets are held asserted, since the synchronizers must ignore them while scan_mode is 1.
  initial begin
    scan_mode = 1;
    scan_en = 1;
    scan_in = '0;
    core_rst_n = 0;
    hresetn = 0;
    sync_strobe = 0;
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
    out_ready = '0;
    credit_valid = '0;
    credit_path = '0;
  end

  // PATTERNS
  // One maximal 32-bit LFSR a chain, each from its own seed.
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // The first shift at which the chain returns what went in, and with which polarity; -1 if never.
  // Outputs before the pattern arrives are unknown, so they never match.
  function automatic int find_delay(int chain_out, int chain_in, output logic polarity);
    for (int delay = 1; delay <= search; delay++) begin
      bit intact;
      if ($isunknown(observed[delay][chain_out]))
        continue;
      polarity = observed[delay][chain_out] ^ driven[0][chain_in];
      intact = 1;
      for (int t = 0; t + delay < shifts && intact; t++)
        intact = observed[t + delay][chain_out] === (driven[t][chain_in] ^ polarity);
      if (intact)
        return delay;
    end
    return -1;
  endfunction

  // SHIFT
  // The tester strobes scan_out and drives scan_in half a period after each rising edge, so a pattern
  // bit driven at strobe t is seen at strobe t + L behind a chain of L flops.
  initial begin : run
    logic [31:0] state [CHAINS];
    if (!$value$plusargs("search=%d", search))
      search = 4096;
    shifts = search + COMPARED;
    driven = new[shifts];
    observed = new[shifts];
    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));

    for (int t = 0; t < shifts; t++) begin
      #5ns;
      scan_clk = 0;
      observed[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = lfsr_next(state[c]);
        driven[t][c] = state[c][0];
      end
      scan_in = driven[t];
      #5ns;
      scan_clk = 1;
    end

    // RESULTS
    for (int c = 0; c < CHAINS; c++) begin
      int delay;
      logic polarity;
      delay = find_delay(c, c, polarity);
      if (delay >= 0) begin
        $display("CHAIN %0d length %0d polarity %0d", c, delay, polarity);
        continue;
      end
      failures++;
      $display("FAIL scan_out[%0d] never returns the pattern of scan_in[%0d] within %0d shifts", c, c, search);
      for (int other = 0; other < CHAINS; other++) begin
        delay = find_delay(c, other, polarity);
        if (other != c && delay >= 0)
          $display("scan_out[%0d] returns the pattern of scan_in[%0d] after %0d shifts, polarity %0d", c, other,
                   delay, polarity);
      end
    end

    if (failures == 0) begin
      $display("SCAN-SHIFT DONE after %0d shifts", shifts);
    end else begin
      $display("SCAN-SHIFT FAIL: %0d of %0d chains lost their pattern", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
