// Clock dividers, phase enables, scan clock muxes and reset sequencing.
module clock_unit (
  // PINS
  input  logic core_clk,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic hresetn,
  input  logic sync_strobe,

  // CLOCKS
  output logic core_clock,
  output logic lane_clock,
  output logic prot_clock,
  output logic ahb_clock,

  // PHASE
  output logic lane_end,
  output logic prot_end,
  output logic lane_first,
  output logic prot_first,
  output logic lane_phase,
  output logic prot_phase,

  // RESETS
  output logic rst_n,
  output logic lane_rst_n,
  output logic prot_rst_n,
  output logic core_in_reset,
  output logic ahb_rst_n
);

  localparam int RESET_DELAY = 12;

  // The strobe steps 10 to 11, as counting would, so that the prot_clk high
  // phase is never cut short. The reload one edge later gives 00 from any
  // value, which also clears an unknown count in four-state simulation.
  function automatic logic [1:0] count_next(input logic [1:0] count,
                                            input logic       strobe,
                                            input logic       reload);
    if (reload)
      return 2'b00;
    else if (!strobe)
      return count + 2'd1;
    else if (count == 2'b10)
      return 2'b11;
    else
      return 2'b00;
  endfunction

  // CLOCK MUXES
  clock_mux u_core_mux (
    .clock0    (core_clk),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (core_clock)
  );

  clock_mux u_ahb_mux (
    .clock0    (hclk),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (ahb_clock)
  );

  // DIVIDER
  // The counter and its reload flop go on the early branch of the core clock
  // in layout, and the strobe flop stays on the core tree with the other port
  // registers. None is reset, so core_rst_n leaves the divided clocks running.
  logic [1:0] divider;
  logic       divider_strobe;  // sync_strobe, registered
  logic       divider_reload;  // load 00 at the edge after the restart

  always_ff @(posedge core_clock) begin
    divider_strobe <= sync_strobe;
    divider_reload <= divider_strobe;
    divider <= count_next(divider, divider_strobe, divider_reload);
  end

  // DIVIDED CLOCKS
  logic lane_divided;
  logic prot_divided;
  logic lane_buffered;
  logic prot_buffered;

  assign lane_divided = !divider[0];
  assign prot_divided = divider[1];

  // The generated clocks are defined on these buffers' outputs, because the
  // tree builder fails on a generated clock at the divider flop itself.
  clock_buffer u_lane_buffer (
    .clock          (lane_divided),
    .buffered_clock (lane_buffered)
  );

  clock_buffer u_prot_buffer (
    .clock          (prot_divided),
    .buffered_clock (prot_buffered)
  );

  clock_mux u_lane_mux (
    .clock0    (lane_buffered),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (lane_clock)
  );

  clock_mux u_prot_mux (
    .clock0    (prot_buffered),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (prot_clock)
  );

  // PHASE COPY
  // Same counter and strobe registers on the balanced core tree. Synthesis
  // must keep them apart from the divider, which they equal after a strobe.
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       phase_strobe;
  logic       phase_reload;

  assign phase_next = count_next(phase, phase_strobe, phase_reload);

  always_ff @(posedge core_clock) begin
    phase_strobe <= sync_strobe;
    phase_reload <= phase_strobe;
    phase <= phase_next;
  end

  // PHASE ENABLES
  assign lane_end = phase[0];
  assign prot_end = phase == 2'b01 && !phase_strobe;

  always_ff @(posedge core_clock) begin
    lane_first <= lane_end;
    prot_first <= prot_end;
    lane_phase <= phase_next[0];
    prot_phase <= phase_next == 2'b01 && !sync_strobe;
  end

  // CORE RESET SEQUENCE
  logic                   core_sync_n;
  logic [RESET_DELAY-1:0] reset_line;
  logic                   release_next;
  logic                   lane_release;
  logic                   prot_release;
  logic                   lane_reset_n;
  logic                   prot_reset_n;

  sync_2ff u_core_sync (
    .clock (core_clock),
    .d     (core_rst_n),
    .q     (core_sync_n)
  );

  assign release_next = core_sync_n && (&reset_line[RESET_DELAY-2:0]);

  // The line fills from the synchronizer, so it needs no reset of its own.
  // Each port release flop holds at its own port edges. The port register
  // behind it then takes the same value in RTL simulation as in silicon.
  always_ff @(posedge core_clock) begin
    reset_line <= {reset_line[RESET_DELAY-2:0], core_sync_n};
    core_in_reset <= !release_next;
    if (!lane_end)
      lane_release <= release_next;
    if (!prot_end)
      prot_release <= release_next;
  end

  // PORT RESETS
  always_ff @(posedge lane_clock)
    lane_reset_n <= lane_release;

  always_ff @(posedge prot_clock)
    prot_reset_n <= prot_release;

  // AHB RESET
  logic ahb_sync_n;

  sync_2ff u_ahb_sync (
    .clock (ahb_clock),
    .d     (hresetn),
    .q     (ahb_sync_n)
  );

  // RESET OUTPUTS
  assign rst_n = reset_line[RESET_DELAY-1] || scan_mode;
  assign lane_rst_n = lane_reset_n || scan_mode;
  assign prot_rst_n = prot_reset_n || scan_mode;
  assign ahb_rst_n = ahb_sync_n || scan_mode;

endmodule
