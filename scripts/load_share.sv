// Counts, over the whole run, the cycles in which each register group's load enable is asserted.

// COUNTER
// The enable and the value are sampled at the edge, before the design's own updates, so the enable counts
// the load made at that edge and the value the one held through the cycle before it. UPDATE is the
// condition under which a register without a load enable in the RTL could take a new value.
module load_count #(
  parameter string GROUP = "",
  parameter int    ENTRY = -1,
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic             enable,
  input logic             update,
  input logic [WIDTH-1:0] value
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  longint unsigned updated = 0;
  longint unsigned changed = 0;
  logic [WIDTH-1:0] last;
  bit started = 0;

  always @(posedge clock) begin
    cycles++;
    if (enable === 1'b1)
      enabled++;
    if (update === 1'b1)
      updated++;
    if (started && value !== last)
      changed++;
    last = value;
    started = 1;
  end

  final $display("LOAD %m %s %0d %0d %0d %0d %0d %0d", GROUP, ENTRY, WIDTH, cycles, enabled, updated, changed);

endmodule

// EGRESS UNIT
module egress_unit_loads
  import huasco_pkg::*;
#(
  parameter int CELLS = 4
) (
  input logic                    clock,
  input logic                    data_rsp_valid,
  input logic [1:0]              write_slot,
  input logic [CELL_W-1:0]       slot [CELLS],
  input logic                    load,
  input logic [BEAT_W-1:0]       obeat_data,
  input logic                    pick_valid,
  input logic                    pick_ptr,
  input logic                    head_take,
  input logic                    head_ptr,
  input logic                    head_rsp_valid,
  input logic                    rsp_ptr,
  input logic                    link_rsp_valid,
  input logic                    rd_take,
  input logic                    send_ptr,
  input logic [PATH_FIELD_W-1:0] path [2],
  input logic [CELL_ADDR_W-1:0]  addr [2],
  input logic [NCELLS_W-1:0]     left [2],
  input logic [5:0]              state
);

  logic [CELLS*CELL_W-1:0] slots;
  for (genvar i = 0; i < CELLS; i++) begin : g_slot
    assign slots[i*CELL_W +: CELL_W] = slot[i];
    load_count #("slot", i, CELL_W) entry (clock, data_rsp_valid && write_slot == 2'(i), data_rsp_valid && write_slot == 2'(i), slot[i]);
  end
  load_count #("slot", -1, CELLS*CELL_W) slot_all (clock, data_rsp_valid, data_rsp_valid, slots);
  load_count #("obeat_data", -1, BEAT_W) obeat (clock, load, load, obeat_data);

  logic [1:0] path_load;
  logic [1:0] addr_load;
  logic [1:0] left_load;
  logic [1:0] state_load;
  for (genvar c = 0; c < 2; c++) begin : g_context
    assign path_load[c] = pick_valid && pick_ptr == 1'(c);
    assign addr_load[c] = (head_rsp_valid && rsp_ptr == 1'(c)) || (link_rsp_valid && send_ptr == 1'(c));
    assign left_load[c] = (head_rsp_valid && rsp_ptr == 1'(c)) || (rd_take && send_ptr == 1'(c));
    assign state_load[c] = path_load[c] || (head_take && head_ptr == 1'(c)) || addr_load[c] || (rd_take && send_ptr == 1'(c));
    load_count #("path", c, PATH_FIELD_W) path_entry (clock, path_load[c], path_load[c], path[c]);
    load_count #("addr", c, CELL_ADDR_W) addr_entry (clock, addr_load[c], addr_load[c], addr[c]);
    load_count #("left", c, NCELLS_W) left_entry (clock, left_load[c], left_load[c], left[c]);
    load_count #("state", c, 3) state_entry (clock, state_load[c], state_load[c], state[3*c +: 3]);
  end
  load_count #("path", -1, 2*PATH_FIELD_W) path_all (clock, |path_load, |path_load, {path[1], path[0]});
  load_count #("addr", -1, 2*CELL_ADDR_W) addr_all (clock, |addr_load, |addr_load, {addr[1], addr[0]});
  load_count #("left", -1, 2*NCELLS_W) left_all (clock, |left_load, |left_load, {left[1], left[0]});
  load_count #("state", -1, 6) state_all (clock, |state_load, |state_load, state);

endmodule

bind egress_unit egress_unit_loads #(.CELLS(CELLS)) load_share (
  .clock, .data_rsp_valid, .write_slot(2'(write_slot)), .slot, .load, .obeat_data, .pick_valid, .pick_ptr,
  .head_take, .head_ptr, .head_rsp_valid, .rsp_ptr, .link_rsp_valid, .rd_take, .send_ptr, .path, .addr, .left,
  .state({state[1], state[0]})
);

// PORTS
module port_loads
  import huasco_pkg::*;
#(
  parameter string GROUP = ""
) (
  input logic              clock,
  input logic              enable,
  input logic [BEAT_W-1:0] data
);

  load_count #(GROUP, -1, BEAT_W) data_count (clock, enable, enable, data);

