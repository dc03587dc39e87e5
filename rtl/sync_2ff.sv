// Two-flop synchronizer for one bit.
module sync_2ff (
  input  logic clock,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clock) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
