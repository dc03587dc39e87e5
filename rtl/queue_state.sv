// Counters and flags of one path queue.
module queue_state (
  input  logic       clock,
  input  logic       rst_n,
  input  logic       commit,          // a cell of the queue is committed at this edge
  input  logic       commit_first,    // it is the first cell of its packet
  input  logic       read_hit,        // a cell of the queue is granted for reading
  input  logic       read_last,       // it is the last cell of its packet
  input  logic       pick_hit,        // the queue is picked at this edge
  input  logic       head_queued,     // an ingress head write enters the head write queue
  input  logic       head_released,   // the queue's head write becomes the next one written
  input  logic       open_set,
  input  logic       open_clear,
  output logic [9:0] unread,
  output logic       has_one,         // unread >= 1
  output logic       has_two,         // unread >= 2
  output logic       drained,
  output logic       open,
  output logic       ready
);

  logic       busy;
  logic       head_pending;
  logic [9:0] waiting;
  logic       waiting_any;
  logic       has_three;
  logic       up;
  logic       down;
  logic       writeback;
  logic       drain;
  logic       pending_next;

  // UP-DOWN STEP
  // The toggle masks come from the count alone, so the late up and down
  // inputs (pick, read grant) only pass the last two gates.
  function automatic logic [9:0] step(input logic [9:0] value, input logic increment, input logic decrement);
    logic [9:0] ones_below;
    logic [9:0] zeros_below;
    ones_below[0] = 1'b1;
    zeros_below[0] = 1'b1;
    for (int i = 1; i < 10; i++) begin
      ones_below[i] = ones_below[i-1] & value[i-1];
      zeros_below[i] = zeros_below[i-1] & !value[i-1];
    end
    return value ^ (({10{increment & !decrement}} & ones_below) | ({10{decrement & !increment}} & zeros_below));
  endfunction

  // UNREAD CELLS
  assign up = commit;
  assign down = read_hit;
  assign has_three = (|unread[9:2]) | (unread[1] & unread[0]);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      unread <= '0;
      has_one <= 1'b0;
      has_two <= 1'b0;
    end else begin
      unread <= step(unread, up, down);
      if (up && !down) begin
        has_one <= 1'b1;
        has_two <= has_one;
      end else if (down && !up) begin
        has_one <= has_two;
        has_two <= has_three;
      end
    end
  end

  // WAITING PACKETS
  assign waiting_any = |waiting;

  always_ff @(posedge clock) begin
    if (!rst_n)
      waiting <= '0;
    else
      waiting <= step(waiting, commit && commit_first, pick_hit);
  end

  // END OF A PACKET ON THE READ SIDE
  // A first cell committed in the cycle that reads the last unread cell is
  // already linked behind it, so the read writes the head back instead of
  // draining the queue.
  assign writeback = read_hit && read_last && (has_two || commit);
  assign drain = read_hit && read_last && !has_two && !commit;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      drained <= 1'b1;
      busy <= 1'b0;
      head_pending <= 1'b0;
      open <= 1'b0;
    end else begin
      drained <= (drained && !commit) || drain;
      busy <= pick_hit || (busy && !(read_hit && read_last));
      head_pending <= (head_pending || head_queued || writeback) && !head_released;
      open <= open_set || (open && !open_clear);
    end
  end

  // READY FOR A PICK
  // A read grant only comes while the queue is busy, and ready is then low
  // whatever the read does, so the grant is kept out of this path.
  assign pending_next = (head_pending || head_queued) && !head_released;

  always_ff @(posedge clock) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= (waiting_any || (commit && commit_first)) && !busy && !pending_next && !pick_hit;
  end

endmodule