endmodule

bind egress_port port_loads #("out_data") load_share (.clock(port_clock), .enable(load && obeat_valid), .data(out_data));
bind ingress_port port_loads #("beat_data") load_share (.clock(port_clock), .enable(take), .data(beat_data));

// INGRESS UNIT
module ingress_unit_loads
  import huasco_pkg::*;
#(
  parameter int FIFO_BEATS = 4,
  parameter int REQUESTS = 5,
  parameter int STATUS_W = 1
) (
  input logic                  clock,
  input logic                  capture,
  input logic [1:0]            fifo_tail,
  input logic [FIFO_BEATS-1:0] fifo_response,
  input logic [BEAT_W-1:0]     fifo_data [FIFO_BEATS],
  input logic [STATUS_W-1:0]   fifo_status [FIFO_BEATS],
  input logic                  load_even,
  input logic                  load_odd,
  input logic                  make_pad,
  input logic                  patch_cell,
  input logic                  start,
  input logic [CELL_W-1:0]     cell_data,
  input logic                  capture_start,
  input logic [31:0]           header_word,
  input logic                  request_push,
  input logic [2:0]            request_tail,
  input logic [4:0]            request_hopid [REQUESTS],
  input logic [2:0]            request_tag [REQUESTS],
  input logic [15:0]           last_mask
);

  logic [FIFO_BEATS-1:0]          fifo_load;
  logic [FIFO_BEATS*BEAT_W-1:0]   fifo_all;
  logic [FIFO_BEATS*STATUS_W-1:0] status_all;
  for (genvar i = 0; i < FIFO_BEATS; i++) begin : g_fifo
    assign fifo_load[i] = (capture && fifo_tail == 2'(i)) || fifo_response[i];
    assign fifo_all[i*BEAT_W +: BEAT_W] = fifo_data[i];
    assign status_all[i*STATUS_W +: STATUS_W] = fifo_status[i];
    load_count #("fifo_data", i, BEAT_W) data_entry (clock, fifo_load[i], fifo_load[i], fifo_data[i]);
    load_count #("fifo_status", i, STATUS_W) status_entry (clock, fifo_load[i], fifo_load[i], fifo_status[i]);
  end
  load_count #("fifo_data", -1, FIFO_BEATS*BEAT_W) fifo_data_all (clock, |fifo_load, |fifo_load, fifo_all);
  load_count #("fifo_status", -1, FIFO_BEATS*STATUS_W) fifo_status_all (clock, |fifo_load, |fifo_load, status_all);

  // The patch rewrites the HopID and HEC fields, which lie in the even beat.
  logic even_load;
  logic odd_load;
  assign even_load = load_even || make_pad || patch_cell;
  assign odd_load = load_even || make_pad || load_odd;
  load_count #("cell_data", -1, CELL_W) cell_all (clock, even_load || odd_load, even_load || odd_load, cell_data);
  load_count #("cell_data_even", -1, BEAT_W) cell_even (clock, even_load, even_load, cell_data[BEAT_W-1:0]);
  load_count #("cell_data_odd", -1, BEAT_W) cell_odd (clock, odd_load, odd_load, cell_data[CELL_W-1:BEAT_W]);

  load_count #("header_word", -1, 32) header (clock, capture_start, capture_start, header_word);
  load_count #("last_mask", -1, 16) mask (clock, start, start, last_mask);

  logic [REQUESTS-1:0] request_load;
  for (genvar i = 0; i < REQUESTS; i++) begin : g_request
    assign request_load[i] = request_push && request_tail == 3'(i);
    load_count #("request_hopid", i, 5) hopid_entry (clock, request_load[i], request_load[i], request_hopid[i]);
    load_count #("request_tag", i, 3) tag_entry (clock, request_load[i], request_load[i], request_tag[i]);
  end
  load_count #("request_hopid", -1, 1) hopid_all (clock, request_push, request_push, 1'b0);
  load_count #("request_tag", -1, 1) tag_all (clock, request_push, request_push, 1'b0);

endmodule

bind ingress_unit ingress_unit_loads #(.FIFO_BEATS(FIFO_BEATS), .REQUESTS(REQUESTS), .STATUS_W($bits(beat_status_t))) load_share (
  .clock, .capture, .fifo_tail, .fifo_response, .fifo_data, .fifo_status, .load_even(step.load_even),
  .load_odd(step.load_odd), .make_pad(step.make_pad), .patch_cell, .start(step.start), .cell_data, .capture_start,
  .header_word, .request_push, .request_tail, .request_hopid, .request_tag, .last_mask
);

