// Egress pin registers of one adapter on its port clock.
module egress_port
  import huasco_pkg::*;
(
  input  logic               port_clock,
  input  logic               port_rst_n,

  // CORE SIDE
  input  logic               obeat_valid,
  input  logic [BEAT_W-1:0]  obeat_data,
  input  logic               obeat_sop,
  input  logic               obeat_eop,
  output logic               port_loaded,

  // PINS
  output logic               out_valid,
  output logic [BEAT_W-1:0]  out_data,
  output logic               out_sop,
  output logic               out_eop,
  input  logic               out_ready
);

  logic load;

  assign load = !out_valid || out_ready;

  always_ff @(posedge port_clock) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      port_loaded <= 1'b0;
    end else begin
      port_loaded <= load && obeat_valid;
      if (load) begin
        out_valid <= obeat_valid;
        out_sop <= obeat_sop;
        out_eop <= obeat_eop;
      end
    end
  end

  always_ff @(posedge port_clock) begin
    if (load && obeat_valid)
      out_data <= obeat_data;
  end

endmodule
