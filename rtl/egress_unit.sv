// Egress side of one adapter: two packet contexts, cell reads, cell FIFO and beat serializer.
module egress_unit
  import huasco_pkg::*;
#(
  parameter int ADAPTER = 0,
  parameter int PATHS = 16
) (
  input  logic                     clock,
  input  logic                     rst_n,
  input  logic                     port_first,
  input  logic                     port_end,

  // SCHEDULER
  output logic                     ctx_free,
  input  logic                     pick_valid,
  input  logic [PATH_FIELD_W-1:0]  pick_path,

  // HEAD DESCRIPTOR READ
  output logic                     head_req,
  output logic [QUEUE_W-1:0]       head_queue,
  input  logic                     head_grant,
  input  logic                     head_rsp_valid,
  input  logic [CELL_ADDR_W-1:0]   head_rsp_addr,
  input  logic [NCELLS_W-1:0]      head_rsp_ncells,

  // CELL READ
  output logic                     rd_req,
  output logic [CELL_ADDR_W-1:0]   rd_addr,
  output logic [QUEUE_W-1:0]       rd_queue,
  output logic                     rd_last,
  input  logic                     rd_grant,
  input  logic                     link_rsp_valid,
  input  logic [CELL_ADDR_W-1:0]   link_rsp_addr,
  input  logic                     data_rsp_valid,
  input  logic [CELL_W-1:0]        data_rsp,

  // BEATS TO THE PORT
  output logic                     obeat_valid,
  output logic [BEAT_W-1:0]        obeat_data,
  output logic                     obeat_sop,
  output logic                     obeat_eop,
  input  logic                     port_loaded
);

  // Four cells keep a lane port busy with a read grant every third cycle, and
  // three keep a protocol port busy with one every sixth.
  localparam int CELLS = ADAPTER < LANE_ADAPTERS ? 4 : 3;
  localparam int SLOT_W = $clog2(CELLS);
  localparam int FILL_W = $clog2(CELLS + 1);
  localparam logic [QUEUE_W-1:0] QUEUE_BASE = QUEUE_W'(ADAPTER * PATHS);

  typedef enum logic [2:0] {
    IDLE,
    HEAD,         // head request pending
    HEAD_WAIT,    // head granted, response due
    READ,         // next cell address known
    LINK          // cell granted, link due
  } ctx_state_t;

  // CONTEXTS
  ctx_state_t               state [2];
  logic [PATH_FIELD_W-1:0]  path [2];
  logic [CELL_ADDR_W-1:0]   addr [2];
  logic [NCELLS_W-1:0]      left [2];       // cells still to request
  logic                     pick_ptr;       // context that takes the next pick
  logic                     head_ptr;       // context of the next head request
  logic                     rsp_ptr;        // context of the next head response
  logic                     send_ptr;       // context that reads cells

  // CELL FIFO
  logic [CELL_W-1:0]        slot [CELLS];
  logic [SLOT_W-1:0]        write_slot;
  logic [SLOT_W-1:0]        read_slot;
  logic [FILL_W-1:0]        reserved;       // cells stored or in flight
  logic [FILL_W-1:0]        stored;
  logic                     room;
  logic                     pop;

  // REQUESTS
  logic                     head_take;
  logic                     rd_take;

  assign ctx_free = state[pick_ptr] == IDLE;

  assign head_req = state[head_ptr] == HEAD;
  assign head_queue = QUEUE_BASE + QUEUE_W'(path[head_ptr]);
  assign head_take = head_req && head_grant;

  // The next cell is requested in the cycle its link returns, with the address
  // taken straight from the link, so a context can read a cell every second
  // cycle. Only the sending context waits for a link, so link_rsp_valid needs
  // no state decode here.
  assign room = reserved < FILL_W'(CELLS);
  assign rd_req = (state[send_ptr] == READ || link_rsp_valid) && room;
  assign rd_addr = link_rsp_valid ? link_rsp_addr : addr[send_ptr];
  assign rd_queue = QUEUE_BASE + QUEUE_W'(path[send_ptr]);
  assign rd_last = left[send_ptr] <= NCELLS_W'(1);
  assign rd_take = rd_req && rd_grant;

  // CONTEXT STATE
  for (genvar c = 0; c < 2; c++) begin : g_ctx
    always_ff @(posedge clock) begin
      if (!rst_n) begin
        state[c] <= IDLE;
        left[c] <= '0;
      end else begin
        if (pick_valid && pick_ptr == 1'(c))
          state[c] <= HEAD;
        if (head_take && head_ptr == 1'(c))
          state[c] <= HEAD_WAIT;
        if (head_rsp_valid && rsp_ptr == 1'(c)) begin
          state[c] <= READ;
          left[c] <= head_rsp_ncells;
        end
        // A grant in the cycle in which the link returns overrides the step to READ.
        if (link_rsp_valid && send_ptr == 1'(c))
          state[c] <= READ;
        if (rd_take && send_ptr == 1'(c)) begin
          state[c] <= rd_last ? IDLE : LINK;
          left[c] <= left[c] - 1'b1;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (pick_valid && pick_ptr == 1'(c))
        path[c] <= pick_path;
      if (head_rsp_valid && rsp_ptr == 1'(c))
        addr[c] <= head_rsp_addr;
      if (link_rsp_valid && send_ptr == 1'(c))
        addr[c] <= link_rsp_addr;
    end
  end

  link_of_sender: assert property (@(posedge clock) disable iff (!rst_n)
    link_rsp_valid |-> state[send_ptr] == LINK);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      pick_ptr <= 1'b0;
      head_ptr <= 1'b0;
      rsp_ptr <= 1'b0;
      send_ptr <= 1'b0;
    end else begin
      if (pick_valid)
        pick_ptr <= !pick_ptr;
      if (head_take)
        head_ptr <= !head_ptr;
      if (head_rsp_valid)
        rsp_ptr <= !rsp_ptr;
      if (rd_take && rd_last)
        send_ptr <= !send_ptr;
    end
  end

  // CELL FIFO
  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] index);
    return index == SLOT_W'(CELLS - 1) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clock) begin
    if (data_rsp_valid)
      slot[write_slot] <= data_rsp;
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      reserved <= '0;
      stored <= '0;
    end else begin
      if (data_rsp_valid)
        write_slot <= next_slot(write_slot);
      if (pop)
        read_slot <= next_slot(read_slot);
      if (rd_take && !pop)
        reserved <= reserved + 1'b1;
      else if (pop && !rd_take)
        reserved <= reserved - 1'b1;
      if (data_rsp_valid && !pop)
        stored <= stored + 1'b1;
      else if (pop && !data_rsp_valid)
        stored <= stored - 1'b1;
    end
  end

  // SERIALIZER
  // The port takes obeat at its edge and reports it in the next port_first
  // cycle. The next beat is loaded at the end of that cycle, so it is stable
  // for a whole core cycle before the next lane edge. Loading it a cycle later
  // would let a lane port take the same beat twice.
  logic                 taken;
  logic                 load;
  logic                 available;
  logic                 odd;            // next beat is the odd half of the head cell
  logic                 in_packet;      // next beat continues a packet
  logic [4:0]           remain;         // beats of the packet after obeat
  logic [CELL_W-1:0]    head_cell;
  logic [7:0]           length;
  logic                 next_eop;

  assign taken = port_first && port_loaded;
  // A cell that arrives at an empty FIFO is also offered at once, which saves
  // a cycle of the first-beat latency. It is written into its slot as well,
  // in case only its even beat leaves now.
  assign available = stored != '0 || data_rsp_valid;
  // A beat that starts while the port is empty is loaded only at an edge that
  // is not a port edge, so the port register always samples a stable value.
  assign load = ((!obeat_valid && !port_end) || taken) && available;
  always_comb begin
    head_cell = slot[0];
    for (int i = 1; i < CELLS; i++)
      if (read_slot == SLOT_W'(i))
        head_cell = slot[i];
    if (stored == '0)
      head_cell = data_rsp;
  end
  assign length = head_cell[HDR_LENGTH_MSB:HDR_LENGTH_LSB];
  // A Length below 13 fits the header beat, and (Length + 3) / 16 beats follow it.
  assign next_eop = in_packet ? remain == 5'd1 : length < 8'd13;
  assign pop = load && (odd || next_eop);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      obeat_valid <= 1'b0;
      obeat_sop <= 1'b0;
      obeat_eop <= 1'b0;
      odd <= 1'b0;
      in_packet <= 1'b0;
      remain <= '0;
    end else if (load) begin
      obeat_valid <= 1'b1;
      obeat_sop <= !in_packet;
      obeat_eop <= next_eop;
      odd <= !pop;
      in_packet <= !next_eop;
      remain <= in_packet ? remain - 1'b1 : 5'(({1'b0, length} + 9'd3) >> 4);
    end else if (taken) begin
      obeat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (load)
      obeat_data <= odd ? head_cell[CELL_W-1:BEAT_W] : head_cell[BEAT_W-1:0];
  end

endmodule
