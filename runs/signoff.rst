Sign-off runs
=============

Each whole run is ``signoff run signoff/huasco_sw.toml`` on the routed layout
of ``make final``, with every check of both modes at the SS, TT and FF
corners. Timing paths that touch a macro rest on its typical-only Liberty and
are estimates, and so are power and IR drop, which take the macros' power
from the specification.

R2: first whole run
-------------------

The run took 77 minutes with ``-j 3`` and ended in SIGNOFF FAIL. Most of the
failures were rows of ``signoff/pending`` that no longer failed. The real
misses were these:

.. code-block:: text

   fail output_hold/shift/FF: -0.04565 ns (at least 0), u_ahb_slave.ahb_hrdata[29]$_DFFE_PP_/QN
        to ahb_hrdata[29]; 34 of 844 endpoints miss
   fail port_skew/func/SS/core_clk: 0.23834 ns (at most 0.05),
        u_clock_unit.divider_strobe$_DFF_P_/CLK at 0.04695, mean 0.2853
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_clk,
        scan_in[10], scan_in[11], scan_in[13]
   fail unlisted/func: 84 crossings with no [[crossing]] entry
   fail rules/Metal_Spacing/M4: 4 in routing/violations.txt: VDD and _039525_ at 124.698 17.124 um
   fail registers: 254 of 22332 registers' next states differ from the RTL
   fail synth/test=workload: fails from seed1, seed3, ones: BENCH FAIL, after: 2.400 ns
        ERROR: usb3 egress header 0x3bf7a39d has a wrong HEC

Causes and fixes:

* Shift-mode output hold. Outputs were held to a minimum output delay of 0 on
  ``scan_clk``, but the tester strobes them half a scan period before the next
  edge. The minimum output delay in ``constraints/shift.sdc`` is now half a
  period, and the project's shift-mode port entry says so.
* Port skew. ``divider_strobe`` samples the ``sync_strobe`` pin, so it is a
  port register, but it sat on the early branch with the divider. It went back
  to the core tree. Only the counter and its reload register stay early.
* Port buffers. Repair had removed some port buffers after the chains were
  stitched, and clock ports get none from the flow. A hook after the clock
  tree now gives every port its own held buffer.
* Crossings. The entries for the two raw resets, the request, acknowledge and
  core reset synchronizers, and the held request and response data went into
  the configuration. One more crossing, the AHB reset synchronizer ending a
  scan chain on ``scan_out``, was removed by stitching the AHB and port
  domains first.
* Router markers. The repair stage after detailed routing (runs/routing.rst).
* RTL match. Synthesis joins the two channel copies of the write registers and
  the complementary bank preferences and recodes the free-row counters, which
  the sign-off's register matching does not follow. The project's equivalence
  check proves the netlist equal to the RTL with registers free, and the
  registers are listed under ``[[retimed]]``, so their fan-out rests on the
  sign-off's random runs.
* Gate-level simulation. From a random start, the netlist's port registers
  show random beats until the first ``core_rst_n`` reaches them, and the
  testbench's adapter models take those beats. The design behaves as
  specified. The testbench has to leave the ports alone until then.

Passed in that run: lock, design, size, structure (one unread input to list),
lvs, equiv, placement, grid, macros, power, ir, parasitics, corners,
coverage, bench, mutants, sdc, constrained and exceptions.

R3: logic, timing, layout and decks again
-----------------------------------------

On the layout with the fixes above and the RTL with the read request at the
link (``--only logic,timing,layout,decks``, 39 minutes with ``-j 4``) every
check passed except the pending rows and one port buffer (``scan_out[11]``,
which a chain drives directly). Output ports now get a buffer too.

============================ ========== ==========
figure                       R2         R3
============================ ========== ==========
setup slack                  +59.0 ps   +42.2 ps
hold slack                   -45.7 ps   +7.5 ps
router markers               6          0
crossings not listed         84         0
RTL match                    fails      passes
power                        98.5 mW    99.0 mW
============================ ========== ==========

R4: second whole run
--------------------

