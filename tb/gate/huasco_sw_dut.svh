  // DUT PORTS
  logic core_clk;
  logic hclk;
  logic scan_clk;
  logic core_rst_n;
  logic hresetn;
  logic sync_strobe;
  logic lane_phase;
  logic prot_phase;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // Adapters in the order lane0, lane1, lane2, pcie, usb3, dp.
  logic [5:0][127:0] in_data;
  logic [5:0] in_valid;
  logic [5:0] in_sop;
  logic [5:0] in_eop;
  wire [5:0] in_ready;
  wire [5:0][127:0] out_data;
  wire [5:0] out_valid;
  wire [5:0] out_sop;
  wire [5:0] out_eop;
  logic [5:0] out_ready;
  logic [5:0] credit_valid;
  logic [5:0][4:0] credit_path;

  huasco_sw dut (
    .core_clk           (core_clk),
    .hclk               (hclk),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .hresetn            (hresetn),
    .sync_strobe        (sync_strobe),
    .lane_phase         (lane_phase),
    .prot_phase         (prot_phase),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .lane0_in_data      (in_data[0]),
    .lane0_in_valid     (in_valid[0]),
    .lane0_in_sop       (in_sop[0]),
    .lane0_in_eop       (in_eop[0]),
    .lane0_in_ready     (in_ready[0]),
    .lane0_out_data     (out_data[0]),
    .lane0_out_valid    (out_valid[0]),
    .lane0_out_sop      (out_sop[0]),
    .lane0_out_eop      (out_eop[0]),
    .lane0_out_ready    (out_ready[0]),
    .lane0_credit_valid (credit_valid[0]),
    .lane0_credit_path  (credit_path[0]),
    .lane1_in_data      (in_data[1]),
    .lane1_in_valid     (in_valid[1]),
    .lane1_in_sop       (in_sop[1]),
    .lane1_in_eop       (in_eop[1]),
    .lane1_in_ready     (in_ready[1]),
    .lane1_out_data     (out_data[1]),
    .lane1_out_valid    (out_valid[1]),
    .lane1_out_sop      (out_sop[1]),
    .lane1_out_eop      (out_eop[1]),
    .lane1_out_ready    (out_ready[1]),
    .lane1_credit_valid (credit_valid[1]),
    .lane1_credit_path  (credit_path[1]),
    .lane2_in_data      (in_data[2]),
    .lane2_in_valid     (in_valid[2]),
    .lane2_in_sop       (in_sop[2]),
    .lane2_in_eop       (in_eop[2]),
    .lane2_in_ready     (in_ready[2]),
    .lane2_out_data     (out_data[2]),
    .lane2_out_valid    (out_valid[2]),
    .lane2_out_sop      (out_sop[2]),
    .lane2_out_eop      (out_eop[2]),
    .lane2_out_ready    (out_ready[2]),
    .lane2_credit_valid (credit_valid[2]),
    .lane2_credit_path  (credit_path[2]),
    .pcie_in_data       (in_data[3]),
    .pcie_in_valid      (in_valid[3]),
    .pcie_in_sop        (in_sop[3]),
    .pcie_in_eop        (in_eop[3]),
    .pcie_in_ready      (in_ready[3]),
    .pcie_out_data      (out_data[3]),
    .pcie_out_valid     (out_valid[3]),
    .pcie_out_sop       (out_sop[3]),
    .pcie_out_eop       (out_eop[3]),
    .pcie_out_ready     (out_ready[3]),
    .pcie_credit_valid  (credit_valid[3]),
    .pcie_credit_path   (credit_path[3]),
    .usb3_in_data       (in_data[4]),
    .usb3_in_valid      (in_valid[4]),
    .usb3_in_sop        (in_sop[4]),
    .usb3_in_eop        (in_eop[4]),
    .usb3_in_ready      (in_ready[4]),
    .usb3_out_data      (out_data[4]),
    .usb3_out_valid     (out_valid[4]),
    .usb3_out_sop       (out_sop[4]),
    .usb3_out_eop       (out_eop[4]),
    .usb3_out_ready     (out_ready[4]),
    .usb3_credit_valid  (credit_valid[4]),
    .usb3_credit_path   (credit_path[4]),
    .dp_in_data         (in_data[5]),
    .dp_in_valid        (in_valid[5]),
    .dp_in_sop          (in_sop[5]),
    .dp_in_eop          (in_eop[5]),
    .dp_in_ready        (in_ready[5]),
    .dp_out_data        (out_data[5]),
    .dp_out_valid       (out_valid[5]),
    .dp_out_sop         (out_sop[5]),
    .dp_out_eop         (out_eop[5]),
    .dp_out_ready       (out_ready[5]),
    .dp_credit_valid    (credit_valid[5]),
    .dp_credit_path     (credit_path[5])
  );
