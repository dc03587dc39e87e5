// Ingress pin registers of one adapter on its port clock.
module ingress_port
  import huasco_pkg::*;
(
  input  logic               port_clock,
  input  logic               port_rst_n,

  // PINS
  input  logic [BEAT_W-1:0]  in_data,
  input  logic               in_valid,
  input  logic               in_sop,
  input  logic               in_eop,
  output logic               in_ready,

  // CORE SIDE
  input  logic               space,
  output logic               beat_valid,
  output logic [BEAT_W-1:0]  beat_data,
  output logic               beat_sop,
  output logic               beat_eop
);

  logic take;

  assign take = in_valid && in_ready;

  always_ff @(posedge port_clock) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
    end else begin
      in_ready <= space;
      beat_valid <= take;
      if (take) begin
        beat_sop <= in_sop;
        beat_eop <= in_eop;
      end
    end
  end

  always_ff @(posedge port_clock) begin
    if (take)
      beat_data <= in_data;
  end

endmodule
