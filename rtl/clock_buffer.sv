// Clock buffer that carries a generated clock definition.
module clock_buffer (
  input  logic clock,
  output logic buffered_clock
);

  assign buffered_clock = clock;

endmodule
