// Cell pool with its free rows, links, descriptors and path queue state.
module buffer_manager
  import huasco_pkg::*;
#(
  parameter int PATHS = 16,
  localparam int NQ = ADAPTERS * PATHS
) (
  input  logic                              clock,
  input  logic                              rst_n,

  // INGRESS CELLS
  input  logic [ADAPTERS-1:0]               cell_valid,
  input  logic [ADAPTERS-1:0]               cell_early,
  input  logic [ADAPTERS-1:0]               cell_routed,
  input  logic [ADAPTERS-1:0]               cell_routed_full,
  input  logic [ADAPTERS*CELL_W-1:0]        cell_data,
  input  logic [ADAPTERS*QUEUE_W-1:0]       cell_queue,
  input  logic [ADAPTERS-1:0]               cell_sop,
  input  logic [ADAPTERS-1:0]               cell_eop,
  input  logic [ADAPTERS*NCELLS_W-1:0]      cell_ncells,
  output logic [ADAPTERS-1:0]               cell_take,
  input  logic [ADAPTERS-1:0]               next_early,
  input  logic [ADAPTERS*QUEUE_W-1:0]       next_queue,
  input  logic [ADAPTERS*NCELLS_W-1:0]      next_ncells,
  input  logic [ADAPTERS-1:0]               next_routed,
  input  logic [QUEUE_W-1:0]                routed_queue,
  input  logic [NQ*CELL_LIMIT_W-1:0]        cell_limit,

  // PICKS
  output logic [NQ-1:0]                     queue_ready,
  input  logic [ADAPTERS-1:0]               pick_valid,
  input  logic [ADAPTERS*PATH_FIELD_W-1:0]  pick_path,

  // HEAD READS
  input  logic [ADAPTERS-1:0]               head_req,
  input  logic [ADAPTERS*QUEUE_W-1:0]       head_queue,
  output logic [ADAPTERS-1:0]               head_grant,
  output logic [ADAPTERS-1:0]               head_rsp_valid,
  output logic [CELL_ADDR_W-1:0]            head_rsp_addr,
  output logic [NCELLS_W-1:0]               head_rsp_ncells,

  // CELL READS
  input  logic [ADAPTERS-1:0]               rd_req,
  input  logic [ADAPTERS*CELL_ADDR_W-1:0]   rd_addr,
  input  logic [ADAPTERS*QUEUE_W-1:0]       rd_queue,
  input  logic [ADAPTERS-1:0]               rd_last,
  output logic [ADAPTERS-1:0]               rd_grant,
  output logic [ADAPTERS-1:0]               link_rsp_valid,
  output logic [CELL_ADDR_W-1:0]            link_rsp_addr,
  output logic [ADAPTERS-1:0]               data_rsp_valid,
  output logic [CELL_W-1:0]                 data_rsp,

  // STATISTICS
  output logic                              cell_written,
  output logic                              cell_read,
  output logic [POOL_COUNT_W-1:0]           pool_in_use
);

  localparam int HEAD_W = NCELLS_W + CELL_ADDR_W;   // link and head words
  localparam int FIELD_W = 16;                       // link field in a link RAM word
  localparam int PAIRS = BANKS * (BANKS - 1) / 2;    // bank preferences, one for each pair

  // Bit of the bank preference for banks b < a.
  function automatic int pair(input int b, input int a);
    return b * BANKS - b * (b + 1) / 2 + (a - b - 1);
  endfunction

  // PER-QUEUE STATE
  logic [NQ-1:0]      commit_hit;
  logic [NQ-1:0]      read_hit;
  logic [NQ-1:0]      read_last_hit;
  logic [NQ-1:0]      pick_hit;
  logic [NQ-1:0]      head_queued;
  logic [NQ-1:0]      head_released;
  logic [NQ-1:0]      open_set;
  logic [NQ-1:0]      open_clear;
  logic [NQ*10-1:0]   unread;
  logic [NQ-1:0]      has_one;
  logic [NQ-1:0]      has_two;
  logic [NQ-1:0]      drained;
  logic [NQ-1:0]      open;

  // ADMISSION
  logic [ADAPTERS-1:0]  admitted;
  logic [ADAPTERS-1:0]  admitted_next;
  logic                 check_valid;
  logic [QUEUE_W-1:0]   check_queue;
  logic                 committed_valid;
  logic [ADAPTERS-1:0]  committed_ingress;
  logic                 committed_chained;
  logic [QUEUE_W-1:0]   committed_queue;

  // WRITE BUS
  logic [ADAPTERS-1:0]  write_choice;
  logic [CELL_W-1:0]    take_data;
  logic [QUEUE_W-1:0]   take_queue;
  logic                 take_sop;
  logic                 take_eop;
  logic [NCELLS_W-1:0]  take_ncells;
  logic                 write_bus_valid;
  logic [CELL_W-1:0]    write_bus_data;
  logic [QUEUE_W-1:0]   write_bus_queue;
  logic [NQ-1:0]        write_bus_target;
  logic                 write_bus_sop;
  logic                 write_bus_eop;
  logic [NCELLS_W-1:0]  write_bus_ncells;
  logic [ADAPTERS-1:0]  write_bus_ingress;

  // BANK CHOICE
  logic [BANKS-1:0]       bank_ready;
  logic [ROW_W-1:0]       bank_row [BANKS];
  logic [8:0]             bank_free [BANKS];
  logic [BANKS-1:0]       bank_take;
  logic [PAIRS-1:0]       prefer;                  // bit pair(b, a), b < a: bank b has at least as many free rows
  logic [BANKS-1:0]       write_candidate;
  logic [BANKS-1:0]       write_bank_hot;
  logic                   write_slot;
  logic                   write_stall;
  logic                   write_commit;
  logic [BANK_W-1:0]      write_bank;
  logic [ROW_W-1:0]       write_row;
  logic [CELL_ADDR_W-1:0] write_addr;
  logic [CELL_ADDR_W-1:0] previous_addr [ADAPTERS];   // last cell of the unit, or its queue's tail at admission
  logic [CELL_ADDR_W-1:0] previous_hit;
  logic [CELL_ADDR_W-1:0] next_previous [ADAPTERS];   // queue tail of a next packet admitted ahead of the last write
  logic [ADAPTERS-1:0]    next_previous_valid;
  logic [ADAPTERS-1:0]    last_pending;                // a cell before the packet just admitted is not yet written
  logic                   drained_hit;

  // POOL CHANNELS
  logic [1:0]           channel_write;
  logic [1:0]           channel_write_bank;
  logic [ROW_W-1:0]     channel_write_row [2];
  logic [CELL_W-1:0]    channel_wdata [2];
  logic [1:0]           channel_read;
  logic [1:0]           channel_read_bank;
  logic [ROW_W-1:0]     channel_read_row [2];
  logic [CELL_W-1:0]    channel_rdata [2];
  logic [BANKS-1:0]     bank_enable;
  logic [BANKS-1:0]     bank_write;
  logic [ROW_W-1:0]     bank_addr [BANKS];
  logic [CELL_W-1:0]    bank_rdata [BANKS];
  logic [CELL_W-1:0]    east_rdata;

  // READ ARBITER
  logic [PATHS-1:0]       path_hit [ADAPTERS];
  logic [NQ-1:0]          writeback_possible;   // has_two, or the write bus holds a cell of the queue
  logic [ADAPTERS-1:0]    one_hit;
  logic [ADAPTERS-1:0]    two_hit;
  logic [ADAPTERS-1:0]    same_commit;
  logic [ADAPTERS-1:0]    same_write;
  logic [ADAPTERS-1:0]    writeback;
  logic [ADAPTERS-1:0]    may_writeback;
  logic                   writeback_room;
  logic                   writeback_early;
  logic                   writeback_late;
  logic [ADAPTERS-1:0]    read_request;
  logic [CELL_ADDR_W-1:0] grant_addr;
  logic [QUEUE_W-1:0]     grant_queue;
  logic                   grant_last;
  logic                   grant_writeback;

  // READ STAGES
  logic                   read_stage_valid;
  logic [ADAPTERS-1:0]    read_stage_egress;
  logic [CELL_ADDR_W-1:0] read_stage_addr;
  logic [QUEUE_W-1:0]     read_stage_queue;
  logic                   read_stage_last;
  logic                   read_stage_writeback;
  logic                   link_stage_valid;
  logic [ADAPTERS-1:0]    link_stage_egress;
  logic [QUEUE_W-1:0]     link_stage_queue;
  logic                   link_stage_last;
  logic                   link_stage_writeback;
  logic                   link_stage_high;
  logic [1:0]             link_stage_field;
  logic                   link_stage_forward;
  logic [HEAD_W-1:0]      link_stage_forward_head;
  logic [ADAPTERS-1:0]    data_stage_egress [3];
  logic                   data_stage_channel [3];
  logic                   data_stage_bank [3];

  // LINK RAM
  logic                   link_write_valid;
  logic [CELL_ADDR_W-1:0] link_write_cell;
  logic [HEAD_W-1:0]      link_write_head;
  logic [63:0]            link_write_mask;
  logic [63:0]            link_write_data;
  logic [63:0]            link_low_rdata;
  logic [63:0]            link_high_rdata;
  logic [63:0]            link_word;
  logic [HEAD_W-1:0]      link_value;

  // DESCRIPTORS
  logic                   tail_write_valid;
  logic [QUEUE_W-1:0]     tail_write_queue;
  logic [ADAPTERS-1:0]    tail_write_ingress;
  logic [CELL_ADDR_W-1:0] tail_forward_addr;
  logic [CELL_ADDR_W-1:0] tail_value;
  logic [CELL_ADDR_W-1:0] tail_write_addr;
  logic [63:0]            tail_rdata;
  logic                   head_ingress_valid;
  logic                   head_write_valid;
  logic [QUEUE_W-1:0]     head_write_queue;
  logic [HEAD_W-1:0]      head_write_head;
  logic [2:0]             head_remaining;
  logic                   head_release_valid;
  logic [QUEUE_W-1:0]     head_release_queue;
  logic                   head_read_valid;
  logic [QUEUE_W-1:0]     head_read_queue;
  logic [ADAPTERS-1:0]    head_read_egress;
  logic [QUEUE_W-1:0]     head_grant_queue;
  logic [63:0]            head_rdata;

  // ADMISSION
  admission_control #(.NQ(NQ)) u_admission (
    .clock             (clock),
    .rst_n             (rst_n),
    .cell_valid        (cell_valid),
    .cell_early        (cell_early),
    .cell_routed       (cell_routed),
    .cell_routed_full  (cell_routed_full),
    .cell_sop          (cell_sop),
    .cell_queue        (cell_queue),
    .cell_ncells       (cell_ncells),
    .next_early        (next_early),
    .next_queue        (next_queue),
    .next_ncells       (next_ncells),
    .next_routed       (next_routed),
    .routed_queue      (routed_queue),
    .last_taken        (cell_take & cell_eop),
    .held              (write_stall ? write_bus_ingress : '0),
    .closing_valid     (tail_write_valid),
    .closing_ingress   (tail_write_ingress),
    .closing_queue     (tail_write_queue),
    .open              (open),
    .unread            (unread),
    .cell_limit        (cell_limit),
    .freed             (read_stage_valid),
    .admitted          (admitted),
    .admitted_next     (admitted_next),
    .check_valid       (check_valid),
    .check_queue       (check_queue),
    .committed_valid   (committed_valid),
    .committed_ingress (committed_ingress),
    .committed_chained (committed_chained),
    .committed_queue   (committed_queue)
  );

  // WRITE ARBITER
  round_robin_arbiter #(.N(ADAPTERS)) u_write_arbiter (
    .clock   (clock),
    .rst_n   (rst_n),
    .request (cell_valid & admitted),
    .advance (|cell_take),
    .grant   (write_choice)
  );

  assign cell_take = write_stall ? '0 : write_choice;

  always_comb begin
    take_data = '0;
    take_queue = '0;
    take_sop = 1'b0;
    take_eop = 1'b0;
    take_ncells = '0;
    for (int i = 0; i < ADAPTERS; i++) begin
      if (write_choice[i]) begin
        take_data = take_data | cell_data[i*CELL_W +: CELL_W];
        take_queue = take_queue | cell_queue[i*QUEUE_W +: QUEUE_W];
        take_sop = take_sop | cell_sop[i];
        take_eop = take_eop | cell_eop[i];
        take_ncells = take_ncells | cell_ncells[i*NCELLS_W +: NCELLS_W];
      end
    end
  end

  // WRITE BUS REGISTER
  // A write that finds no bank stays here, and no cell is taken meanwhile.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      write_bus_valid <= 1'b0;
      write_bus_queue <= '0;
      write_bus_target <= '0;
      write_bus_sop <= 1'b0;
      write_bus_eop <= 1'b0;
      write_bus_ncells <= '0;
      write_bus_ingress <= '0;
    end else if (!write_stall) begin
      write_bus_valid <= |write_choice;
      write_bus_queue <= take_queue;
      write_bus_sop <= take_sop;
      write_bus_eop <= take_eop;
      write_bus_ncells <= take_ncells;
      write_bus_ingress <= write_choice;
      for (int q = 0; q < NQ; q++)
        write_bus_target[q] <= take_queue == QUEUE_W'(q);
    end
  end

  always_ff @(posedge clock) begin
    if (|cell_take)
      write_bus_data <= take_data;
  end

  // BANK PREFERENCE
  // One register for each pair of banks, ties going to the lower bank. The
  // other order is its complement and is not kept as a second register. The
  // preferences are one packed vector: a two-dimensional unpacked array that
  // is written element by element reads as a memory in some tools, whose
  // words do not map onto the registers that synthesis builds.
  always_ff @(posedge clock) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int a = b + 1; a < BANKS; a++) begin
        if (!rst_n)
          prefer[pair(b, a)] <= 1'b1;
        else
          prefer[pair(b, a)] <= bank_free[b] >= bank_free[a];
      end
    end
  end

  // BANK CHOICE
  // The read granted one cycle earlier reaches the banks at the same edge
  // as this write, so its bank is the one left out.
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      write_candidate[b] = bank_ready[b] && !(read_stage_valid && read_stage_addr[CELL_ADDR_W-1 -: BANK_W] == BANK_W'(b));
    for (int b = 0; b < BANKS; b++) begin
      write_bank_hot[b] = write_candidate[b];
      for (int a = 0; a < BANKS; a++)
        if (a != b)
          write_bank_hot[b] = write_bank_hot[b] && (!write_candidate[a] || ((b < a) ? prefer[pair(b, a)] : !prefer[pair(a, b)]));
    end
  end

  assign write_slot = |write_candidate;
  assign write_stall = write_bus_valid && !write_slot;
  assign write_commit = write_bus_valid && write_slot;
  assign bank_take = write_commit ? write_bank_hot : '0;

  always_comb begin
    write_bank = '0;
    write_row = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (write_bank_hot[b]) begin
        write_bank = write_bank | BANK_W'(b);
        write_row = write_row | bank_row[b];
      end
    end
  end

  assign write_addr = {write_bank, write_row};

  // FREE ROWS
  for (genvar b = 0; b < BANKS; b++) begin : gen_free_rows
    free_row_map u_free_rows (
      .clock      (clock),
      .rst_n      (rst_n),
      .free_valid (read_stage_valid && read_stage_addr[CELL_ADDR_W-1 -: BANK_W] == BANK_W'(b)),
      .free_row   (read_stage_addr[ROW_W-1:0]),
      .take       (bank_take[b]),
      .row_ready  (bank_ready[b]),
      .row        (bank_row[b]),
      .free_count (bank_free[b])
    );
  end

  // COMMIT INTO THE QUEUE
  always_comb begin
    drained_hit = 1'b0;
    previous_hit = '0;
    for (int q = 0; q < NQ; q++)
      drained_hit = drained_hit | (drained[q] & write_bus_target[q]);
    for (int i = 0; i < ADAPTERS; i++)
      if (write_bus_ingress[i])
        previous_hit = previous_hit | previous_addr[i];
  end

  assign commit_hit = write_commit ? write_bus_target : '0;
  assign head_ingress_valid = write_commit && drained_hit;
  assign head_queued = head_ingress_valid ? write_bus_target : '0;

  // LINK, TAIL AND PREVIOUS CELL
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      link_write_valid <= 1'b0;
      link_write_cell <= '0;
      link_write_head <= '0;
      tail_write_valid <= 1'b0;
      tail_write_queue <= '0;
      tail_write_ingress <= '0;
      tail_write_addr <= '0;
      tail_forward_addr <= '0;
    end else begin
      link_write_valid <= write_commit && !drained_hit;
      link_write_cell <= previous_hit;
      link_write_head <= {write_bus_ncells, write_addr};
      tail_write_valid <= write_commit && write_bus_eop;
      tail_write_queue <= write_bus_queue;
      tail_write_ingress <= write_bus_ingress;
      tail_write_addr <= write_addr;
      tail_forward_addr <= tail_write_addr;
    end
  end

  // A next packet can be admitted before the last cell ahead of it is
  // written, and that write still links from the previous cell. Its queue
  // tail is then parked in next_previous and moves over when the last cell
  // is written. A tail that arrives at the edge of that write goes straight
  // to previous_addr.
  assign last_pending = admitted_next | (write_stall ? write_bus_ingress : '0);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      next_previous_valid <= '0;
      for (int i = 0; i < ADAPTERS; i++) begin
        previous_addr[i] <= '0;
        next_previous[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ADAPTERS; i++) begin
        if (write_commit && write_bus_ingress[i] && write_bus_eop && next_previous_valid[i]) begin
          previous_addr[i] <= next_previous[i];
          next_previous_valid[i] <= 1'b0;
        end else if (committed_valid && committed_ingress[i] && last_pending[i]) begin
          next_previous[i] <= tail_value;
          next_previous_valid[i] <= 1'b1;
        end else if (committed_valid && committed_ingress[i]) begin
          previous_addr[i] <= tail_value;
        end else if (write_commit && write_bus_ingress[i]) begin
          previous_addr[i] <= write_addr;
        end
      end
    end
  end

  for (genvar i = 0; i < ADAPTERS; i++) begin : gen_previous_check
    tail_parked_once: assert property (@(posedge clock) disable iff (!rst_n)
      committed_valid && committed_ingress[i] |-> !next_previous_valid[i]);
    parked_before_last: assert property (@(posedge clock) disable iff (!rst_n)
      write_commit && write_bus_ingress[i] && next_previous_valid[i] |-> write_bus_eop);
    tail_apart_from_write: assert property (@(posedge clock) disable iff (!rst_n)
      committed_valid && committed_ingress[i] && write_commit && write_bus_ingress[i]
      |-> write_bus_eop && !last_pending[i]);
  end

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      open_set[q] = committed_valid && committed_queue == QUEUE_W'(q);
      open_clear[q] = tail_write_valid && tail_write_queue == QUEUE_W'(q);
    end
  end

  // POOL CHANNELS
  // Channel 0 serves banks 0 and 1, channel 1 banks 2 and 3. Each holds the
  // write and the read that reach its banks at the next edge.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      channel_write <= '0;
      channel_write_bank <= '0;
      channel_read <= '0;
      channel_read_bank <= '0;
      for (int c = 0; c < 2; c++) begin
        channel_write_row[c] <= '0;
        channel_read_row[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        channel_write[c] <= write_commit && write_bank[1] == 1'(c);
        channel_write_bank[c] <= write_bank[0];
        channel_write_row[c] <= write_row;
        channel_read[c] <= read_stage_valid && read_stage_addr[CELL_ADDR_W-1] == 1'(c);
        channel_read_bank[c] <= read_stage_addr[CELL_ADDR_W-2];
        channel_read_row[c] <= read_stage_addr[ROW_W-1:0];
      end
    end
  end

  // The write bus register changes only when a cell is taken, so the
  // channel copies need no enable.
  always_ff @(posedge clock) begin
    channel_wdata[0] <= write_bus_data;
    channel_wdata[1] <= write_bus_data;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = channel_write[b/2] && channel_write_bank[b/2] == 1'(b % 2);
      bank_enable[b] = bank_write[b] || (channel_read[b/2] && channel_read_bank[b/2] == 1'(b % 2));
      bank_addr[b] = bank_write[b] ? channel_write_row[b/2] : channel_read_row[b/2];
    end
  end

  // POOL BANKS
  pool_ram u_bank0 (
    .clock  (clock),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (channel_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  pool_ram u_bank1 (
    .clock  (clock),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (channel_wdata[0]),
    .rdata  (bank_rdata[1])
  );

  pool_ram u_bank2 (
    .clock  (clock),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (channel_wdata[1]),
    .rdata  (bank_rdata[2])
  );

  pool_ram u_bank3 (
    .clock  (clock),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[3]),
    .wdata  (channel_wdata[1]),
    .rdata  (bank_rdata[3])
  );

  // READ DATA
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        data_stage_egress[k] <= '0;
        data_stage_channel[k] <= 1'b0;
        data_stage_bank[k] <= 1'b0;
      end
      data_rsp_valid <= '0;
    end else begin
      data_stage_egress[0] <= read_stage_valid ? read_stage_egress : '0;
      if (read_stage_valid) begin
        data_stage_channel[0] <= read_stage_addr[CELL_ADDR_W-1];
        data_stage_bank[0] <= read_stage_addr[CELL_ADDR_W-2];
      end
      for (int k = 1; k < 3; k++) begin
        data_stage_egress[k] <= data_stage_egress[k-1];
        if (|data_stage_egress[k-1]) begin
          data_stage_channel[k] <= data_stage_channel[k-1];
          data_stage_bank[k] <= data_stage_bank[k-1];
        end
      end
      data_rsp_valid <= data_stage_egress[2];
    end
  end

  // The bank and channel selects change only with a read and the bank
  // outputs only after one, so the read registers load every cycle.
  always_ff @(posedge clock) begin
    channel_rdata[0] <= data_stage_bank[1] ? bank_rdata[1] : bank_rdata[0];
    channel_rdata[1] <= data_stage_bank[1] ? bank_rdata[3] : bank_rdata[2];
    east_rdata <= channel_rdata[data_stage_channel[2]];
  end

  assign data_rsp = east_rdata;

  // READ ELIGIBILITY
  // An egress unit reads only its own adapter's queues, so each request is
  // looked up among PATHS queues.
  assign writeback_possible = has_two | (write_bus_valid ? write_bus_target : '0);

  always_comb begin
    for (int e = 0; e < ADAPTERS; e++) begin
      one_hit[e] = 1'b0;
      two_hit[e] = 1'b0;
      same_write[e] = 1'b0;
      may_writeback[e] = 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        path_hit[e][p] = rd_queue[e*QUEUE_W +: QUEUE_W] == QUEUE_W'(e*PATHS + p);
        one_hit[e] = one_hit[e] | (path_hit[e][p] & has_one[e*PATHS + p]);
        two_hit[e] = two_hit[e] | (path_hit[e][p] & has_two[e*PATHS + p]);
        same_write[e] = same_write[e] | (path_hit[e][p] & write_bus_target[e*PATHS + p]);
        may_writeback[e] = may_writeback[e] | (path_hit[e][p] & writeback_possible[e*PATHS + p]);
      end
      same_commit[e] = same_write[e] && write_commit;
      writeback[e] = two_hit[e] || same_commit[e];
    end
  end

  for (genvar e = 0; e < ADAPTERS; e++) begin : gen_read_check
    own_queue: assert property (@(posedge clock) disable iff (!rst_n)
      rd_req[e] |-> |path_hit[e]);
  end

  // A last cell that may queue a head write waits while the entries left
  // after this cycle's write and the write-backs in flight number more than
  // two. With at most one push from each side a cycle, the queue then never
  // holds more than its four entries. The test leaves out whether the write
  // in the write bus register finds a bank, to keep the grant path short.
  assign writeback_early = read_stage_valid && read_stage_writeback;
  assign writeback_late = link_stage_valid && link_stage_writeback;
  assign writeback_room = !head_remaining[2] && !(head_remaining[1] && (writeback_early || writeback_late))
                          && !(head_remaining[0] && writeback_early && writeback_late);

  always_comb begin
    for (int e = 0; e < ADAPTERS; e++)
      read_request[e] = rd_req[e] && (rd_last[e] ? (one_hit[e] && (writeback_room || !may_writeback[e])) : two_hit[e]);
  end

  round_robin_arbiter #(.N(ADAPTERS)) u_read_arbiter (
    .clock   (clock),
    .rst_n   (rst_n),
    .request (read_request),
    .advance (|read_request),
    .grant   (rd_grant)
  );

  always_comb begin
    grant_addr = '0;
    grant_queue = '0;
    grant_last = 1'b0;
    grant_writeback = 1'b0;
    for (int e = 0; e < ADAPTERS; e++) begin
      if (rd_grant[e]) begin
        grant_addr = grant_addr | rd_addr[e*CELL_ADDR_W +: CELL_ADDR_W];
        grant_queue = grant_queue | rd_queue[e*QUEUE_W +: QUEUE_W];
        grant_last = grant_last | rd_last[e];
        grant_writeback = grant_writeback | (rd_last[e] & writeback[e]);
      end
    end
    for (int e = 0; e < ADAPTERS; e++) begin
      for (int p = 0; p < PATHS; p++) begin
        read_hit[e*PATHS + p] = rd_grant[e] & path_hit[e][p];
        read_last_hit[e*PATHS + p] = rd_last[e];
      end
    end
  end

  // READ ADDRESS REGISTER
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_stage_egress <= '0;
      read_stage_addr <= '0;
      read_stage_queue <= '0;
      read_stage_last <= 1'b0;
      read_stage_writeback <= 1'b0;
    end else begin
      read_stage_valid <= |rd_grant;
      read_stage_egress <= rd_grant;
      read_stage_addr <= grant_addr;
      read_stage_queue <= grant_queue;
      read_stage_last <= grant_last;
      read_stage_writeback <= grant_writeback;
    end
  end

  // LINK READ
  // A link written at the edge that reads it comes back old from the
  // register file, so the write is forwarded.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      link_stage_valid <= 1'b0;
      link_stage_egress <= '0;
      link_stage_queue <= '0;
      link_stage_last <= 1'b0;
      link_stage_writeback <= 1'b0;
      link_stage_high <= 1'b0;
      link_stage_field <= '0;
      link_stage_forward <= 1'b0;
      link_stage_forward_head <= '0;
    end else begin
      link_stage_valid <= read_stage_valid;
      link_stage_egress <= read_stage_egress;
      link_stage_queue <= read_stage_queue;
      link_stage_last <= read_stage_last;
      link_stage_writeback <= read_stage_writeback;
      link_stage_high <= read_stage_addr[CELL_ADDR_W-1];
      link_stage_field <= read_stage_addr[1:0];
      link_stage_forward <= link_write_valid && link_write_cell == read_stage_addr;
      link_stage_forward_head <= link_write_head;
    end
  end

  assign link_word = link_stage_high ? link_high_rdata : link_low_rdata;
  assign link_value = link_stage_forward ? link_stage_forward_head : link_word[link_stage_field*FIELD_W +: HEAD_W];
  assign link_rsp_addr = link_value[CELL_ADDR_W-1:0];
  assign link_rsp_valid = (link_stage_valid && !link_stage_last) ? link_stage_egress : '0;

  // LINK RAM
  // Word {bank[0], row[7:2]} of the bank pair, field row[1:0].
  assign link_write_mask = 64'((1 << HEAD_W) - 1) << (link_write_cell[1:0] * FIELD_W);
  assign link_write_data = {4{{(FIELD_W-HEAD_W){1'b0}}, link_write_head}};

  regfile_ram u_link_low (
    .clock        (clock),
    .read_enable  (read_stage_valid && !read_stage_addr[CELL_ADDR_W-1]),
    .read_addr    ({read_stage_addr[CELL_ADDR_W-2], read_stage_addr[ROW_W-1:2]}),
    .read_data    (link_low_rdata),
    .write_enable (link_write_valid && !link_write_cell[CELL_ADDR_W-1]),
    .write_addr   ({link_write_cell[CELL_ADDR_W-2], link_write_cell[ROW_W-1:2]}),
    .write_mask   (link_write_mask),
    .write_data   (link_write_data)
  );

  regfile_ram u_link_high (
    .clock        (clock),
    .read_enable  (read_stage_valid && read_stage_addr[CELL_ADDR_W-1]),
    .read_addr    ({read_stage_addr[CELL_ADDR_W-2], read_stage_addr[ROW_W-1:2]}),
    .read_data    (link_high_rdata),
    .write_enable (link_write_valid && link_write_cell[CELL_ADDR_W-1]),
    .write_addr   ({link_write_cell[CELL_ADDR_W-2], link_write_cell[ROW_W-1:2]}),
    .write_mask   (link_write_mask),
    .write_data   (link_write_data)
  );

  // TAIL DESCRIPTORS
  // Read for every admission check and used only when the packet is
  // admitted. A read at the edge that writes the same word returns the old
  // tail. The queue is still open in that cycle, so the check refuses the
  // packet, unless the tail belongs to the checked unit's own packet. That
  // tail is forwarded.
  regfile_ram u_tail_desc (
    .clock        (clock),
    .read_enable  (check_valid),
    .read_addr    (check_queue),
    .read_data    (tail_rdata),
    .write_enable (tail_write_valid),
    .write_addr   (tail_write_queue),
    .write_mask   ('1),
    .write_data   (64'(tail_write_addr))
  );

  assign tail_value = committed_chained ? tail_forward_addr : tail_rdata[CELL_ADDR_W-1:0];

  // HEAD WRITES
  head_write_queue #(.QUEUE_W(QUEUE_W), .HEAD_W(HEAD_W)) u_head_writes (
    .clock         (clock),
    .rst_n         (rst_n),
    .egress_valid  (link_stage_valid && link_stage_writeback),
    .egress_queue  (link_stage_queue),
    .egress_head   (link_value),
    .ingress_valid (head_ingress_valid),
    .ingress_queue (write_bus_queue),
    .ingress_head  ({write_bus_ncells, write_addr}),
    .write_valid   (head_write_valid),
    .write_queue   (head_write_queue),
    .write_head    (head_write_head),
    .remaining     (head_remaining),
    .release_valid (head_release_valid),
    .release_queue (head_release_queue)
  );

  always_comb begin
    for (int q = 0; q < NQ; q++)
      head_released[q] = head_release_valid && head_release_queue == QUEUE_W'(q);
  end

  // HEAD READS
  // A queue turns ready only when its head write is entry 0 of the head
  // write queue, which is written at the next edge, and the register file
  // reads one edge after the grant, so a head read never meets the write of
  // its own word.
  round_robin_arbiter #(.N(ADAPTERS)) u_head_arbiter (
    .clock   (clock),
    .rst_n   (rst_n),
    .request (head_req),
    .advance (|head_req),
    .grant   (head_grant)
  );

  always_comb begin
    head_grant_queue = '0;
    for (int e = 0; e < ADAPTERS; e++)
      if (head_grant[e])
        head_grant_queue = head_grant_queue | head_queue[e*QUEUE_W +: QUEUE_W];
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      head_read_valid <= 1'b0;
      head_read_queue <= '0;
      head_read_egress <= '0;
      head_rsp_valid <= '0;
    end else begin
      head_read_valid <= |head_req;
      head_read_queue <= head_grant_queue;
      head_read_egress <= head_grant;
      head_rsp_valid <= head_read_valid ? head_read_egress : '0;
    end
  end

  regfile_ram u_head_desc (
    .clock        (clock),
    .read_enable  (head_read_valid),
    .read_addr    (head_read_queue),
    .read_data    (head_rdata),
    .write_enable (head_write_valid),
    .write_addr   (head_write_queue),
    .write_mask   ('1),
    .write_data   (64'(head_write_head))
  );

  assign head_rsp_addr = head_rdata[CELL_ADDR_W-1:0];
  assign head_rsp_ncells = head_rdata[HEAD_W-1 -: NCELLS_W];

  // PATH QUEUES
  always_comb begin
    for (int a = 0; a < ADAPTERS; a++)
      for (int p = 0; p < PATHS; p++)
        pick_hit[a*PATHS + p] = pick_valid[a] && pick_path[a*PATH_FIELD_W +: PATH_FIELD_W] == PATH_FIELD_W'(p);
  end

  for (genvar q = 0; q < NQ; q++) begin : gen_queue
    queue_state u_queue (
      .clock         (clock),
      .rst_n         (rst_n),
      .commit        (commit_hit[q]),
      .commit_first  (write_bus_sop),
      .read_hit      (read_hit[q]),
      .read_last     (read_last_hit[q]),
      .pick_hit      (pick_hit[q]),
      .head_queued   (head_queued[q]),
      .head_released (head_released[q]),
      .open_set      (open_set[q]),
      .open_clear    (open_clear[q]),
      .unread        (unread[q*10 +: 10]),
      .has_one       (has_one[q]),
      .has_two       (has_two[q]),
      .drained       (drained[q]),
      .open          (open[q]),
      .ready         (queue_ready[q])
    );
  end

  // STATISTICS
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      cell_written <= 1'b0;
      cell_read <= 1'b0;
    end else begin
      cell_written <= |cell_take;
      cell_read <= |rd_grant;
    end
  end

  // POOL OCCUPANCY
  // Rows taken and not yet returned, from the free counts of the four banks.
  // The sum takes two register stages, so pool_in_use gives the occupancy of
  // the cycle two before.
  logic [ROW_W+1:0] free_low;   // banks 0 and 1
  logic [ROW_W+1:0] free_high;  // banks 2 and 3

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      free_low <= 10'(2 * ROWS);
      free_high <= 10'(2 * ROWS);
      pool_in_use <= '0;
    end else begin
      free_low <= 10'(bank_free[0]) + 10'(bank_free[1]);
      free_high <= 10'(bank_free[2]) + 10'(bank_free[3]);
      pool_in_use <= POOL_COUNT_W'(POOL_CELLS) - POOL_COUNT_W'(free_low) - POOL_COUNT_W'(free_high);
    end
  end

endmodule
