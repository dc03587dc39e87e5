// Kit clock gate that stands for the behavioural clock gate in synthesis.
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // The divided clocks tie the enable high, and synthesis would drop such a gate unless it is held.
  (* dont_touch = "true" *)
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
