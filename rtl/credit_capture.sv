// Core-side capture of a credit return, one pulse per port edge.
module credit_capture
  import huasco_pkg::*;
(
  input  logic                     clock,
  input  logic                     rst_n,
  input  logic                     port_first,

  // FROM THE PORT
  input  logic                     port_credit_valid,
  input  logic [PATH_FIELD_W-1:0]  port_credit_path,

  // TO THE SCHEDULER
  output logic                     credit_valid,
  output logic [PATH_FIELD_W-1:0]  credit_path
);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_path <= '0;
    end else begin
      credit_valid <= port_first && port_credit_valid;
      if (port_first)
        credit_path <= port_credit_path;
    end
  end

endmodule
