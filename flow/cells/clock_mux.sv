// Kit cells that stand for the behavioural clock mux in synthesis.
module clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // The kit has no multiplexer cell, so an AND-OR gate and its select inverter are held in place.
  // The select is a static test input, so the gate never switches between live clocks.
  (* dont_touch = "true" *)
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clock0),
    .A2 (select_n),
    .B1 (clock1),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
