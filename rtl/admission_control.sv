// Admission of packets at their first cell against the queue limits and the unreserved rows.
module admission_control
  import huasco_pkg::*;
#(
  parameter int NQ = 96
) (
  input  logic                          clock,
  input  logic                          rst_n,
  input  logic [ADAPTERS-1:0]           cell_valid,
  input  logic [ADAPTERS-1:0]           cell_early,      // a first cell is still being assembled
  input  logic [ADAPTERS-1:0]           cell_sop,
  input  logic [ADAPTERS*QUEUE_W-1:0]   cell_queue,
  input  logic [ADAPTERS*NCELLS_W-1:0]  cell_ncells,
  input  logic [ADAPTERS-1:0]           last_taken,      // a packet's last cell is taken at this edge
  input  logic [ADAPTERS-1:0]           held,            // the unit's cell waits in the write bus register
  input  logic [NQ-1:0]                 open,
  input  logic [NQ*10-1:0]              unread,
  input  logic [NQ*CELL_LIMIT_W-1:0]    cell_limit,
  input  logic                          freed,           // a row returns to the pool at this edge
  output logic [ADAPTERS-1:0]           admitted,        // the ingress unit has an admitted packet
  output logic                          check_valid,     // the checked queue, for the tail read
  output logic [QUEUE_W-1:0]            check_queue,
  output logic                          committed_valid, // admitted at the last edge
  output logic [ADAPTERS-1:0]           committed_ingress,
  output logic [QUEUE_W-1:0]            committed_queue
);

  logic [10:0]          unreserved;
  logic [NCELLS_W-1:0]  committed_ncells;

  logic [ADAPTERS-1:0]  candidate;
  logic [ADAPTERS-1:0]  choice;
  logic [QUEUE_W-1:0]   choice_queue;
  logic [NCELLS_W-1:0]  choice_ncells;
  logic [ADAPTERS-1:0]  check_ingress;
  logic [NQ-1:0]        check_target;
  logic [NCELLS_W-1:0]  check_ncells;
  logic                 open_hit;
  logic [9:0]           unread_hit;
  logic [CELL_LIMIT_W-1:0] limit_hit;
  logic                 room;
  logic                 space;
  logic                 commit;

  // CANDIDATE CHOICE
  // A unit whose cell is still held in the write bus register is not
  // checked. Its next packet's tail would otherwise replace the previous
  // cell's address before the held write links to it.
  assign candidate = (cell_valid | cell_early) & cell_sop & ~admitted & ~held & ~(check_valid ? check_ingress : '0);

  round_robin_arbiter #(.N(ADAPTERS)) u_choice (
    .clock   (clock),
    .rst_n   (rst_n),
    .request (candidate),
    .advance (|candidate),
    .grant   (choice)
  );

  always_comb begin
    choice_queue = '0;
    choice_ncells = '0;
    for (int i = 0; i < ADAPTERS; i++) begin
      if (choice[i]) begin
        choice_queue = choice_queue | cell_queue[i*QUEUE_W +: QUEUE_W];
        choice_ncells = choice_ncells | cell_ncells[i*NCELLS_W +: NCELLS_W];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_ingress <= '0;
      check_queue <= '0;
      check_target <= '0;
      check_ncells <= '0;
    end else begin
      check_valid <= |candidate;
      check_ingress <= choice;
      check_queue <= choice_queue;
      check_ncells <= choice_ncells;
      for (int q = 0; q < NQ; q++)
        check_target[q] <= choice_queue == QUEUE_W'(q);
    end
  end

  // CHECK
  // The queue admitted at the last edge has its open flag set one edge
  // late, so it is compared here by number.
  always_comb begin
    open_hit = committed_valid && committed_queue == check_queue;
    unread_hit = '0;
    limit_hit = '0;
    for (int q = 0; q < NQ; q++) begin
      if (check_target[q]) begin
        open_hit = open_hit | open[q];
        unread_hit = unread_hit | unread[q*10 +: 10];
        limit_hit = limit_hit | cell_limit[q*CELL_LIMIT_W +: CELL_LIMIT_W];
      end
    end
  end

  assign room = 11'(unread_hit) + 11'(check_ncells) <= 11'(limit_hit);
  assign space = 11'(check_ncells) + (committed_valid ? 11'(committed_ncells) : 11'd0) <= unreserved;
  assign commit = check_valid && !open_hit && room && space;

  // RESERVATION
  // A packet's cells leave the count one edge after its admission, so the
  // space test above adds those of the packet admitted at the last edge. A
  // freed row counts one edge after the bitmap takes it back, and a write
  // uses a row and its reservation together.
  always_ff @(posedge clock) begin
    if (!rst_n)
      unreserved <= 11'(POOL_CELLS);
    else if (committed_valid)
      unreserved <= unreserved + 11'(freed) - 11'(committed_ncells);
    else
      unreserved <= unreserved + 11'(freed);
  end

  // ADMITTED PACKETS
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      admitted <= '0;
      committed_valid <= 1'b0;
      committed_ingress <= '0;
      committed_queue <= '0;
      committed_ncells <= '0;
    end else begin
      admitted <= (admitted & ~last_taken) | (commit ? check_ingress : '0);
      committed_valid <= commit;
      committed_ingress <= check_ingress;
      committed_queue <= check_queue;
      committed_ncells <= check_ncells;
    end
  end

endmodule