// BUFFER MANAGER
module buffer_manager_loads
  import huasco_pkg::*;
(
  input logic              clock,
  input logic              write_bus_load,
  input logic [CELL_W-1:0] write_bus_data,
  input logic [CELL_W-1:0] channel_wdata [2],
  input logic [CELL_W-1:0] channel_rdata [2],
  input logic [CELL_W-1:0] east_rdata
);

  load_count #("write_bus_data", -1, CELL_W) write_bus (clock, write_bus_load, write_bus_load, write_bus_data);
  load_count #("channel_wdata", -1, 2*CELL_W) wdata (clock, 1'b1, write_bus_load, {channel_wdata[1], channel_wdata[0]});
  load_count #("channel_rdata", -1, 2*CELL_W) rdata (clock, 1'b1, 1'b1, {channel_rdata[1], channel_rdata[0]});
  load_count #("east_rdata", -1, CELL_W) east (clock, 1'b1, 1'b1, east_rdata);

endmodule

bind buffer_manager buffer_manager_loads load_share (
  .clock, .write_bus_load(|cell_take), .write_bus_data, .channel_wdata, .channel_rdata, .east_rdata
);

// QUEUE STATE
// Both counters step on every edge in the RTL. UPDATE is the edge at which the count moves.
module queue_state_loads (
  input logic       clock,
  input logic       commit,
  input logic       commit_first,
  input logic       read_hit,
  input logic       pick_hit,
  input logic [9:0] unread,
  input logic [9:0] waiting
);

  load_count #("unread", -1, 10) unread_count (clock, 1'b1, commit != read_hit, unread);
  load_count #("waiting", -1, 10) waiting_count (clock, 1'b1, (commit && commit_first) != pick_hit, waiting);

endmodule

bind queue_state queue_state_loads load_share (.clock, .commit, .commit_first, .read_hit, .pick_hit, .unread, .waiting);

// FREE ROW MAP
// The bitmap is written on every edge. UPDATE is the edge at which a row returns to it or is claimed.
module free_row_map_loads (
  input logic         clock,
  input logic         update,
  input logic [255:0] bitmap
);

  load_count #("bitmap", -1, 256) bitmap_count (clock, 1'b1, update, bitmap);

endmodule

bind free_row_map free_row_map_loads load_share (.clock, .update((free_valid && !bypass) || claim), .bitmap);

// SCHEDULER
module scheduler_loads
  import huasco_pkg::*;
#(
  parameter int PATHS = 8
) (
  input logic                         clock,
  input logic                         pick_valid,
  input logic [GROUPS-1:0]            selected,
  input logic [GROUPS-1:0][PATHS-1:0] after_last,
  input logic [GROUPS-1:0]            current,
  input logic [WEIGHT_W-1:0]          used
);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    load_count #("after_last", g, PATHS) entry (clock, pick_valid && selected[g], pick_valid && selected[g], after_last[g]);
  end
  load_count #("after_last", -1, GROUPS*PATHS) after_all (clock, pick_valid, pick_valid, after_last);
  load_count #("current", -1, GROUPS) current_count (clock, pick_valid, pick_valid, current);
  load_count #("used", -1, WEIGHT_W) used_count (clock, pick_valid, pick_valid, used);

