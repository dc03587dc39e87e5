// Four-entry queue of head descriptor writes from the ingress and egress sides.
module head_write_queue #(
  parameter int QUEUE_W = 7,
  parameter int HEAD_W = 14
) (
  input  logic               clock,
  input  logic               rst_n,
  input  logic               egress_valid,
  input  logic [QUEUE_W-1:0] egress_queue,
  input  logic [HEAD_W-1:0]  egress_head,
  input  logic               ingress_valid,
  input  logic [QUEUE_W-1:0] ingress_queue,
  input  logic [HEAD_W-1:0]  ingress_head,
  output logic               write_valid,     // entry 0 is written at this edge
  output logic [QUEUE_W-1:0] write_queue,
  output logic [HEAD_W-1:0]  write_head,
  output logic [2:0]         remaining,       // entries 1 to 3 in use, kept after this cycle's write
  output logic               release_valid,   // an entry becomes entry 0 at this edge
  output logic [QUEUE_W-1:0] release_queue
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]   entry_valid;
  logic [QUEUE_W-1:0] entry_queue [DEPTH];
  logic [HEAD_W-1:0]  entry_head [DEPTH];
  logic [2:0]         kept;
  logic [2:0]         egress_slot;
  logic [2:0]         ingress_slot;
  logic [DEPTH-1:0]   shifted_valid;
  logic [QUEUE_W-1:0] shifted_queue [DEPTH];
  logic [HEAD_W-1:0]  shifted_head [DEPTH];

  assign write_valid = entry_valid[0];
  assign write_queue = entry_queue[0];
  assign write_head = entry_head[0];
  assign remaining = entry_valid[3:1];

  // PLACES OF THE PUSHES
  // Entry 0 is written every cycle it is valid, so the rest move down by one.
  assign kept = 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(entry_valid[3]);
  assign egress_slot = kept;
  assign ingress_slot = kept + 3'(egress_valid);

  // NEXT ENTRY 0
  assign release_valid = entry_valid[1] || egress_valid || ingress_valid;
  assign release_queue = entry_valid[1] ? entry_queue[1] : (egress_valid ? egress_queue : ingress_queue);

  // ENTRIES
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      shifted_valid[k] = (k < DEPTH - 1) ? entry_valid[(k+1) % DEPTH] : 1'b0;
      shifted_queue[k] = entry_queue[(k+1) % DEPTH];
      shifted_head[k] = entry_head[(k+1) % DEPTH];
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        entry_queue[k] <= '0;
        entry_head[k] <= '0;
      end
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (egress_valid && egress_slot == 3'(k)) begin
          entry_valid[k] <= 1'b1;
          entry_queue[k] <= egress_queue;
          entry_head[k] <= egress_head;
        end else if (ingress_valid && ingress_slot == 3'(k)) begin
          entry_valid[k] <= 1'b1;
          entry_queue[k] <= ingress_queue;
          entry_head[k] <= ingress_head;
        end else begin
          entry_valid[k] <= shifted_valid[k];
          entry_queue[k] <= shifted_queue[k];
          entry_head[k] <= shifted_head[k];
        end
      end
    end
  end

  // The read side holds back last cells while a push could find no entry.
  no_overflow: assert property (@(posedge clock) disable iff (!rst_n)
    ingress_valid |-> ingress_slot < 3'(DEPTH));

endmodule
