run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
P0,2026-12-23,uncommitted,place,-15.95,-52.56,-8.08,,,20443.6,52004,"stand-in netlist (real ports and macros); flow scripts not yet committed; not routed; IR 0.95% VDD 1.02% VSS"
P1,2026-12-23,uncommitted,place,-28.88,-205.23,-6.01,,,31395.9,131584,"design netlist of the working-tree RTL (115016 cells, 25172 flops) synthesized into the placement folder; core_clk worst; hold before the clock tree; not routed; IR 0.24% VDD 0.35% VSS"
S1,2026-12-23,680ae5c+,synth,-82.32,-8496.76,,,,25717.8,93453,"PATHS=8 (trial); working-tree RTL 0274c6dd62a0; core_clk worst by ideal clocks and fan-out wires; area with macros; 22342 flops; SLVT 2.6%; equivalence passed"
S2,2026-12-23,680ae5c+,synth,-63.53,-6010.89,,,,27012.7,103841,"PATHS=12 (trial); working-tree RTL 0274c6dd62a0; 23762 flops; SLVT 2.4%"
S3,2026-12-23,680ae5c+,synth,-81.17,-27266.44,,,,28249.2,113626,"PATHS=16 (RTL default); working-tree RTL 0274c6dd62a0; 25182 flops; SLVT 3.0%; equivalence passed"
S4,2026-12-23,680ae5c+,synth,-109.15,-33018.52,,,,29488.9,123039,"PATHS=20 (trial); working-tree RTL 0274c6dd62a0; 26602 flops; SLVT 3.4%"
S5,2026-12-23,b463d2d,synth,-72.55,-4838.82,,,,25904.2,95089,"PATHS=8 (RTL default); core_clk worst by ideal clocks and fan-out wires; 22336 flops; SLVT 2.3%"
P2,2026-12-23,b463d2d,place,0.09,0.00,-4.89,,,28656,95089,"PATHS=8; scan flops with SI on their own QN; die 257.256 x 198.990 um, core 252.936 x 194.670 um; utilization 53% at the floorplan, 58% placed; hold before the clock tree; placed netlist proved equal to the RTL; early sign-off PARTIAL with lock, placement, exceptions, constrained and sdc passed"
C1,2026-12-23,f66e3cf+,cts,,,,,,,,"clock trees per clock with the macro pins on leaf nets; the kit clock gate with its enable tied high hid the divider's 216 ps from the timer; lane registers near 530 ps at SS (runs/clock_tree.rst)"
C2,2026-12-23,f66e3cf+,cts,,,,,,,,"held buffers carry the divided clocks; the builder balanced lane and prot into one core tree of 22,258 sinks at 392 to 439 ps, over 350 (runs/clock_tree.rst)"
C3,2026-12-23,f66e3cf+,cts,,,,,,,,"four trees on the named mux outputs, divider on the root net: core tree 252 to 262 ps of its own, lane 193 to 204, prot 219 to 234 (runs/clock_tree.rst)"
R1,2026-12-23,f66e3cf+,route,38,0,,1,316,,,"setup after repair at global route; 316 router markers along the pins of one mirrored register file (runs/routing.rst)"
R2,2026-12-23,e2a4925,signoff,59.0,,-45.7,4,6,16472,,"macros moved off M5 tracks; 6 router markers on one net, which the later repair stage clears; first whole sign-off: layout, decks and setup pass, hold misses 34 to 46 ps at shift-mode outputs, gatesim fails at power-up, crossings unlisted, one port skew and four port buffers (runs/signoff.rst)"
R3,2026-12-23,fdcd98b,signoff,42.2,,7.5,,0,16507,,"RTL with the read request at the link; input port buffers; strobe register on the core tree; sign-off of logic, timing, layout and decks: all pass but one port buffer at scan_out[11] (runs/signoff.rst)"
R4,2026-12-23,217ae10,signoff,32.4,0,7.1,4,0,16543,111847,"output port buffers; whole sign-off SIGNOFF OPEN: 26 checks pass, gatesim and the throughput goals open; own checks: SS core_clk insertion 359.7 ps at a register-file pin and prot crossing skew 89.7 ps missed (runs/signoff.rst)"
C4,2026-12-23,0678c41,route,26.5,0,10.5,,0,,,"flow's final report on R4's placement: held BUFx16f beside each macro's clock pins, prot tree of its own behind a held INVx4; own clock script passes at SS and FF: core insertion 340.2 ps, prot crossing 57.3 ps (runs/clock_tree.rst)"
R5,2026-12-23,0678c41,route,47.1,0,10.5,,0,,,"one bank preference per pair, fixed outline, routing-stage ECO (nothing to repair); flow's extracted slack; own checks all pass (SS prot crossing 73.7 ps, lane 63.5 ps)"
A1,2026-12-23,4cfabea,route,30.2,0,9.9,,0,,,"admission change, trial layout at three threads in a folder of its own; flow's extracted slack; no sign-off"
R6,2026-12-23,4cfabea,route,30.2,0,9.9,,0,,,"admission change at four threads; own clock script fails SS lane insertion 435.2 ps and core-lane crossing 114.2 ps: placement repair put a slew buffer between the divider flop and the lane clock buffer (runs/clock_tree.rst)"
R7,2026-12-23,9d35f1c,route,24.1,0,10.4,,0,16539,112438,"clock buffers fed straight from the divider flop, lane tree of its own; own clock script passes (SS lane 347.7 ps, crossings 31.4 and 66.4 ps); flow's extracted slack; utilization 59.33%"
R11,2026-12-23,51a3f30,route,28.9,0,10.3,,0,16593,112768,"every port on a held buffer within 10 um of its pin (380 added); own clock script passes; views: output arcs within 3.0 ps of flat, scan_out[0] misses its functional half-period budget by 5.9 ps at the scratch top (runs/views.rst)"
R11b,2026-12-23,1075620,route,40.9,0,7.3,,0,16559,112203,"functional scan budgets kept in the flow SDC, every output arc measured by the model script, multicycle hand-off SDC; own clock script passes (SS core 327.0 ps, crossings 32.0 and 62.8 ps); check-views-timing and check-views-physical pass (runs/views.rst)"
R12,2026-12-24,1075620,signoff,48.3,0,8.1,,0,16559,112203,"clean-checkout make signoff, SIGNOFF FAIL: structure, equiv and rtl read 169 output ports on two nets (the old port net kept its name); 25 checks passed; stopped in the own checks once fixed (runs/signoff.rst)"
R13,2026-12-24,6eb39e9,signoff,48.4,0,8.1,,0,16559,112203,"clean-checkout make signoff with the output port nets kept: SIGNOFF OPEN, 27 checks passed, open rtl (one register) and the read goal; release 1.0 (runs/release.rst)"
R14,2026-12-24,bbceab4,signoff,38.3,0,9.7,,0,16474,111202,"bank preferences as one packed vector; clean-checkout make signoff: SIGNOFF OPEN, 28 checks passed, open only the read goal; RTL check proves every register (837 s); own checks pass; release 1.1 (runs/release.rst)"
R15a,2026-12-24,uncommitted,eco,-261.4,,10.1,,0,,,"ECO trial: combinational occupancy sum into the peak compare; 487 gates and 23 registers; stage timing on extracted wires"
R15b,2026-12-24,uncommitted,eco,-44.3,,10.2,,0,,,"ECO trial: occupancy registered; new cones on root nets slowed rsp_rdata[16]; repair buffered frozen nets and broke the scan_out[2] report"
R15c,2026-12-24,uncommitted,eco,9.3,0,10.1,,0,,,"ECO trial: two-stage occupancy sum, nearest buffered copies, untouched nets held; 17 frozen cells moved by repair"
R15d,2026-12-24,uncommitted,eco,7.9,0,10.3,,0,,,"ECO trial: frozen cells held FIRM in legalisation and repair; weight_word to nonzero path lost 16 ps to the new loads"
R15e,2026-12-24,uncommitted,eco,13.7,0,10.2,,0,,,"ECO trial: 134 isolation buffers; 677 cells added, 310 removed, none moved; timing views stopped on unescaped register names"
R15f,2026-12-24,afdc1a7,eco,13.7,0,10.2,,0,,,"ECO: register names escaped; partial sign-off passes frozen, equiv, rtl, crossings, slack (+32.1 ps SS), clocks"
R15,2026-12-24,a16da9d,signoff,32.1,0,9.8,,0,16521,111569,"ECO of POOL_PEAK on release 1.1's routed database; clean-checkout make signoff: SIGNOFF OPEN, 29 checks passed, open only the read goal (252.95 Gb/s); 677 cells added, 310 removed, none moved; release 1.2"
R16p,2026-12-24,uncommitted,timing,-56.9,-3348,9.8,,,,,"release 1.2's routed database timed at the 1.1 GHz grade's periods (sign-off timing checks on a scratch configuration, hclk 5.0 ns with bounds): 252 endpoints miss, two no-common-period warnings (G1); class report by make grade-plan"
R16a,2026-12-24,uncommitted,final,20.5,0,8.5,,0,,112712,"1.1 GHz grade, flow unchanged, hclk 5.0 ns with bounds; own class report on the router SPEF; SLVT 6.10%; 5458 hold buffers; sign-off stopped for G1"
R16b,2026-12-24,uncommitted,signoff,39.4,0,9.2,,0,16627,113163,"1.1 GHz grade with hclk at 4.545 ns (routed DEF byte-identical to R16's at f75fbec); in-tree sign-off: all checks pass but record (no row yet) and the read goal (253.96 Gb/s, listed); own checks pass; SLVT 3.99%; 6091 hold buffers; power 108.74 mW"
R16,2026-12-24,f75fbec,signoff,39.4,0,9.2,,0,16627,113163,"clean-checkout make signoff, both chains side by side, 109 minutes, exit 0: 1.1 GHz grade SIGNOFF OPEN (28 passed, only the read goal open, 253.96 Gb/s), layout byte-identical to R16b; release 1.2 SIGNOFF OPEN with R15's figures on the refined testbench patch; release 1.3"
R17a,2026-12-25,53cb509,signoff,38.6,0,9.6,,0,16560,112397,"1.1 GHz grade with the core clock port buffer and clock mux at SLVT after the tree (in-tree, layout from the floorplan, 8 threads): core_clk insertion SS 316.6 ps (R16 349.4), FF 200.5; crossing skew SS 27.2/54.0 ps; SLVT 3.52%; 5330 hold buffers; sign-off --only slack,electrical passed; own checks"
R17,2026-12-25,53cb509,signoff,38.6,0,9.6,,0,16560,112397,"clean-checkout make signoff, both chains side by side, 104 minutes, exit 0: 1.1 GHz grade SIGNOFF OPEN (28 passed, only the read goal open, 253.96 Gb/s), layout byte-identical to R17a; core_clk insertion SS 316.6 ps; power 108.64 mW; release 1.2 SIGNOFF OPEN with R15 figures; release 1.4"
R18a,2026-12-25,3e3643c,signoff,39.9,0,8.2,,0,16620,113485,"low-power layout: 13 macro clock pins gated by their access enables (latch and AND gate), synthesis to GDS at the 1.0 GHz constraints; same routed DEF 80d87bf8 at 4 and 8 threads; sign-off in a scratch worktree passed every check it reached (slack with +39.9 ps at registers, the gate latches' D pins at 0.0 ps by borrowing) and stopped on a full disk in the timing audits; power 71.73 mW (R15 99.08); 6802 hold buffers (R15 5014); FF hold +8.2 ps at a pool bank's write-data pin"
R18b,2026-12-25,uncommitted,final,,,10.0,,,,,"low-power layout with the post-route hold margin at 10 ps: worst hold 9.7 ps on the router's wires before the ECO and 10.0 after, 560 cells added; 7293 hold buffers on the router's parasitics; not signed off, since the sign-off's parasitics had given 1.5 ps less than the router's on R18a's worst pin"
R18c,2026-12-25,61f3f10,signoff,39.9,0,10.0,,0,16651,114002,"low-power layout with the post-route hold margin at 12 ps (DEF f3a1c7f3): +11.3 ps hold on the router's wires, 586 cells added by the ECO; sign-off slack check: hold +10.0 ps at FF (a pool bank's write-data pin), setup +39.9 ps at registers; 7319 hold buffers; make measure passes (core_clk insertion SS 344.9 ps, crossing skew SS 35.0/53.3 ps, FF 20.6/35.1 ps)"
R18,2026-12-25,61f3f10,signoff,39.9,0,10.0,,0,16651,114002,"clean-checkout make signoff, three chains, 121 minutes, exit 1: all four DEFs rebuilt (three byte-identical to R17, the low-power one to R18c); low-power layout SIGNOFF OPEN (27 passed, only the read goal open, 252.95 Gb/s), power 71.77 mW, IR 0.36%, own checks pass; ECO and grade sign-offs killed by the kernel out of memory beside an in-tree release run, their own checks pass; release 1.5"
R19a,2026-12-25,76b35ac,signoff,35.5,0,9.2,,3,16522,111487,"repaired RTL (admission claims, check order, credits owed) laid out in-tree in all three configurations; 1.0 GHz +22.1 ps and low-power 0.0 ps (latches borrow) in the flow's final report; the grade's whole sign-off SIGNOFF FAIL on routing, 3 markers on one net at a u_link_high pin, 28 passed (figures are the grade's)"
R19b,2026-12-25,ead8159,final,26.85,0,,,0,,,"grade with the route repair's second round over the nets within a micron of a marker (49 nets): 0 markers; views written again"
R19,2026-12-26,e39facb,signoff,28.7,0,9.2,,0,16478,110354,"clean-checkout make signoff of the repaired RTL, three chains, 154 minutes, exit 2: 1.0 GHz SIGNOFF OPEN (27 passed, only the read goal open, 252.95 Gb/s, 99.15 mW); grade sign-off killed out of memory and run again alone on R19's build: SIGNOFF OPEN, 27 passed (+35.5 ps, hold FF +9.2 ps, 109.08 mW); low-power SIGNOFF OPEN, 27 passed (71.90 mW, hold FF +7.6 ps); every own check passed in all three; figures are the 1.0 GHz layout's"
R20a,2026-12-26,14739fa,route,,,,,16,,,"RTL with lookup-time admission laid out in-tree in all three configurations; 1.0 GHz and low-power routed with no marker; the grade stopped in the routing stage: 16 markers on three nets at register-file pins, the repair's rounds left 6, 12 and 16 and a short on which extraction stopped (runs/routing.rst)"
R20b,2026-12-26,14739fa+,final,16.84,0,,,0,,,"grade with the pin access points computed again before each repair round from the second: markers 6, 6, 0; flow's final report +16.84 ps"
R20lp,2026-12-26,14739fa,signoff,0.0,0,9.0,,0,16545,111782,"low-power layout of 14739fa (DEF b1d31bbb), whole sign-off -j 12 --record, 67 minutes: SIGNOFF FAIL on bench and coverage only, since the pending row's key for the mixed run lacked the prefix run/ and coverage had no row; open mutants, gatesim, goals; with the rows corrected, --only bench,coverage: both open; power 72.14 mW, IR 0.39%, FF hold +9.0 ps; 6614 hold buffers; own checks pass (pick-credit after 851f97b)"
R20g,2026-12-26,14739fa,final,16.84,0,,,0,,,"grade R20b (DEF 08000c67): views written and committed, own checks pass (pick-credit after 851f97b); SS core_clk insertion 312.9 ps, crossing skew 18.3 / 58.2 ps; 6353 hold buffers; whole sign-off not run in this session"
R20,2026-12-26,14739fa,signoff,73.3,0,9.8,,0,16528,112232,"1.0 GHz layout of 14739fa (DEF 7062fd54), whole sign-off -j 12 --record, 60 minutes: SIGNOFF OPEN, 24 passed; open: the mixed run's lost write (bench, gatesim, coverage, mutants) and the read goal; power 99.46 mW, IR 0.87%, setup +73.3 / +583.4 ps, hold +27.4 / +9.8 ps; 6206 hold buffers, SLVT 4.15%; own checks pass (SS core_clk insertion 344.5 ps, crossing skew 27.6 / 64.5 ps); figures are the 1.0 GHz layout's"
R21a,2026-12-26,e1ed0e1,route,,,,,3,,,"grade of e1ed0e1 (protocol lookups join after two lost cycles, cell_routed_full): detailed routing left 3 markers on one net at u_link_high wdata_in[51], a V4 via on the M5 track 84 nm inside the macro whose M4 wire ran onto the macro's VSS rail; the repair's three rounds left the short and extraction stopped (RCX-0577); the 1.0 GHz and low-power layouts of the same flow routed without a marker"
R21b,2026-12-26,7fce940,final,47.3,0,8.9,,0,,,"all three layouts of e1ed0e1 with V4 blocked over the 0.1 um strip between each register file's pin edge and its M4 obstruction: no marker after detailed routing in any, no repair round; grade flow report setup +47.3 ps, hold +8.9 ps on the routed wires; DEFs 1.0 GHz 4c14b862, grade c06b39a7, low-power e165243b"
R21g0,2026-12-26,7fce940,signoff,,,,,0,,,"grade of R21b, whole sign-off -j 12 --record before the lookup_busy test, stopped by hand after 38 minutes: bench, coverage, gatesim and mutants failed only on the pending rows of the mixed run, under which nothing failed any more (rows removed in 5370946); mutants 26 of 30 and 20 of 20 with a new survivor, after_last[5] in the HopID round robin; the checks before them passed"
R21,2026-12-26,7fce940,signoff,43.2,0,10.1,,0,16561,111573,"1.0 GHz layout of R21b, whole sign-off -j 12 --record, 47 minutes: SIGNOFF OPEN huasco_sw, 28 passed, only the read goal open (252.95); mixed run, lookup_busy, netlist runs, coverage (99.9% lines, 99.2% branches) and mutants (27 of 30, 20 of 20) pass; power 99.30 mW, IR 0.87%, setup +43.2 / +596.6 ps, hold +25.4 / +10.1 ps"
R21lp,2026-12-26,7fce940,signoff,0.0,0,8.5,,0,16612,113083,"low-power layout of R21b, whole sign-off -j 12 --record, 60 minutes: SIGNOFF OPEN huasco_sw_lp, 28 passed, only the read goal open (252.95); power 72.18 mW, IR 0.45%, setup 0.0 ps at the clock-gate latches / +596.2 ps shift, hold +30.2 / +8.5 ps; but its bench read a copy of the testbench taken at 08:02 during the lookup_busy edit, so mutants caught 26 of 30 with after_last[5] surviving; own checks pass on the same copy"
R21g,2026-12-26,4f103e1,signoff,62.5,0,10.6,,0,16543,112153,"grade of R21b (DEF c06b39a7), whole sign-off -j 12 --record with the lookup_busy test, 51 minutes: SIGNOFF OPEN huasco_sw_1g1, 28 passed, only the read goal open (253.96); mutants 27 of 30 and 20 of 20 (after_last[5] caught by lookup_busy); power 108.98 mW, IR 0.96%, setup +62.5 / +518.8 ps, hold +28.2 / +10.6 ps; 5865 hold buffers, SLVT 4.47%, SS core_clk insertion 300.9 ps, core/prot crossing skew 70.1 ps; own checks of R21b pass"
