// Transport-layer packet switch of a USB4 dock router.
module huasco_sw #(
  parameter int PATHS = 8
) (
  // CLOCKS, RESETS AND PHASE
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         hresetn,
  input  logic         sync_strobe,
  output logic         lane_phase,
  output logic         prot_phase,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // LANE0
  input  logic [127:0] lane0_in_data,
  input  logic         lane0_in_valid,
  input  logic         lane0_in_sop,
  input  logic         lane0_in_eop,
  output logic         lane0_in_ready,
  output logic [127:0] lane0_out_data,
  output logic         lane0_out_valid,
  output logic         lane0_out_sop,
  output logic         lane0_out_eop,
  input  logic         lane0_out_ready,
  input  logic         lane0_credit_valid,
  input  logic [4:0]   lane0_credit_path,

  // LANE1
  input  logic [127:0] lane1_in_data,
  input  logic         lane1_in_valid,
  input  logic         lane1_in_sop,
  input  logic         lane1_in_eop,
  output logic         lane1_in_ready,
  output logic [127:0] lane1_out_data,
  output logic         lane1_out_valid,
  output logic         lane1_out_sop,
  output logic         lane1_out_eop,
  input  logic         lane1_out_ready,
  input  logic         lane1_credit_valid,
  input  logic [4:0]   lane1_credit_path,

  // LANE2
  input  logic [127:0] lane2_in_data,
  input  logic         lane2_in_valid,
  input  logic         lane2_in_sop,
  input  logic         lane2_in_eop,
  output logic         lane2_in_ready,
  output logic [127:0] lane2_out_data,
  output logic         lane2_out_valid,
  output logic         lane2_out_sop,
  output logic         lane2_out_eop,
  input  logic         lane2_out_ready,
  input  logic         lane2_credit_valid,
  input  logic [4:0]   lane2_credit_path,

  // PCIE
  input  logic [127:0] pcie_in_data,
  input  logic         pcie_in_valid,
  input  logic         pcie_in_sop,
  input  logic         pcie_in_eop,
  output logic         pcie_in_ready,
  output logic [127:0] pcie_out_data,
  output logic         pcie_out_valid,
  output logic         pcie_out_sop,
  output logic         pcie_out_eop,
  input  logic         pcie_out_ready,
  input  logic         pcie_credit_valid,
  input  logic [4:0]   pcie_credit_path,

  // USB3
  input  logic [127:0] usb3_in_data,
  input  logic         usb3_in_valid,
  input  logic         usb3_in_sop,
  input  logic         usb3_in_eop,
  output logic         usb3_in_ready,
  output logic [127:0] usb3_out_data,
  output logic         usb3_out_valid,
  output logic         usb3_out_sop,
  output logic         usb3_out_eop,
  input  logic         usb3_out_ready,
  input  logic         usb3_credit_valid,
  input  logic [4:0]   usb3_credit_path,

  // DP
  input  logic [127:0] dp_in_data,
  input  logic         dp_in_valid,
  input  logic         dp_in_sop,
  input  logic         dp_in_eop,
  output logic         dp_in_ready,
  output logic [127:0] dp_out_data,
  output logic         dp_out_valid,
  output logic         dp_out_sop,
  output logic         dp_out_eop,
  input  logic         dp_out_ready,
  input  logic         dp_credit_valid,
  input  logic [4:0]   dp_credit_path
);

  import huasco_pkg::*;

  localparam int NQ = ADAPTERS * PATHS;

  // CLOCKS AND RESETS
  logic core_clock;
  logic lane_clock;
  logic prot_clock;
  logic ahb_clock;
  logic lane_end;
  logic prot_end;
  logic lane_first;
  logic prot_first;
  logic rst_n;
  logic lane_rst_n;
  logic prot_rst_n;
  logic core_in_reset;
  logic ahb_rst_n;

  clock_unit u_clock_unit (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .sync_strobe   (sync_strobe),
    .core_clock    (core_clock),
    .lane_clock    (lane_clock),
    .prot_clock    (prot_clock),
    .ahb_clock     (ahb_clock),
    .lane_end      (lane_end),
    .prot_end      (prot_end),
    .lane_first    (lane_first),
    .prot_first    (prot_first),
    .lane_phase    (lane_phase),
    .prot_phase    (prot_phase),
    .rst_n         (rst_n),
    .lane_rst_n    (lane_rst_n),
    .prot_rst_n    (prot_rst_n),
    .core_in_reset (core_in_reset),
    .ahb_rst_n     (ahb_rst_n)
  );

  // SCAN
  // Chains are stitched in the layout, which drives these outputs.
  assign scan_out = '0;

  // PORT-SIDE BUNDLES
  logic [ADAPTERS-1:0] port_clock;
  logic [ADAPTERS-1:0] port_rst_n;
  logic [ADAPTERS-1:0] port_first;
  logic [ADAPTERS-1:0] port_end;
  logic [ADAPTERS-1:0][127:0] pin_in_data;
  logic [ADAPTERS-1:0] pin_in_valid;
  logic [ADAPTERS-1:0] pin_in_sop;
  logic [ADAPTERS-1:0] pin_in_eop;
  logic [ADAPTERS-1:0] pin_in_ready;
  logic [ADAPTERS-1:0][127:0] pin_out_data;
  logic [ADAPTERS-1:0] pin_out_valid;
  logic [ADAPTERS-1:0] pin_out_sop;
  logic [ADAPTERS-1:0] pin_out_eop;
  logic [ADAPTERS-1:0] pin_out_ready;
  logic [ADAPTERS-1:0] pin_credit_valid;
  logic [ADAPTERS-1:0][4:0] pin_credit_path;

  assign port_clock[0] = lane_clock;
  assign port_rst_n[0] = lane_rst_n;
  assign port_first[0] = lane_first;
  assign port_end[0] = lane_end;
  assign pin_in_data[0] = lane0_in_data;
  assign pin_in_valid[0] = lane0_in_valid;
  assign pin_in_sop[0] = lane0_in_sop;
  assign pin_in_eop[0] = lane0_in_eop;
  assign lane0_in_ready = pin_in_ready[0];
  assign lane0_out_data = pin_out_data[0];
  assign lane0_out_valid = pin_out_valid[0];
  assign lane0_out_sop = pin_out_sop[0];
  assign lane0_out_eop = pin_out_eop[0];
  assign pin_out_ready[0] = lane0_out_ready;
  assign pin_credit_valid[0] = lane0_credit_valid;
  assign pin_credit_path[0] = lane0_credit_path;

  assign port_clock[1] = lane_clock;
  assign port_rst_n[1] = lane_rst_n;
  assign port_first[1] = lane_first;
  assign port_end[1] = lane_end;
  assign pin_in_data[1] = lane1_in_data;
  assign pin_in_valid[1] = lane1_in_valid;
  assign pin_in_sop[1] = lane1_in_sop;
  assign pin_in_eop[1] = lane1_in_eop;
  assign lane1_in_ready = pin_in_ready[1];
  assign lane1_out_data = pin_out_data[1];
  assign lane1_out_valid = pin_out_valid[1];
  assign lane1_out_sop = pin_out_sop[1];
  assign lane1_out_eop = pin_out_eop[1];
  assign pin_out_ready[1] = lane1_out_ready;
  assign pin_credit_valid[1] = lane1_credit_valid;
  assign pin_credit_path[1] = lane1_credit_path;

  assign port_clock[2] = lane_clock;
  assign port_rst_n[2] = lane_rst_n;
  assign port_first[2] = lane_first;
  assign port_end[2] = lane_end;
  assign pin_in_data[2] = lane2_in_data;
  assign pin_in_valid[2] = lane2_in_valid;
  assign pin_in_sop[2] = lane2_in_sop;
  assign pin_in_eop[2] = lane2_in_eop;
  assign lane2_in_ready = pin_in_ready[2];
  assign lane2_out_data = pin_out_data[2];
  assign lane2_out_valid = pin_out_valid[2];
  assign lane2_out_sop = pin_out_sop[2];
  assign lane2_out_eop = pin_out_eop[2];
  assign pin_out_ready[2] = lane2_out_ready;
  assign pin_credit_valid[2] = lane2_credit_valid;
  assign pin_credit_path[2] = lane2_credit_path;

  assign port_clock[3] = prot_clock;
  assign port_rst_n[3] = prot_rst_n;
  assign port_first[3] = prot_first;
  assign port_end[3] = prot_end;
  assign pin_in_data[3] = pcie_in_data;
  assign pin_in_valid[3] = pcie_in_valid;
  assign pin_in_sop[3] = pcie_in_sop;
  assign pin_in_eop[3] = pcie_in_eop;
  assign pcie_in_ready = pin_in_ready[3];
  assign pcie_out_data = pin_out_data[3];
  assign pcie_out_valid = pin_out_valid[3];
  assign pcie_out_sop = pin_out_sop[3];
  assign pcie_out_eop = pin_out_eop[3];
  assign pin_out_ready[3] = pcie_out_ready;
  assign pin_credit_valid[3] = pcie_credit_valid;
  assign pin_credit_path[3] = pcie_credit_path;

  assign port_clock[4] = prot_clock;
  assign port_rst_n[4] = prot_rst_n;
  assign port_first[4] = prot_first;
  assign port_end[4] = prot_end;
  assign pin_in_data[4] = usb3_in_data;
  assign pin_in_valid[4] = usb3_in_valid;
  assign pin_in_sop[4] = usb3_in_sop;
  assign pin_in_eop[4] = usb3_in_eop;
  assign usb3_in_ready = pin_in_ready[4];
  assign usb3_out_data = pin_out_data[4];
  assign usb3_out_valid = pin_out_valid[4];
  assign usb3_out_sop = pin_out_sop[4];
  assign usb3_out_eop = pin_out_eop[4];
  assign pin_out_ready[4] = usb3_out_ready;
  assign pin_credit_valid[4] = usb3_credit_valid;
  assign pin_credit_path[4] = usb3_credit_path;

  assign port_clock[5] = prot_clock;
  assign port_rst_n[5] = prot_rst_n;
  assign port_first[5] = prot_first;
  assign port_end[5] = prot_end;
  assign pin_in_data[5] = dp_in_data;
  assign pin_in_valid[5] = dp_in_valid;
  assign pin_in_sop[5] = dp_in_sop;
  assign pin_in_eop[5] = dp_in_eop;
  assign dp_in_ready = pin_in_ready[5];
  assign dp_out_data = pin_out_data[5];
  assign dp_out_valid = pin_out_valid[5];
  assign dp_out_sop = pin_out_sop[5];
  assign dp_out_eop = pin_out_eop[5];
  assign pin_out_ready[5] = dp_out_ready;
  assign pin_credit_valid[5] = dp_credit_valid;
  assign pin_credit_path[5] = dp_credit_path;

  // INGRESS
  logic [ADAPTERS-1:0][127:0] beat_data;
  logic [ADAPTERS-1:0]        beat_valid;
  logic [ADAPTERS-1:0]        beat_sop;
  logic [ADAPTERS-1:0]        beat_eop;
  logic [ADAPTERS-1:0]        space;
  logic [ADAPTERS-1:0]        lookup_req;
  logic [ADAPTERS-1:0][4:0]   lookup_hopid;
  logic [ADAPTERS-1:0]        lookup_grant;
  logic [ADAPTERS-1:0]        lookup_rsp_valid;
  logic                       lookup_rsp_drop;
  logic [1:0]                 lookup_rsp_reason;
  logic [10:0]                lookup_rsp_hopid;
  logic [QUEUE_W-1:0]         lookup_rsp_queue;
  logic [ADAPTERS-1:0]        cell_valid;
  logic [ADAPTERS-1:0]        cell_early;
  logic [ADAPTERS-1:0]        cell_routed;
  logic [ADAPTERS-1:0]        cell_routed_full;
  logic [ADAPTERS-1:0][255:0] cell_data;
  logic [ADAPTERS-1:0][6:0]   cell_queue;
  logic [ADAPTERS-1:0]        cell_sop;
  logic [ADAPTERS-1:0]        cell_eop;
  logic [ADAPTERS-1:0][3:0]   cell_ncells;
  logic [ADAPTERS-1:0]        cell_take;
  logic [ADAPTERS-1:0]        next_early;
  logic [ADAPTERS-1:0][6:0]   next_queue;
  logic [ADAPTERS-1:0][3:0]   next_ncells;
  logic [ADAPTERS-1:0]        next_routed;
  logic [ADAPTERS-1:0][3:0]   drop_event;
  logic [ADAPTERS-1:0]        pad_event;
  logic [ADAPTERS-1:0]        trunc_event;

  for (genvar a = 0; a < ADAPTERS; a++) begin : g_ingress
    ingress_port u_ingress_port (
      .port_clock (port_clock[a]),
      .port_rst_n (port_rst_n[a]),
      .in_data    (pin_in_data[a]),
      .in_valid   (pin_in_valid[a]),
      .in_sop     (pin_in_sop[a]),
      .in_eop     (pin_in_eop[a]),
      .in_ready   (pin_in_ready[a]),
      .space      (space[a]),
      .beat_valid (beat_valid[a]),
      .beat_data  (beat_data[a]),
      .beat_sop   (beat_sop[a]),
      .beat_eop   (beat_eop[a])
    );

    ingress_unit #(
      .ADAPTER (a),
      .PATHS   (PATHS)
    ) u_ingress_unit (
      .clock             (core_clock),
      .rst_n             (rst_n),
      .port_first        (port_first[a]),
      .beat_valid        (beat_valid[a]),
      .beat_data         (beat_data[a]),
      .beat_sop          (beat_sop[a]),
      .beat_eop          (beat_eop[a]),
      .space             (space[a]),
      .lookup_req        (lookup_req[a]),
      .lookup_hopid      (lookup_hopid[a]),
      .lookup_grant      (lookup_grant[a]),
      .lookup_rsp_valid  (lookup_rsp_valid[a]),
      .lookup_rsp_drop   (lookup_rsp_drop),
      .lookup_rsp_reason (lookup_rsp_reason),
      .lookup_rsp_hopid  (lookup_rsp_hopid),
      .lookup_rsp_queue  (lookup_rsp_queue),
      .cell_valid        (cell_valid[a]),
      .cell_early        (cell_early[a]),
      .cell_routed       (cell_routed[a]),
      .cell_routed_full  (cell_routed_full[a]),
      .cell_data         (cell_data[a]),
      .cell_queue        (cell_queue[a]),
      .cell_sop          (cell_sop[a]),
      .cell_eop          (cell_eop[a]),
      .cell_ncells       (cell_ncells[a]),
      .cell_take         (cell_take[a]),
      .next_early        (next_early[a]),
      .next_queue        (next_queue[a]),
      .next_ncells       (next_ncells[a]),
      .next_routed       (next_routed[a]),
      .drop_event        (drop_event[a]),
      .pad_event         (pad_event[a]),
      .trunc_event       (trunc_event[a])
    );
  end

  // HOPID TABLE
  logic        table_req;
  logic        table_write;
  logic [7:0]  table_index;
  logic [31:0] table_wdata;
  logic        table_grant;
  logic        table_rsp_valid;
  logic [31:0] table_rdata;

  hopid_unit #(
    .PATHS (PATHS)
  ) u_hopid_unit (
    .clock             (core_clock),
    .rst_n             (rst_n),
    .lookup_req        (lookup_req),
    .lookup_hopid      (lookup_hopid),
    .lookup_grant      (lookup_grant),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_drop   (lookup_rsp_drop),
    .lookup_rsp_reason (lookup_rsp_reason),
    .lookup_rsp_hopid  (lookup_rsp_hopid),
    .lookup_rsp_queue  (lookup_rsp_queue),
    .table_req         (table_req),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_grant       (table_grant),
    .table_rsp_valid   (table_rsp_valid),
    .table_rdata       (table_rdata)
  );

  // BUFFER MANAGER
  logic [NQ*CELL_LIMIT_W-1:0] cell_limit;
  logic [NQ-1:0]              queue_ready;
  logic [ADAPTERS-1:0]        pick_valid;
  logic [ADAPTERS-1:0][4:0]   pick_path;
  logic [ADAPTERS-1:0]        head_req;
  logic [ADAPTERS-1:0][6:0]   head_queue;
  logic [ADAPTERS-1:0]        head_grant;
  logic [ADAPTERS-1:0]        head_rsp_valid;
  logic [9:0]                 head_rsp_addr;
  logic [3:0]                 head_rsp_ncells;
  logic [ADAPTERS-1:0]        rd_req;
  logic [ADAPTERS-1:0][9:0]   rd_addr;
  logic [ADAPTERS-1:0][6:0]   rd_queue;
  logic [ADAPTERS-1:0]        rd_last;
  logic [ADAPTERS-1:0]        rd_grant;
  logic [ADAPTERS-1:0]        link_rsp_valid;
  logic [9:0]                 link_rsp_addr;
  logic [ADAPTERS-1:0]        data_rsp_valid;
  logic [255:0]               data_rsp;
  logic                       cell_written;
  logic                       cell_read;
  logic [POOL_COUNT_W-1:0]    pool_in_use;

  buffer_manager #(
    .PATHS (PATHS)
  ) u_buffer_manager (
    .clock           (core_clock),
    .rst_n           (rst_n),
    .cell_valid      (cell_valid),
    .cell_early      (cell_early),
    .cell_routed     (cell_routed),
    .cell_routed_full (cell_routed_full),
    .cell_data       (cell_data),
    .cell_queue      (cell_queue),
    .cell_sop        (cell_sop),
    .cell_eop        (cell_eop),
    .cell_ncells     (cell_ncells),
    .cell_take       (cell_take),
    .next_early      (next_early),
    .next_queue      (next_queue),
    .next_ncells     (next_ncells),
    .next_routed     (next_routed),
    .routed_queue    (lookup_rsp_queue),
    .cell_limit      (cell_limit),
    .queue_ready     (queue_ready),
    .pick_valid      (pick_valid),
    .pick_path       (pick_path),
    .head_req        (head_req),
    .head_queue      (head_queue),
    .head_grant      (head_grant),
    .head_rsp_valid  (head_rsp_valid),
    .head_rsp_addr   (head_rsp_addr),
    .head_rsp_ncells (head_rsp_ncells),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_queue        (rd_queue),
    .rd_last         (rd_last),
    .rd_grant        (rd_grant),
    .link_rsp_valid  (link_rsp_valid),
    .link_rsp_addr   (link_rsp_addr),
    .data_rsp_valid  (data_rsp_valid),
    .data_rsp        (data_rsp),
    .cell_written    (cell_written),
    .cell_read       (cell_read),
    .pool_in_use     (pool_in_use)
  );

  // SCHEDULERS AND EGRESS
  logic [ADAPTERS-1:0]                    ctx_free;
  logic [ADAPTERS-1:0]                    credit_valid;
  logic [ADAPTERS-1:0][4:0]               credit_path;
  logic [ADAPTERS-1:0][PATHS*CREDIT_W-1:0] credit_limit;
  logic [ADAPTERS-1:0][PATHS*GROUP_W-1:0]  group;
  logic [ADAPTERS-1:0][31:0]              weights;
  logic [ADAPTERS-1:0][PATHS*CREDIT_W-1:0] credits;
  logic [ADAPTERS-1:0]                    obeat_valid;
  logic [ADAPTERS-1:0][127:0]             obeat_data;
  logic [ADAPTERS-1:0]                    obeat_sop;
  logic [ADAPTERS-1:0]                    obeat_eop;
  logic [ADAPTERS-1:0]                    port_loaded;
  logic [ADAPTERS-1:0]                    port_credit_valid;
  logic [ADAPTERS-1:0][4:0]               port_credit_path;

  for (genvar a = 0; a < ADAPTERS; a++) begin : g_egress
    scheduler #(
      .PATHS (PATHS)
    ) u_scheduler (
      .clock        (core_clock),
      .rst_n        (rst_n),
      .queue_ready  (queue_ready[a*PATHS +: PATHS]),
      .ctx_free     (ctx_free[a]),
      .pick_valid   (pick_valid[a]),
      .pick_path    (pick_path[a]),
      .credit_valid (credit_valid[a]),
      .credit_path  (credit_path[a]),
      .credit_limit (credit_limit[a]),
      .group        (group[a]),
      .weights      (weights[a]),
      .credits      (credits[a])
    );

    egress_unit #(
      .ADAPTER (a),
      .PATHS   (PATHS)
    ) u_egress_unit (
      .clock           (core_clock),
      .rst_n           (rst_n),
      .port_first      (port_first[a]),
      .port_end        (port_end[a]),
      .ctx_free        (ctx_free[a]),
      .pick_valid      (pick_valid[a]),
      .pick_path       (pick_path[a]),
      .head_req        (head_req[a]),
      .head_queue      (head_queue[a]),
      .head_grant      (head_grant[a]),
      .head_rsp_valid  (head_rsp_valid[a]),
      .head_rsp_addr   (head_rsp_addr),
      .head_rsp_ncells (head_rsp_ncells),
      .rd_req          (rd_req[a]),
      .rd_addr         (rd_addr[a]),
      .rd_queue        (rd_queue[a]),
      .rd_last         (rd_last[a]),
      .rd_grant        (rd_grant[a]),
      .link_rsp_valid  (link_rsp_valid[a]),
      .link_rsp_addr   (link_rsp_addr),
      .data_rsp_valid  (data_rsp_valid[a]),
      .data_rsp        (data_rsp),
      .obeat_valid     (obeat_valid[a]),
      .obeat_data      (obeat_data[a]),
      .obeat_sop       (obeat_sop[a]),
      .obeat_eop       (obeat_eop[a]),
      .port_loaded     (port_loaded[a])
    );

    egress_port u_egress_port (
      .port_clock  (port_clock[a]),
      .port_rst_n  (port_rst_n[a]),
      .obeat_valid (obeat_valid[a]),
      .obeat_data  (obeat_data[a]),
      .obeat_sop   (obeat_sop[a]),
      .obeat_eop   (obeat_eop[a]),
      .port_loaded (port_loaded[a]),
      .out_data    (pin_out_data[a]),
      .out_valid   (pin_out_valid[a]),
      .out_sop     (pin_out_sop[a]),
      .out_eop     (pin_out_eop[a]),
      .out_ready   (pin_out_ready[a])
    );

    credit_port u_credit_port (
      .port_clock        (port_clock[a]),
      .port_rst_n        (port_rst_n[a]),
      .credit_valid      (pin_credit_valid[a]),
      .credit_path       (pin_credit_path[a]),
      .port_credit_valid (port_credit_valid[a]),
      .port_credit_path  (port_credit_path[a])
    );

    credit_capture u_credit_capture (
      .clock             (core_clock),
      .rst_n             (rst_n),
      .port_first        (port_first[a]),
      .port_credit_valid (port_credit_valid[a]),
      .port_credit_path  (port_credit_path[a]),
      .credit_valid      (credit_valid[a]),
      .credit_path       (credit_path[a])
    );
  end

  // AHB AND REGISTERS
  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  ahb_slave u_ahb_slave (
    .clock         (ahb_clock),
    .rst_n         (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_in_reset (core_in_reset),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error)
  );

  config_regs #(
    .PATHS (PATHS)
  ) u_config_regs (
    .clock           (core_clock),
    .rst_n           (rst_n),
    .core_in_reset   (core_in_reset),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .rsp_rdata       (rsp_rdata),
    .rsp_error       (rsp_error),
    .table_req       (table_req),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_grant     (table_grant),
    .table_rsp_valid (table_rsp_valid),
    .table_rdata     (table_rdata),
    .cell_limit      (cell_limit),
    .credit_limit    (credit_limit),
    .group           (group),
    .weights         (weights),
    .credits         (credits),
    .cell_written    (cell_written),
    .cell_read       (cell_read),
    .drop_event      (drop_event),
    .pad_event       (pad_event),
    .trunc_event     (trunc_event),
    .pool_in_use     (pool_in_use)
  );

endmodule