With buffers on the scan outputs as well, the whole run (51 minutes with
``-j 4``, ``--record``) ended in SIGNOFF OPEN, with only the open rows of
``signoff/pending`` failing:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 996 s
   PASS  clocks       19 of 19 items passed, 2800 s
   PASS  drc          3 of 3 items passed, 2891 s
   PASS  mutants      2 of 2 items passed, 3068 s
   OPEN  gatesim      1 of 24 items passed, 2527 s
   OPEN  goals        0 of 2 items passed, 0 s
   SIGNOFF OPEN huasco_sw (not signed off): 26 passed; open: gatesim, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS ends in the scheduler's eligibility flags and the
worst hold path at FF in an egress unit:

.. code-block:: text

   Startpoint: g_ingress[3].u_ingress_unit.head_select[1]$_DFFE_PP_
   Endpoint: g_egress[1].u_scheduler.nonzero[6]$_DFF_P_
                                           0.0324   slack (MET)
   Startpoint: g_egress[2].u_egress_unit.slot[0][11]$_DFFE_PP_
   Endpoint: g_egress[2].u_egress_unit.write_slot[1]$_DFFE_PP_
                                           0.0071   slack (MET)

====================================== ===============
figure                                 R4
====================================== ===============
setup slack (func, SS)                 +32.4 ps
hold slack (FF, both modes)            +7.1 ps
setup slack (shift, SS)                +593.7 ps
clock slew at registers                30.2 ps
port skew                              87.2 ps
IR drop                                0.88% (6.1 mV)
power on the workload                  99.2 mW
placed cells, cell area                111,847, 16,543 um2
utilization (cells, taps, macros)      59.7%
wire length, vias                      844,830 um, 1,121,384
router markers, DRC markers judged     0, 0
lines and branches covered             99.8%, 98.6%
mutants caught                         27 of 30, 20 of 20
====================================== ===============

The gatesim items fail as in R2 (the testbench fault described there). The
project's own clock script on the same layout missed two targets at SS:
``core_clk`` insertion of 359.7 ps at the read clock pin of ``u_link_high``
(the registers stay at or under 339.7 ps), and 89.7 ps between ``prot_clk``
port registers and the core registers that capture them. The prot tree is
about 30 ps slower than the lane tree, whose crossings see 52.2 ps. Raising
the core tree would mend the crossing and break the core insertion limit
further, so the next step is a faster prot tree and a shorter path to the
register-file clock pins. Not tried yet.

R12: clean checkout at 1075620
------------------------------

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a fresh clone ran the
layout of R11b again (the same DEF, byte for byte), the hand-off views (each
Liberty equal to the committed copy) and the whole sign-off, which took 58
minutes and ended in SIGNOFF FAIL::

   FAIL  structure    5 of 7 items passed, 56 s
         fail loop: 169 combinational loops not listed under [[allow]] what = "loop": (output1171), (output1172), ...
         fail drivers: 169 nets with drivers that can fight not listed under [[allow]] what = "drivers": ahb_hrdata[0], ...
   FAIL  equiv        5 of 7 items passed, 329 s
         fail outputs: 169 of 828 outputs differ from the synthesised netlist: dp_out_eop, dp_out_sop, ...
   FAIL  rtl          4 of 7 items passed, 1682 s
   SIGNOFF FAIL huasco_sw (not signed off): 25 passed; failed: equiv, rtl, structure; open: goals

Cause: the post-tree hook that put a buffer at each far port (R11) moved the
port to a new net and left the old one, still named after the port, on the
logic. The layout was right, and the routed Verilog showed each port on its
buffer, but the sign-off's netlist reader joins a net that bears a port's
name to that port. It therefore read the old net and the buffer's output both
on ``ahb_hrdata[0]``, a loop through the buffer and two drivers. 169 outputs
had such a net; the others' nets had other names.

Fix: the port keeps its net, and the logic moves to a new net ahead of the
buffer (b0bd9d9). On the rebuilt layout (R13) ``--only structure,equiv``
passed 7 of 7 and 6 of 6 items.

Every other check passed on R12, among them bench, coverage, mutants (27 of
30 and 20 of 20), gatesim (24 of 24), drc, lvs, clocks, slack (setup
+48.3 ps at SS, hold +8.1 ps at FF) and rebuilt (6 of 6). The run was stopped
during the own checks, once the fix above was in.