endmodule

bind scheduler scheduler_loads #(.PATHS(PATHS)) load_share (.clock, .pick_valid, .selected, .after_last, .current, .used);

// CONFIGURATION REGISTERS
// The counters add their step on every edge. UPDATE is the edge at which the step is not zero.
module config_regs_loads #(
  parameter int NQ = 48,
  parameter int STATS = 9
) (
  input logic          clock,
  input logic          write_enable,
  input logic [5:0]    weight_select,
  input logic [NQ-1:0] path_write,
  input logic          snapshot_take,
  input logic [2:0]    step [STATS],
  input logic [31:0]   counter [STATS],
  input logic [31:0]   snapshot [STATS],
  input logic [31:0]   weight_word [6],
  input logic [5:0]    path_credit_limit [NQ],
  input logic [1:0]    path_group [NQ],
  input logic [9:0]    path_cell_limit [NQ]
);

  logic [STATS-1:0] stepping;
  for (genvar i = 0; i < STATS; i++) begin : g_stat
    assign stepping[i] = step[i] != '0;
    load_count #("counter", i, 32) counter_entry (clock, 1'b1, stepping[i], counter[i]);
    load_count #("snapshot", i, 32) snapshot_entry (clock, snapshot_take, snapshot_take, snapshot[i]);
  end
  load_count #("counter", -1, 1) counter_all (clock, 1'b1, |stepping, 1'b0);
  load_count #("snapshot", -1, 1) snapshot_all (clock, snapshot_take, snapshot_take, 1'b0);

  logic [5:0] weight_load;
  for (genvar a = 0; a < 6; a++) begin : g_weight
    assign weight_load[a] = write_enable && weight_select[a];
    load_count #("weight_word", a, 32) weight_entry (clock, weight_load[a], weight_load[a], weight_word[a]);
  end
  load_count #("weight_word", -1, 1) weight_all (clock, |weight_load, |weight_load, 1'b0);

  for (genvar q = 0; q < NQ; q++) begin : g_path
    load_count #("path_limits", q, 18) path_entry (clock, path_write[q], path_write[q],
                                                   {path_cell_limit[q], path_group[q], path_credit_limit[q]});
  end
  load_count #("path_limits", -1, 1) path_all (clock, |path_write, |path_write, 1'b0);

endmodule

bind config_regs config_regs_loads #(.NQ(NQ), .STATS(STATS)) load_share (
  .clock, .write_enable, .weight_select, .path_write, .snapshot_take, .step, .counter, .snapshot, .weight_word,
  .path_credit_limit, .path_group, .path_cell_limit
);

// HOPID UNIT
module hopid_unit_loads #(
  parameter int ENTRIES = 192
) (
  input logic               clock,
  input logic               entry_load,
  input logic               read_table,
  input logic [ENTRIES-1:0] entry_valid,
  input logic [31:0]        table_rdata
);

  load_count #("entry_valid", -1, ENTRIES) valid_count (clock, entry_load, entry_load, entry_valid);
  load_count #("table_rdata", -1, 32) rdata_count (clock, read_table, read_table, table_rdata);

endmodule

bind hopid_unit hopid_unit_loads #(.ENTRIES(ENTRIES)) load_share (
  .clock, .entry_load(table_req && table_write && int'(table_index) < ENTRIES), .read_table, .entry_valid, .table_rdata
);

// MACRO ENABLES
// Counted as a check on the gate-level activity of the macros' enable pins.
module macro_loads #(
  parameter string GROUP = ""
) (
  input logic clock,
  input logic enable
);

  load_count #(GROUP, -1, 1) enable_count (clock, enable, enable, 1'b0);

endmodule

bind pool_ram macro_loads #("ce_in") load_share (.clock, .enable);
bind table_ram macro_loads #("ce_in") load_share (.clock, .enable);
bind regfile_ram macro_loads #("ren_in") load_share_read (.clock, .enable(read_enable));
bind regfile_ram macro_loads #("wen_in") load_share_write (.clock, .enable(write_enable));
