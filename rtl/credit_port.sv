// Credit return registers of one adapter on its port clock.
module credit_port
  import huasco_pkg::*;
(
  input  logic                     port_clock,
  input  logic                     port_rst_n,

  // PINS
  input  logic                     credit_valid,
  input  logic [PATH_FIELD_W-1:0]  credit_path,

  // TO THE CORE
  output logic                     port_credit_valid,
  output logic [PATH_FIELD_W-1:0]  port_credit_path
);

  always_ff @(posedge port_clock) begin
    if (!port_rst_n) begin
      port_credit_valid <= 1'b0;
      port_credit_path <= '0;
    end else begin
      port_credit_valid <= credit_valid;
      port_credit_path <= credit_path;
    end
  end

endmodule