R13: clean checkout at 6eb39e9
------------------------------

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a fresh clone (next to
the lock, so the lock check compared it) rebuilt the layout (the same DEF as
the in-tree R13, byte for byte), the hand-off views (each Liberty, the
abstract and the pin order equal to the committed copies) and ran the whole
sign-off in 62 minutes with ``-j 4``. It ended in SIGNOFF OPEN, with only the
two rows of ``signoff/pending`` failing::

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  slack        36 of 36 items passed, 1433 s
   PASS  gatesim      24 of 24 items passed, 3106 s
   PASS  clocks       19 of 19 items passed, 3155 s
   OPEN  rtl          5 of 6 items passed, 3203 s
   PASS  drc          3 of 3 items passed, 3532 s
   PASS  mutants      2 of 2 items passed, 3735 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN huasco_sw (not signed off): 27 passed; open: rtl, goals;
   not applicable: frozen, antenna, levels, faults, record

The open ``rtl`` item is the one bank preference register of
``runs/register_matching.rst``, and the open goal is the read throughput
(251.18 Gb/s, ``runs/throughput.rst``). The write goal now passes at 256.

Worst paths, from the sign-off's timing reports:

.. code-block:: text

   func SS setup  +0.0484  g_egress[3].u_credit_capture.credit_path[4]$_DFFE_PP_
                           to g_egress[3].u_scheduler.nonzero[3]$_DFF_P_
   func SS hold   +0.0280  u_clock_unit.divider_reload$_DFF_P_ to u_clock_unit.divider[1]$_DFF_P_
   func FF setup  +0.2358
   func FF hold   +0.0081  u_buffer_manager.channel_wdata[1][94]$_DFF_P_ to u_buffer_manager.u_bank3.u_macro
   shift SS setup +0.5996  hresetn to u_clock_unit.u_ahb_sync.first_stage$_DFF_P_ (bounded by set_max_delay)
   shift SS hold  +0.0280  as func
   shift FF setup +0.7641
   shift FF hold  +0.0081  as func

Hold margins are therefore +28.0 ps at SS and +8.1 ps at FF in both modes
(+16.9 ps at TT). The FF hold path ends at a pool bank, whose Liberty is
typical only, so that figure is an estimate.

====================================== ===============
figure                                 R13
====================================== ===============
setup slack (func, SS)                 +48.4 ps
hold slack (FF, both modes)            +8.1 ps
setup slack (shift, SS)                +599.6 ps
clock slew at registers                28.4 ps
port skew                              86.6 ps (limit 500)
IR drop                                0.87% (6.1 mV)
power on the workload                  99.2 mW
placed cells, cell area                112,203, 16,559 um2
utilization (cells, taps, macros)      59.7%
wire length, vias                      853,967 um, 1,125,621
router markers, DRC markers judged     0, 0
lines and branches covered             99.8%, 98.6%
mutants caught                         27 of 30, 20 of 20
write and read throughput              256.00 and 251.18 Gb/s
first-beat latency                     20 core cycles
====================================== ===============

The own checks that ``make signoff`` runs afterwards are given in
``runs/release.rst``.

R14: clean checkout at bbceab4
------------------------------

