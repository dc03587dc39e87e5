module huasco_sw (core_clk, scan_en, lane0_in_valid, lane0_in_sop, lane1_in_sop, lane1_in_eop, ahb_hsel);
  input core_clk;
  input scan_en;
  input lane0_in_valid;
  input lane0_in_sop;
  input lane1_in_sop;
  input lane1_in_eop;
  input ahb_hsel;
  wire gated;

  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(lane0_in_valid), .SE(scan_en), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(gated), .D(lane1_in_sop));
  DFFHQNx1_ASAP7_75t_R u_scan (.CLK(core_clk), .D(lane0_in_sop));
  BUFx2_ASAP7_75t_R u_intruder (.A(lane1_in_eop));
endmodule
