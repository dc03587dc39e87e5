// Transport-layer packet switch of a USB4 dock router.
module huasco_sw #(
  parameter int PATHS = 16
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

endmodule
