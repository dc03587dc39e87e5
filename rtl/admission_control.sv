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
  input  logic [ADAPTERS-1:0]           cell_routed,     // a first cell in assembly is routed at this edge
  input  logic [ADAPTERS-1:0]           cell_routed_full, // and complete at this edge
  input  logic [ADAPTERS-1:0]           cell_sop,
  input  logic [ADAPTERS*QUEUE_W-1:0]   cell_queue,
  input  logic [ADAPTERS*NCELLS_W-1:0]  cell_ncells,
  input  logic [ADAPTERS-1:0]           next_early,      // a next packet waits behind the unit's last cell
  input  logic [ADAPTERS*QUEUE_W-1:0]   next_queue,
  input  logic [ADAPTERS*NCELLS_W-1:0]  next_ncells,
  input  logic [ADAPTERS-1:0]           next_routed,     // a next packet is routed at this edge
  input  logic [QUEUE_W-1:0]            routed_queue,    // queue of the lookup response
  input  logic [ADAPTERS-1:0]           last_taken,      // a packet's last cell is taken at this edge
  input  logic [ADAPTERS-1:0]           held,            // the unit's cell waits in the write bus register
  input  logic                          closing_valid,   // a packet's tail is written at this edge
  input  logic [ADAPTERS-1:0]           closing_ingress,
  input  logic [QUEUE_W-1:0]            closing_queue,
  input  logic [NQ-1:0]                 open,
  input  logic [NQ*10-1:0]              unread,
  input  logic [NQ*CELL_LIMIT_W-1:0]    cell_limit,
  input  logic                          freed,           // a row returns to the pool at this edge
  output logic [ADAPTERS-1:0]           admitted,        // the ingress unit has an admitted packet
  output logic [ADAPTERS-1:0]           admitted_next,   // and its next packet is admitted too
  output logic                          check_valid,     // the checked queue, for the tail read
  output logic [QUEUE_W-1:0]            check_queue,
  output logic                          committed_valid, // admitted at the last edge
  output logic [ADAPTERS-1:0]           committed_ingress,
  output logic                          committed_chained, // the tail read was stale, keep the unit's last cell
  output logic [QUEUE_W-1:0]            committed_queue
);

  logic [10:0]          unreserved;
  logic [NCELLS_W-1:0]  committed_ncells;

  logic [ADAPTERS-1:0]  idle;
  logic [ADAPTERS-1:0]  first;
  logic [ADAPTERS-1:0]  complete;
  logic [ADAPTERS-1:0]  soon;
  logic [ADAPTERS-1:0]  following;
  logic [ADAPTERS-1:0]  candidate;
  logic [ADAPTERS-1:0]  request;
  logic [ADAPTERS-1:0]  choice;
  logic                 choice_routed;
  logic [QUEUE_W-1:0]   choice_queue;
  logic [NCELLS_W-1:0]  choice_ncells;
  logic [ADAPTERS-1:0]  check_ingress;
  logic [NQ-1:0]        check_target;
  logic [NCELLS_W-1:0]  check_ncells;
  logic                 chained;
  logic                 open_hit;
  logic [9:0]           unread_hit;
  logic [CELL_LIMIT_W-1:0] limit_hit;
  logic                 room;
  logic                 space;
  logic                 commit;

  logic [ADAPTERS-1:0]  waiting;         // refused and not yet admitted
  logic [QUEUE_W-1:0]   wait_queue [ADAPTERS];
  logic [NCELLS_W-1:0]  wait_ncells [ADAPTERS];
  logic [ADAPTERS-1:0]  older [ADAPTERS];    // units whose claims are older
  logic [ADAPTERS-1:0]  blockers;
  logic                 queue_claimed;
  logic [6:0]           rows_claimed;

  // CANDIDATE CHOICE
  // A unit whose cell is still held in the write bus register is not
  // checked. Its next packet's tail would otherwise replace the previous
  // cell's address before the held write links to it.
  //
  // Units with a complete first cell and no admitted packet go first, since
  // their cells hold up the write port now. Lane units with half a first cell
  // come next, because their cells complete within a lane edge. Protocol
  // units and next packets behind a last cell come last. A packet routed at
  // this edge is a candidate at once, with the queue of the lookup response,
  // and ranks as complete when its first cell is already complete.
  localparam logic [ADAPTERS-1:0] LANE_UNITS = ADAPTERS'((1 << LANE_ADAPTERS) - 1);

  assign idle = ~held & ~(check_valid ? check_ingress : '0);
  assign first = (cell_valid | cell_early | cell_routed) & cell_sop & ~admitted & idle;
  assign complete = (cell_valid | cell_routed_full) & cell_sop & ~admitted & idle;
  assign soon = first & ~complete & LANE_UNITS;
  assign following = (next_early | next_routed) & admitted & ~admitted_next & idle;
  assign candidate = first | following;
  assign request = (|complete) ? complete : (|soon) ? soon : candidate;

  round_robin_arbiter #(.N(ADAPTERS)) u_choice (
    .clock   (clock),
    .rst_n   (rst_n),
    .request (request),
    .advance (|candidate),
    .grant   (choice)
  );

  always_comb begin
    choice_queue = '0;
    choice_ncells = '0;
    choice_routed = 1'b0;
    for (int i = 0; i < ADAPTERS; i++) begin
      if (choice[i] && admitted[i]) begin
        choice_queue = choice_queue | next_queue[i*QUEUE_W +: QUEUE_W];
        choice_ncells = choice_ncells | next_ncells[i*NCELLS_W +: NCELLS_W];
        choice_routed = choice_routed | next_routed[i];
      end else if (choice[i]) begin
        choice_queue = choice_queue | cell_queue[i*QUEUE_W +: QUEUE_W];
        choice_ncells = choice_ncells | cell_ncells[i*NCELLS_W +: NCELLS_W];
        choice_routed = choice_routed | cell_routed[i];
      end
    end
    if (choice_routed)
      choice_queue = routed_queue;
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
  //
  // A queue whose tail is written at this edge by the checked unit's own
  // packet is still open, but only for that packet, so the check lets it
  // pass. Its open flag clears at this edge, ahead of the new packet's.
  assign chained = closing_valid && closing_queue == check_queue && |(closing_ingress & check_ingress);

  always_comb begin
    open_hit = committed_valid && committed_queue == check_queue;
    unread_hit = '0;
    limit_hit = '0;
    for (int q = 0; q < NQ; q++) begin
      if (check_target[q]) begin
        open_hit = open_hit | (open[q] & !chained);
        unread_hit = unread_hit | unread[q*10 +: 10];
        limit_hit = limit_hit | cell_limit[q*CELL_LIMIT_W +: CELL_LIMIT_W];
      end
    end
  end

  // CLAIMS
  // A refused packet claims its queue and its cells among the unreserved
  // rows until it is admitted. Another unit's packet may take neither unless
  // its own claim is older, so a unit that keeps sending cannot pass a
  // waiting packet for ever. A unit checked without a claim is the youngest.
  always_comb begin
    blockers = waiting & ~check_ingress;
    for (int i = 0; i < ADAPTERS; i++)
      if (check_ingress[i] && waiting[i])
        blockers = waiting & older[i];
    queue_claimed = 1'b0;
    rows_claimed = '0;
    for (int i = 0; i < ADAPTERS; i++) begin
      if (blockers[i] && wait_queue[i] == check_queue)
        queue_claimed = 1'b1;
      if (blockers[i])
        rows_claimed = rows_claimed + 7'(wait_ncells[i]);
    end
  end

  assign room = 11'(unread_hit) + 11'(check_ncells) <= 11'(limit_hit);
  assign space = 11'(check_ncells) + 11'(rows_claimed) + (committed_valid ? 11'(committed_ncells) : 11'd0) <= unreserved;
  assign commit = check_valid && !open_hit && !queue_claimed && room && space;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      waiting <= '0;
      for (int i = 0; i < ADAPTERS; i++) begin
        wait_queue[i] <= '0;
        wait_ncells[i] <= '0;
        older[i] <= '0;
      end
    end else if (check_valid) begin
      for (int i = 0; i < ADAPTERS; i++) begin
        if (check_ingress[i]) begin
          waiting[i] <= !commit;
          wait_queue[i] <= check_queue;
          wait_ncells[i] <= check_ncells;
        end
        // A new claim is younger than every claim held, including those
        // that had counted this unit as older in an earlier wait.
        if (check_ingress[i] && !commit && !waiting[i])
          older[i] <= waiting & ~check_ingress;
        else if (!commit && |(check_ingress & ~waiting))
          older[i] <= older[i] & ~check_ingress;
      end
    end
  end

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
  // A next packet admitted at the edge that takes the last cell ahead of it
  // becomes the current packet at once.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      admitted <= '0;
      admitted_next <= '0;
      committed_valid <= 1'b0;
      committed_ingress <= '0;
      committed_chained <= 1'b0;
      committed_queue <= '0;
      committed_ncells <= '0;
    end else begin
      admitted <= (admitted & ~last_taken) | (admitted_next & last_taken) | (commit ? check_ingress : '0);
      admitted_next <= (admitted_next | (commit ? check_ingress & admitted : '0)) & ~last_taken;
      committed_valid <= commit;
      committed_ingress <= check_ingress;
      committed_chained <= chained;
      committed_queue <= check_queue;
      committed_ncells <= check_ncells;
    end
  end

endmodule
