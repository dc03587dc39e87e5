// Kit cell that stands for the behavioural clock buffer in synthesis.
module clock_buffer (
  input  logic clock,
  output logic buffered_clock
);

  // Synthesis would remove a bare buffer, and the generated clocks are defined on its output.
  (* dont_touch = "true" *)
  BUFx4_ASAP7_75t_SL u_buffer (
    .A (clock),
    .Y (buffered_clock)
  );

endmodule
