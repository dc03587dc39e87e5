// Ingress side of one adapter: beat capture, header check, lookup and cell assembly.
module ingress_unit
  import huasco_pkg::*;
#(
  parameter int ADAPTER = 0,
  parameter int PATHS = 16
) (
  input  logic                     clock,
  input  logic                     rst_n,

  // PORT
  input  logic                     port_first,
  input  logic                     beat_valid,
  input  logic [BEAT_W-1:0]        beat_data,
  input  logic                     beat_sop,
  input  logic                     beat_eop,
  output logic                     space,

  // LOOKUP
  output logic                     lookup_req,
  output logic [4:0]               lookup_hopid,
  input  logic                     lookup_grant,
  input  logic                     lookup_rsp_valid,
  input  logic                     lookup_rsp_drop,
  input  logic [1:0]               lookup_rsp_reason,
  input  logic [10:0]              lookup_rsp_hopid,
  input  logic [QUEUE_W-1:0]       lookup_rsp_queue,

  // CELLS
  output logic                     cell_valid,
  output logic                     cell_early,     // a routed first cell is being assembled
  output logic                     cell_routed,    // the first cell in assembly is routed at this edge
  output logic                     cell_routed_full, // and complete at this edge
  output logic [CELL_W-1:0]        cell_data,
  output logic [QUEUE_W-1:0]       cell_queue,
  output logic                     cell_sop,
  output logic                     cell_eop,
  output logic [NCELLS_W-1:0]      cell_ncells,
  input  logic                     cell_take,
  output logic                     next_early,     // the next packet's routed first beat waits behind a last cell
  output logic [QUEUE_W-1:0]       next_queue,
  output logic [NCELLS_W-1:0]      next_ncells,
  output logic                     next_routed,    // the next packet's first beat is routed at this edge

  // STATISTICS
  output logic [DROP_REASONS-1:0]  drop_event,
  output logic                     pad_event,
  output logic                     trunc_event
);

  localparam bit LANE = ADAPTER < LANE_ADAPTERS;
  localparam int FIFO_BEATS = 4;
  // At most one request waits for each packet whose first beat is in the beat FIFO or the cell register.
  localparam int REQUESTS = FIFO_BEATS + 1;
  localparam int TAG_W = 3;   // tells apart the five packets that can be in the unit
  localparam int TAGS = 1 << TAG_W;

  typedef enum logic [1:0] {
    IDLE,       // between packets
    OPEN,       // Length not reached
    COMPLETE,   // Length reached, eop not seen
    EXCESS      // beats past the Length are dropped
  } packet_state_t;

  // The Length fields and the resolution fields are used on first beats only.
  typedef struct packed {
    logic [4:0]         last_beat;
    logic [3:0]         last_bytes;   // bytes used in the last beat, 0 for all 16
    logic               sop;
    logic               eop;
    logic [TAG_W-1:0]   tag;
    logic               resolved;
    logic               drop;
    logic [1:0]         reason;
    logic [QUEUE_W-1:0] path_queue;
  } beat_status_t;

  // BEATS AND CELLS FROM THE LENGTH
  // The last beat index is (Length + 3) / 16, and the cells after the first are half of it.
  function automatic logic [4:0] last_beat_of(input logic [7:0] length);
    return 5'(({1'b0, length} + 9'd3) >> 4);
  endfunction

  // BYTES KEPT IN THE LAST BEAT
  function automatic logic [15:0] byte_mask(input logic [3:0] used);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++)
      mask[i] = used == 4'd0 || 4'(i) < used;
    return mask;
  endfunction

  // CAPTURE
  // The port register is stable for the whole first cycle, so this is a plain one-cycle crossing.
  logic               capture;
  logic               capture_start;
  logic [TAG_W-1:0]   next_tag;
  beat_status_t       capture_status;

  assign capture = port_first && beat_valid;
  assign capture_start = capture && beat_sop;

  always_comb begin
    capture_status = '0;
    capture_status.last_beat = last_beat_of(beat_data[HDR_LENGTH_MSB:HDR_LENGTH_LSB]);
    capture_status.last_bytes = beat_data[HDR_LENGTH_LSB+3:HDR_LENGTH_LSB] + 4'd4;
    capture_status.sop = beat_sop;
    capture_status.eop = beat_eop;
    capture_status.tag = next_tag;
    // A HopID of 32 or more is dropped here and never looked up.
    capture_status.resolved = beat_sop && beat_data[HDR_HOPID_MSB:HDR_HOPID_LSB+5] != '0;
    capture_status.drop = capture_status.resolved;
    capture_status.reason = 2'(DROP_HOPID_RANGE);
  end

  always_ff @(posedge clock) begin
    if (!rst_n)
      next_tag <= '0;
    else if (capture_start)
      next_tag <= next_tag + 1'b1;
  end

  // HEADER CHECK
  logic               header_pending;
  logic [TAG_W-1:0]   header_tag;
  logic [31:0]        header_word;
  logic [TAGS-1:0]    hec_ok;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      header_tag <= '0;
      hec_ok <= '1;
    end else begin
      header_pending <= capture_start;
      if (capture_start)
        header_tag <= next_tag;
      if (header_pending)
        hec_ok[header_tag] <= header_hec(header_word[31:8]) == header_word[HDR_HEC_MSB:HDR_HEC_LSB];
    end
  end

  always_ff @(posedge clock) begin
    if (capture_start)
      header_word <= beat_data[31:0];
  end

  // LOOKUP REQUESTS
  // Both FIFOs are rings, so the late lookup_grant and cell_take move only pointers and never reach
  // the write enables of the entries.
  logic [2:0]         request_head;
  logic [2:0]         request_tail;
  logic [2:0]         request_count;
  logic [2:0]         request_count_next;
  logic [4:0]         request_hopid [REQUESTS];
  logic [TAG_W-1:0]   request_tag [REQUESTS];
  logic [TAG_W-1:0]   head_request_tag;
  logic               request_push;
  logic               request_pop;

  function automatic logic [2:0] request_after(input logic [2:0] slot);
    return slot == 3'(REQUESTS - 1) ? 3'd0 : slot + 3'd1;
  endfunction

  assign request_push = capture_start && !capture_status.resolved;
  assign request_pop = lookup_grant && lookup_req;
  assign request_count_next = request_count + 3'(request_push) - 3'(request_pop);

  // An empty ring passes the captured header straight to the lookup, which
  // saves a cycle of the first-beat latency.
  assign lookup_req = request_count != '0 || request_push;

  always_comb begin
    lookup_hopid = beat_data[HDR_HOPID_LSB+4:HDR_HOPID_LSB];
    head_request_tag = next_tag;
    if (request_count != '0) begin
      lookup_hopid = '0;
      head_request_tag = '0;
      for (int i = 0; i < REQUESTS; i++) begin
        if (request_head == 3'(i)) begin
          lookup_hopid = request_hopid[i];
          head_request_tag = request_tag[i];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
    end else begin
      if (request_push)
        request_tail <= request_after(request_tail);
      if (request_pop)
        request_head <= request_after(request_head);
      request_count <= request_count_next;
    end
  end

  always_ff @(posedge clock) begin
    if (request_push) begin
      request_hopid[request_tail] <= beat_data[HDR_HOPID_LSB+4:HDR_HOPID_LSB];
      request_tag[request_tail] <= next_tag;
    end
  end

  // The response comes exactly two cycles after the grant, so the granted tag is simply delayed.
  logic [TAG_W-1:0]   granted_tag [2];
  logic [4:0]         granted_hopid [2];

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      granted_tag[0] <= '0;
      granted_tag[1] <= '0;
      granted_hopid[0] <= '0;
      granted_hopid[1] <= '0;
    end else begin
      granted_tag[0] <= head_request_tag;
      granted_tag[1] <= granted_tag[0];
      granted_hopid[0] <= lookup_hopid;
      granted_hopid[1] <= granted_hopid[0];
    end
  end

  // LOOKUP RESPONSE
  // The HEC is linear, so the new HEC is the old one plus the HEC of the HopID change.
  logic [TAG_W-1:0]   response_tag;
  logic               response_drop;
  logic [7:0]         response_hec_change;

  assign response_tag = granted_tag[1];
  assign response_drop = lookup_rsp_drop || !hec_ok[response_tag];
  assign response_hec_change = header_hec({5'b0, lookup_rsp_hopid ^ {6'b0, granted_hopid[1]}, 8'b0});

  // BEAT FIFO
  beat_status_t          fifo_status [FIFO_BEATS];
  logic [BEAT_W-1:0]     fifo_data [FIFO_BEATS];
  logic [FIFO_BEATS-1:0] head_select;   // one-hot head for the status fields
  logic [FIFO_BEATS-1:0] data_select;   // the same, for the data
  logic [1:0]            fifo_tail;
  logic [2:0]            fifo_count;
  logic [FIFO_BEATS-1:0] fifo_response;
  logic                  consume;

  always_comb begin
    for (int i = 0; i < FIFO_BEATS; i++)
      fifo_response[i] = lookup_rsp_valid && fifo_status[i].sop && !fifo_status[i].resolved
                         && fifo_status[i].tag == response_tag;
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      head_select <= FIFO_BEATS'(1);
      data_select <= FIFO_BEATS'(1);
      fifo_tail <= '0;
      fifo_count <= '0;
      for (int i = 0; i < FIFO_BEATS; i++)
        fifo_status[i] <= '0;
    end else begin
      if (capture)
        fifo_tail <= fifo_tail + 1'b1;
      if (consume) begin
        head_select <= {head_select[FIFO_BEATS-2:0], head_select[FIFO_BEATS-1]};
        data_select <= {data_select[FIFO_BEATS-2:0], data_select[FIFO_BEATS-1]};
      end
      fifo_count <= fifo_count + 3'(capture) - 3'(consume);
      for (int i = 0; i < FIFO_BEATS; i++) begin
        // A consumed entry may still match a response, which is harmless since it is written before
        // it is read again.
        if (capture && fifo_tail == 2'(i)) begin
          fifo_status[i] <= capture_status;
        end else if (fifo_response[i]) begin
          fifo_status[i].resolved <= 1'b1;
          fifo_status[i].drop <= response_drop;
          fifo_status[i].reason <= lookup_rsp_reason;
          fifo_status[i].path_queue <= lookup_rsp_queue;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < FIFO_BEATS; i++) begin
      if (capture && fifo_tail == 2'(i)) begin
        fifo_data[i] <= beat_data;
      end else if (fifo_response[i]) begin
        fifo_data[i][HDR_HOPID_MSB:HDR_HOPID_LSB] <= lookup_rsp_hopid;
        fifo_data[i][HDR_HEC_MSB:HDR_HEC_LSB] <= fifo_data[i][HDR_HEC_MSB:HDR_HEC_LSB] ^ response_hec_change;
      end
    end
  end

  // SPACE
  // A lane port decides in its first cycle, with the beat of this edge and the one already allowed
  // still to come. A protocol port decides in its third cycle, when this edge's beat is in the FIFO.
  logic       decide;
  logic [1:0] first_delay;
  logic       space_before;
  logic [2:0] beats_due;
  logic       space_next;

  assign decide = LANE ? port_first : first_delay[1];
  assign beats_due = LANE ? 3'd1 + 3'(space) + 3'(space_before) : 3'd1 + 3'(space);
  assign space_next = fifo_count + beats_due <= 3'(FIFO_BEATS);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      first_delay <= '0;
      space <= 1'b0;
      space_before <= 1'b0;
    end else begin
      first_delay <= {first_delay[0], port_first};
      if (decide) begin
        space <= space_next;
        space_before <= space;
      end
    end
  end

  // HEAD BEAT
  // Two copies of the head pointer keep the select fanout low on the path into the cell register.
  // The head takes this cycle's lookup response as it leaves.
  logic                   head_valid;
  beat_status_t           head_stored;
  beat_status_t           head_status;
  logic [BEAT_W-1:0]      head_data;
  logic [4:0]             head_last_beat;
  logic [NCELLS_W-1:0]    head_cells_after;
  logic                   head_single;
  logic [15:0]            head_mask;
  logic                   head_last;
  logic [15:0]            keep_mask;
  logic [BEAT_W-1:0]      head_beat;

  // PACKET IN ASSEMBLY
  packet_state_t          packet_state;
  logic [4:0]             beat_index;
  logic [4:0]             last_beat;
  logic [NCELLS_W-1:0]    cells_after;   // cells after the one being built
  logic [15:0]            last_mask;
  logic [TAG_W-1:0]       packet_tag;
  logic                   packet_resolved;
  logic                   packet_drop;
  logic [1:0]             packet_reason;
  logic                   packet_padded;
  logic                   packet_truncated;

  assign head_valid = fifo_count != '0;

  always_comb begin
    head_stored = '0;
    head_data = '0;
    for (int i = 0; i < FIFO_BEATS; i++) begin
      if (head_select[i])
        head_stored = head_stored | fifo_status[i];
      if (data_select[i])
        head_data = head_data | fifo_data[i];
    end
    head_status = head_stored;
    if (|(fifo_response & head_select)) begin
      head_status.resolved = 1'b1;
      head_status.drop = response_drop;
      head_status.reason = lookup_rsp_reason;
      head_status.path_queue = lookup_rsp_queue;
      head_data[HDR_HOPID_MSB:HDR_HOPID_LSB] = lookup_rsp_hopid;
      head_data[HDR_HEC_MSB:HDR_HEC_LSB] = head_data[HDR_HEC_MSB:HDR_HEC_LSB] ^ response_hec_change;
    end
  end

  assign head_last_beat = head_status.last_beat;
  assign head_cells_after = NCELLS_W'(head_last_beat[4:1]);
  assign head_single = head_last_beat == 5'd0;
  assign head_mask = byte_mask(head_status.last_bytes);
  assign head_last = head_status.sop ? head_single : beat_index == last_beat;
  assign keep_mask = !head_last ? '1 : head_status.sop ? head_mask : last_mask;

  always_comb begin
    for (int i = 0; i < 16; i++)
      head_beat[8*i +: 8] = head_data[8*i +: 8] & {8{keep_mask[i]}};
  end

  // CELL REGISTER
  logic                   cell_full;
  logic                   cell_half;     // even beat in, odd beat awaited
  logic [NCELLS_W-1:0]    pad_left;      // zero cells still to follow this one
  logic                   packet_dropped;
  logic                   response_here;
  logic                   discard;
  logic                   leave;

  assign packet_dropped = packet_resolved && packet_drop;
  assign response_here = lookup_rsp_valid && !packet_resolved && response_tag == packet_tag;
  assign discard = packet_dropped && (cell_full || cell_half);
  assign leave = cell_valid && cell_take;

  // NEXT PACKET
  // A next packet for the queue of the current one is not offered, since that queue stays open until
  // the last cell is written and every check would be refused.
  assign next_early = cell_valid && cell_eop && head_valid && head_stored.sop && head_stored.resolved
                      && !head_stored.drop && head_stored.path_queue != cell_queue;
  assign next_queue = head_stored.path_queue;
  assign next_ncells = NCELLS_W'(head_stored.last_beat[4:1]) + 1'b1;

  // ROUTED AT THIS EDGE
  // A first cell or next packet is offered in the cycle of its lookup response, one cycle ahead of the
  // stored flags above. The queue is the response's own, which the admission takes from the lookup.
  assign cell_routed = response_here && !response_drop && cell_sop && (cell_full || cell_half);
  assign cell_routed_full = response_here && !response_drop && cell_sop && cell_full;
  assign next_routed = cell_valid && cell_eop && head_valid && head_stored.sop && !head_stored.resolved
                       && |(fifo_response & head_select) && !response_drop && lookup_rsp_queue != cell_queue;

  // ASSEMBLY
  // Both outcomes are worked out ahead, so the late cell_take only picks one of them.
  typedef struct packed {
    logic                consume;
    logic                start;
    logic                load_even;
    logic                load_odd;
    logic                make_pad;
    logic                pad_found;
    logic                trunc_found;
    logic                full;
    logic                half;
    logic                sop;
    logic                eop;
    logic [NCELLS_W-1:0] pad_left;
    packet_state_t       state;
    logic [4:0]          beat_index;
    logic [NCELLS_W-1:0] cells_after;
  } assembly_t;

  assembly_t plan [2];
  assembly_t step;

  always_comb begin
    for (int variant = 0; variant < 2; variant++) begin
      logic leaving;
      logic free;
      assembly_t result;

      leaving = variant == 1;
      free = (!cell_full && !cell_half) || (leaving && pad_left == '0);
      result = '0;
      result.full = cell_full;
      result.half = cell_half;
      result.sop = cell_sop;
      result.eop = cell_eop;
      result.pad_left = pad_left;
      result.state = packet_state;
      result.beat_index = beat_index;
      result.cells_after = cells_after;

      // OUTPUT SIDE
      if (discard) begin
        result.full = 1'b0;
        result.half = 1'b0;
        result.pad_left = '0;
      end else if (leaving) begin
        if (pad_left != '0) begin
          result.make_pad = 1'b1;
          result.sop = 1'b0;
          result.eop = pad_left == NCELLS_W'(1);
          result.pad_left = pad_left - 1'b1;
        end else begin
          result.full = 1'b0;
        end
      end

      // HEAD BEAT
      if (head_valid) begin
        if (head_status.sop && packet_state == OPEN && !packet_dropped) begin
          // A first beat ends the open packet as an early eop would, and waits for the next cycle.
          if (cell_half) begin
            result.full = 1'b1;
            result.half = 1'b0;
            result.eop = cells_after == '0;
            result.pad_left = cells_after;
            result.state = IDLE;
            result.pad_found = 1'b1;
          end else if (free) begin
            result.make_pad = 1'b1;
            result.full = 1'b1;
            result.half = 1'b0;
            result.sop = 1'b0;
            result.eop = cells_after == NCELLS_W'(1);
            result.pad_left = cells_after - 1'b1;
            result.state = IDLE;
            result.pad_found = 1'b1;
          end
        end else if (head_status.sop) begin
          if (free) begin
            result.consume = 1'b1;
            result.start = 1'b1;
            result.load_even = 1'b1;
            result.sop = 1'b1;
            result.beat_index = 5'd1;
            result.cells_after = head_cells_after;
            if (head_single) begin
              result.full = 1'b1;
              result.half = 1'b0;
              result.eop = 1'b1;
              result.pad_left = '0;
              result.state = head_status.eop ? IDLE : COMPLETE;
            end else if (head_status.eop) begin
              result.full = 1'b1;
              result.half = 1'b0;
              result.eop = head_cells_after == '0;
              result.pad_left = head_cells_after;
              result.state = IDLE;
              result.pad_found = 1'b1;
            end else begin
              result.full = 1'b0;
              result.half = 1'b1;
              result.state = OPEN;
            end
          end
        end else begin
          case (packet_state)
            IDLE: begin
              result.consume = 1'b1;
            end

            COMPLETE: begin
              result.consume = 1'b1;
              result.trunc_found = 1'b1;
              result.state = head_status.eop ? IDLE : EXCESS;
            end

            EXCESS: begin
              result.consume = 1'b1;
              if (head_status.eop)
                result.state = IDLE;
            end

            OPEN: begin
              if (packet_dropped) begin
                result.consume = 1'b1;
                if (head_status.eop)
                  result.state = IDLE;
              end else if (!beat_index[0]) begin
                if (free) begin
                  result.consume = 1'b1;
                  result.load_even = 1'b1;
                  result.sop = 1'b0;
                  result.beat_index = beat_index + 1'b1;
                  result.cells_after = cells_after - 1'b1;
                  if (head_last) begin
                    result.full = 1'b1;
                    result.half = 1'b0;
                    result.eop = 1'b1;
                    result.pad_left = '0;
                    result.state = head_status.eop ? IDLE : COMPLETE;
                  end else if (head_status.eop) begin
                    result.full = 1'b1;
                    result.half = 1'b0;
                    result.eop = cells_after == NCELLS_W'(1);
                    result.pad_left = cells_after - 1'b1;
                    result.state = IDLE;
                    result.pad_found = 1'b1;
                  end else begin
                    result.full = 1'b0;
                    result.half = 1'b1;
                  end
                end
              end else if (cell_half) begin
                result.consume = 1'b1;
                result.load_odd = 1'b1;
                result.full = 1'b1;
                result.half = 1'b0;
                result.beat_index = beat_index + 1'b1;
                if (head_last) begin
                  result.eop = 1'b1;
                  result.pad_left = '0;
                  result.state = head_status.eop ? IDLE : COMPLETE;
                end else if (head_status.eop) begin
                  result.eop = cells_after == '0;
                  result.pad_left = cells_after;
                  result.state = IDLE;
                  result.pad_found = 1'b1;
                end else begin
                  result.eop = 1'b0;
                  result.pad_left = '0;
                end
              end
            end

            default: ;
          endcase
        end
      end

      plan[variant] = result;
    end
  end

  assign step = leave ? plan[1] : plan[0];
  assign consume = step.consume;

  // PACKET RESOLUTION
  logic                   resolved_next;
  logic                   drop_next;
  logic                   padded_next;
  logic                   truncated_next;
  logic                   patch_cell;

  always_comb begin
    if (step.start) begin
      resolved_next = head_status.resolved;
      drop_next = head_status.drop;
      padded_next = step.pad_found;
      truncated_next = 1'b0;
    end else begin
      resolved_next = packet_resolved || response_here;
      drop_next = packet_resolved ? packet_drop : response_drop;
      padded_next = packet_padded || step.pad_found;
      truncated_next = packet_truncated || step.trunc_found;
    end
  end

  // The first cell keeps its input header until the response, then takes the new HopID and HEC.
  assign patch_cell = response_here && cell_sop && (cell_full || cell_half);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      cell_full <= 1'b0;
      cell_half <= 1'b0;
      cell_valid <= 1'b0;
      cell_early <= 1'b0;
      cell_sop <= 1'b0;
      cell_eop <= 1'b0;
      cell_queue <= '0;
      cell_ncells <= '0;
      pad_left <= '0;
      packet_state <= IDLE;
      beat_index <= '0;
      last_beat <= '0;
      cells_after <= '0;
      last_mask <= '0;
      packet_tag <= '0;
      packet_resolved <= 1'b1;   // no packet, so none awaits a response
      packet_drop <= 1'b0;
      packet_reason <= '0;
      packet_padded <= 1'b0;
      packet_truncated <= 1'b0;
    end else begin
      cell_full <= step.full;
      cell_half <= step.half;
      cell_valid <= step.full && resolved_next && !drop_next;
      cell_early <= (step.full || step.half) && step.sop && resolved_next && !drop_next;
      cell_sop <= step.sop;
      cell_eop <= step.eop;
      pad_left <= step.pad_left;
      packet_state <= step.state;
      beat_index <= step.beat_index;
      cells_after <= step.cells_after;
      packet_resolved <= resolved_next;
      packet_drop <= drop_next;
      packet_padded <= padded_next;
      packet_truncated <= truncated_next;
      if (step.start) begin
        last_beat <= head_last_beat;
        last_mask <= head_mask;
        packet_tag <= head_status.tag;
        packet_reason <= head_status.reason;
        cell_queue <= head_status.path_queue;
        cell_ncells <= head_cells_after + 1'b1;
      end else if (response_here) begin
        packet_reason <= lookup_rsp_reason;
        cell_queue <= lookup_rsp_queue;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (step.load_even) begin
      cell_data[BEAT_W-1:0] <= head_beat;
      cell_data[CELL_W-1:BEAT_W] <= '0;
    end else if (step.make_pad) begin
      cell_data <= '0;
    end else begin
      if (step.load_odd)
        cell_data[CELL_W-1:BEAT_W] <= head_beat;
      if (patch_cell) begin
        cell_data[HDR_HOPID_MSB:HDR_HOPID_LSB] <= lookup_rsp_hopid;
        cell_data[HDR_HEC_MSB:HDR_HEC_LSB] <= cell_data[HDR_HEC_MSB:HDR_HEC_LSB] ^ response_hec_change;
      end
    end
  end

  // EVENTS
  // Each count is raised once, when its condition first holds for a forwarded packet.
  logic pad_counted;
  logic trunc_counted;

  assign pad_counted = packet_padded && packet_resolved && !packet_drop && !step.start;
  assign trunc_counted = packet_truncated && packet_resolved && !packet_drop && !step.start;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      drop_event <= '0;
      pad_event <= 1'b0;
      trunc_event <= 1'b0;
    end else begin
      drop_event <= '0;
      if (discard && cell_sop)
        drop_event[hec_ok[packet_tag] ? packet_reason : 2'(DROP_HEC)] <= 1'b1;
      pad_event <= padded_next && resolved_next && !drop_next && !pad_counted;
      trunc_event <= truncated_next && resolved_next && !drop_next && !trunc_counted;
    end
  end

  // CHECKS
  assert property (@(posedge clock) disable iff (!rst_n) capture |-> fifo_count < 3'(FIFO_BEATS))
    else $error("ingress_unit %0d: beat taken with the beat FIFO full", ADAPTER);
  assert property (@(posedge clock) disable iff (!rst_n)
                   packet_state == OPEN && !packet_dropped && beat_index[0] |-> cell_half)
    else $error("ingress_unit %0d: odd beat awaited without an even one", ADAPTER);
  assert property (@(posedge clock) disable iff (!rst_n) request_push |-> request_count != 3'(REQUESTS) || request_pop)
    else $error("ingress_unit %0d: lookup request FIFO overflow", ADAPTER);
  assert property (@(posedge clock) disable iff (!rst_n) lookup_rsp_valid == $past(request_pop, 2))
    else $error("ingress_unit %0d: lookup response out of step with its grant", ADAPTER);
  assert property (@(posedge clock) disable iff (!rst_n)
                   lookup_rsp_valid && !response_drop |-> lookup_rsp_queue < QUEUE_W'(ADAPTERS * PATHS))
    else $error("ingress_unit %0d: lookup queue out of range", ADAPTER);

endmodule
