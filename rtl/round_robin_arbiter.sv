// Round-robin arbiter that starts after the requester it served last.
module round_robin_arbiter #(
  parameter int N = 6
) (
  input  logic         clock,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,   // the grant is used at this edge
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;   // requesters above the last one served
  logic [N-1:0] upper;
  logic [N-1:0] upper_grant;
  logic [N-1:0] lower_grant;
  logic [N-1:0] after_grant;

  // LOWEST REQUESTER
  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    logic [N-1:0] first;
    logic         found;
    first = '0;
    found = 1'b0;
    for (int i = 0; i < N; i++) begin
      first[i] = bits[i] & !found;
      found = found | bits[i];
    end
    return first;
  endfunction

  assign upper = request & after_last;
  assign upper_grant = lowest(upper);
  assign lower_grant = lowest(request);
  assign grant = (|upper) ? upper_grant : lower_grant;

  // POINTER
  always_comb begin
    after_grant = '0;
    for (int i = 1; i < N; i++)
      after_grant[i] = after_grant[i-1] | grant[i-1];
  end

  always_ff @(posedge clock) begin
    if (!rst_n)
      after_last <= '0;
    else if (advance)
      after_last <= after_grant;
  end

endmodule
