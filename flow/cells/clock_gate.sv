// Kit cells that stand for the behavioural clock gate in synthesis.
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic latch_input;
  logic enable_latch_q;

  assign latch_input = enable || test_enable;

  // A latch and an AND gate rather than the kit's integrated gate, whose rising arc the timer drops once
  // scan_en is a constant, which would leave every gated pin unclocked in shift mode.
  (* dont_touch = "true" *)
  DLLx1_ASAP7_75t_R enable_latch (
    .CLK (clock),
    .D   (latch_input),
    .Q   (enable_latch_q)
  );

  (* dont_touch = "true" *)
  AND2x6_ASAP7_75t_SL u_gate (
    .A (clock),
    .B (enable_latch_q),
    .Y (gated_clock)
  );

endmodule