The RTL check of R13 was traced to the reading of the bank preferences, which
are now one packed vector (``runs/register_matching.rst``, run R14). The
layout and the hand-off views were rebuilt from that RTL and committed
(bbceab4). ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a fresh clone
(next to the lock, so the lock check compared it), with an empty environment,
rebuilt the layout (the same DEF as the in-tree build, byte for byte), the
hand-off views (each Liberty, the abstract and the pin order equal to the
committed copies) and ran the whole sign-off in 62 minutes with ``-j 4``. It
ended in SIGNOFF OPEN, with only the read goal open::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  rtl          6 of 6 items passed, 837 s
   PASS  slack        36 of 36 items passed, 1635 s
   PASS  routing      5 of 5 items passed, 2535 s
   PASS  gatesim      24 of 24 items passed, 3006 s
   PASS  clocks       19 of 19 items passed, 3324 s
   PASS  drc          3 of 3 items passed, 3542 s
   PASS  mutants      2 of 2 items passed, 3740 s
   OPEN  goals        4 of 5 items passed, 0 s
         fail bench_read_gbps: 251.18 (at least 256) [open: ...]
   SIGNOFF OPEN huasco_sw (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, levels, faults, record

The RTL check now proves all 22,419 registers and 1,695 macro inputs, with
none left to the random runs. The open goal is the read throughput (251.18
Gb/s, ``runs/throughput.rst``); the bench figures are those of R13, since the
function did not change. The own checks that ``make signoff`` runs afterwards
all passed (``runs/release.rst``, release 1.1).

Worst paths, from the sign-off's timing reports:

.. code-block:: text

   func SS setup  +0.0383  g_ingress[0].u_ingress_unit.head_select[2]$_DFFE_PP_
                           to g_ingress[0].u_ingress_unit.pad_left[1]$_DFF_P_
   func SS hold   +0.0283  g_ingress[2].u_ingress_unit.head_select[2]$_DFFE_PP_
                           to g_ingress[2].u_ingress_unit.fifo_status[3][9]$_DFFE_PP_/SI
   func FF setup  +0.2382  scan_in[0] to u_ahb_slave.req_addr[3]$_DFFE_PP_/SI
   func FF hold   +0.0097  g_egress[5].u_credit_capture.credit_path[3]$_DFFE_PP_
                           to u_config_regs.path_cell_limit[7][5]$_DFFE_PP_/SI
   shift SS setup +0.5919  hresetn to u_clock_unit.u_ahb_sync.first_stage$_DFF_P_ (bounded by set_max_delay)
   shift SS hold  +0.0283  as func
   shift FF setup +0.7596
   shift FF hold  +0.0097  as func

Hold margins are +28.3 ps at SS and +9.7 ps at FF in both modes (+18.7 ps at
TT). Both worst hold paths run between two flip-flops along a scan chain, so
unlike R13's neither is an estimate.

====================================== =============== ===============
figure                                 R13             R14
====================================== =============== ===============
setup slack (func, SS)                 +48.4 ps        +38.3 ps
hold slack (FF, both modes)            +8.1 ps         +9.7 ps
setup slack (shift, SS)                +599.6 ps       +591.9 ps
clock slew at registers                28.4 ps         28.4 ps
port skew                              86.6 ps         92.3 ps (limit 500)
IR drop                                0.87% (6.1 mV)  0.87% (6.1 mV)
power on the workload                  99.2 mW         99.0 mW
cells after synthesis                  95,602          95,258
placed cells, cell area                112,203, 16,559 111,202, 16,474 um2
utilization (cells, taps, macros)      59.7%           59.6%
wire length, vias                      853,967 um      852,047 um, 1,136,674
router markers, DRC markers judged     0, 0            0, 0
RTL registers different, undecided     1, 95           0, 0
lines and branches covered             99.8%, 98.6%    99.8%, 98.6%
mutants caught                         27 of 30, 20/20 27 of 30, 20/20
write and read throughput              256.00, 251.18  256.00, 251.18 Gb/s
first-beat latency                     20 core cycles  20 core cycles
====================================== =============== ===============

The RTL check counted 22,451 registers in R13 and 22,419 in R14, which is
the number of flip-flops in the netlist of both runs. The preference
declaration is the only RTL change between them, so the 32 extra places of
R13 belong to its reading as a memory.

R15: the ECO of release 1.2
---------------------------

R15 ran ``signoff run signoff/huasco_sw_eco.toml`` for the first time in a
whole run, from a clean checkout of a16da9d, on the ECO database
(runs/eco_pool_peak.rst). It took 74 minutes with ``-j 4`` and ended in
SIGNOFF OPEN, with 29 checks passing and only the read goal open. The
``frozen`` check compared the ECO's DEF with release 1.1's routed DEF and
found no change of ports, pins, pin order, outline or placement beyond the
310 removed cells that its ``except`` list names. ``record`` was N/A, since
the run wrote the configuration's first rows into ``runs/signoff.csv``.

.. code-block:: text

   fail bench_read_gbps: 252.95 (at least 256) [open]
   figures: setup_slack_ns=0.032109 hold_slack_ns=0.009784 power_mw=99.083
            cells_added=677 cells_removed=310 cells_resized=0 cells_moved=0 nets_rerouted=2246

R16: release 1.2 and the 1.1 GHz grade
--------------------------------------

R16 ran both whole sign-offs from a clean checkout of f75fbec, side by side:
``signoff/huasco_sw_eco.toml`` on the ECO database of release 1.2 with
``-j 4``, and ``signoff/huasco_sw_1g1.toml`` on the grade's layout with
``-j 8`` (runs/speed_grade.rst). Both ended in SIGNOFF OPEN with only the read
goal open. ``record`` was N/A in both: the run wrote the grade's first rows
into ``runs/signoff.csv`` and rewrote the ECO's with equal figures.

.. code-block:: text

   SIGNOFF OPEN huasco_sw_1g1 (not signed off): 28 passed; open: goals;
           not applicable: frozen, antenna, levels, faults, record
   figures: bench_read_gbps=253.96 power_mw=108.74 period_ns=0.909
            setup_slack_ns=0.039391 hold_slack_ns=0.00924 max_delays_ns=0.909
   SIGNOFF OPEN huasco_sw_eco (not signed off): 29 passed; open: goals;
           not applicable: antenna, levels, faults, record
   figures: bench_read_gbps=252.95 power_mw=99.083 period_ns=1
            setup_slack_ns=0.032109 hold_slack_ns=0.009784

The ECO's figures equal R15's, now with the refined testbench patch of commit
664ca0b, which had not had a clean run before.

R18: release 1.5
----------------

R18 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
61f3f10, with an empty environment, in 121 minutes and with exit status 1,
with three chains side by side: release 1.1 to GDS with the ECO, the
grade, and the new low-power layout (``runs/power.rst``). All four routed DEFs
were built, the first three byte for byte as in R17. The low-power sign-off
ended in SIGNOFF OPEN with only the read goal open.

.. code-block:: text

   SIGNOFF OPEN huasco_sw_lp (not signed off): 27 passed; open: goals;
           not applicable: lock, frozen, antenna, levels, faults, record
   figures: bench_read_gbps=252.95 power_mw=71.767 period_ns=1
            setup_slack_ns=0 hold_slack_ns=0.009994

``setup_slack_ns`` is 0 because the clock-gate latches borrow time at their
D pins. The worst setup at registers is +39.9 ps at SS in ``func``, and the
gating checks after the latches pass with +300 ps or more.

The ECO's and the grade's sign-offs did not finish. The kernel killed both
when the machine ran out of memory (47 GB), at about 11:11 and 11:20, with an
in-tree release run of the low-power layout and a CI run in a clean clone
beside the three sign-offs, each of which held about 8 GB.
They wrote no report, and their rows in ``runs/signoff.csv`` stay R17's. Their
layouts are R17's byte for byte, so R17's sign-offs of them stand. The fault
was ours: nothing else may run beside ``make signoff`` on this machine. The own
checks of all three layouts passed, and ``runs/signoff.csv`` got the
low-power rows by ``--record``.

R17: release 1.4
----------------

R17 ran both whole sign-offs from a clean checkout of 53cb509, side by side
as in R16, after the grade's clock root became SLVT (runs/speed_grade.rst,
section Clock root at SLVT). Both ended in SIGNOFF OPEN with only the read
goal open. ``record`` was N/A in both: the run rewrote the grade's rows in
``runs/signoff.csv`` with its new figures, and the ECO's with equal ones.

.. code-block:: text

   SIGNOFF OPEN huasco_sw_1g1 (not signed off): 28 passed; open: goals;
           not applicable: frozen, antenna, levels, faults, record
   figures: bench_read_gbps=253.96 power_mw=108.64 period_ns=0.909
            setup_slack_ns=0.038614 hold_slack_ns=0.009619 max_delays_ns=0.909
   SIGNOFF OPEN huasco_sw_eco (not signed off): 29 passed; open: goals;
           not applicable: antenna, levels, faults, record
   figures: bench_read_gbps=252.95 power_mw=99.083 period_ns=1
            setup_slack_ns=0.032109 hold_slack_ns=0.009784
