Speed grade at 1.1 GHz
======================

The grade implements the function of release 1.2 (``rtl/`` with
``eco/rtl.patch``) a second time, from synthesis to GDS, at a core period of
909 ps. Its configuration is ``signoff/huasco_sw_1g1.toml``, and ``make
GRADE=1g1 ...`` builds it in ``build/1g1`` with the grade's mode constraints
(``constraints/func_1g1.sdc``, ``shift_1g1.sdc``) and layout settings
(``flow/grade_1g1.mk``). The periods of both grades sit in one table,
``constraints/periods.sdc``. The outline, pins, pin order, macro plan and
every flow script are release 1.1's.

Release 1.2 at the grade's periods
----------------------------------

Before any layout we timed the routed database of release 1.2 (R15's ECO
layout) with the grade's constraints, once with the sign-off's timing
checks (``--only timing`` on a scratch copy of the configuration that points
at the ECO's files) and once by class with ``make grade-plan``
(``scripts/timing_classes.tcl`` on the router's SPEF, one corner and mode a
session). At that point ``hclk`` was still 5.0 ns, with every path between it
and the core clocks bounded to one core period.

The sign-off timing gave setup at SS in func mode of -56.9 ps, with 252 of
46,365 endpoints missing by 3.348 ns in all. Hold passed at every corner, with
+9.8 ps at FF. The timer printed two warnings, which is finding G1 of the
design review:

.. code-block:: text

   fail setup/func/SS: -0.056891 ns (at least 0), u_config_regs.weight_word[2][9]$_DFFE_PP_/QN
        to g_egress[2].u_scheduler.nonzero[2]$_DFF_P_/D; 252 of 46365 endpoints miss, by 3.348 ns in all
   [WARNING STA-1010] No common period was found between clocks core_clk and hclk.
   [WARNING STA-1010] No common period was found between clocks hclk and prot_clk.

The class report reads the router's SPEF, which is more pessimistic than the
sign-off's own extraction (worst -75.3 ps on the same endpoint), so its counts
are larger. Setup at SS, func mode:

================ ======= ========== ======== =======
class            failing below -50  TNS (ps) worst
================ ======= ========== ======== =======
core to core     443     14         -7,484   -75.3
core to macro    2       1          -84      -55.9
lane crossing    6       0          -128     -46.6
prot crossing    3       0          -52      -25.7
macro to core    0       0          0        +219.0
ports            0       0          0        +23.0
hclk crossing    0       0          0        +531.4
scan shift       0       0          0        +4,326.8
================ ======= ========== ======== =======

Hold passed in every class, with +28.4 ps at SS and +10.2 ps at FF (core to
core, on scan inputs). Of the failing core-to-core endpoints, 360 are in the
buffer manager (``gen_queue.waiting``, launched from ``u_config_regs.path_group``),
44 in the schedulers (``nonzero``, from ``weight_word``, ``credit_path`` and
``owed``) and 29 in the ingress units (``check_target``, from
``head_select``). One lane register, ``beat_sop``, launches every failing lane
crossing and both core-to-macro misses (the HopID table's address).

Plan
----

Run R16a, the first layout, was started beside this timing with the flow
unchanged and only the grade's constraints, and the plan below was written
while it ran and after it had finished, so R16a did not follow it. It records
what each later attempt was to take up if the layout missed:

* Core to core. Synthesis at the grade's period maps the scheduler,
  free-row and ingress cones for delay, and the layout's repair swaps Vt on
  the cones that still miss (SLVT share 2.6% of 28% allowed). No useful
  skew. Go or no-go at global route: setup within -30 ps of the target after
  the tree's repair, or the next attempt changes the tree.
* Core to macro and the lane and prot crossings. Placement and sizing of the
  ``beat_sop`` fan-out. The crossing skew is kept below 70 ps at SS, about
  10 ps under the target. The pin to watch is the HopID table's clock pin,
  which ended the worst core/prot pair in R15 (78.0 ps).
* Hold. The flow repairs hold at both corners in the tree's repair, after
  global route and in the routed ECO, with a margin of 10 ps, so a Vt swap on
  a credit flop is followed by hold repair at FF (G3).
* ``hclk``. See G1 below.

We wrote no estimate of SLVT share, power or hold buffers before the first
layout, since R16a was already running. Its figures stand in their place:
SLVT 6.10% of cells, 5,458 hold buffers (3,147 in the tree's repair and 2,311
after global route) against release 1.1's 5,013 (3,899 and 1,114), and
utilization 59.49% against 59.29%.

G1: ``hclk`` against a 909 ps core
----------------------------------

The first constraints bounded every path between ``hclk`` and the core clocks
to one core period (``set_max_delay -ignore_clock_latency`` both ways, with
``set_false_path -hold``). The timing of release 1.2 above still printed the
two warnings, because the timer looks for a common period for every pair of
clocks that has a path, exception or not, and the sign-off's ``exceptions``
check also found the four lines without a reason of their own. We therefore
define the grade's ``hclk`` at five core periods, 4,545 ps, which is tighter
than the 5.0 ns of the requirements and keeps a common period, and dropped
the bounds. The period table now stops any grade whose ``hclk`` period is not
a multiple of its core period, and CI shows it stop on a copy with 5.0 ns
(``make check-periods-broken``).

Run R16a
--------

The flow unchanged, the grade's constraints with ``hclk`` at 5.0 ns and the
bounds above, 8 threads. Synthesis at 909 ps gave 96,237 cells with 4.0% SLVT
and -91.9 ps of worst setup in its own estimate (release 1.2's synthesis at
1.0 ns: 95,616 cells, 2.2%, -76.7 ps). The layout took 8 minutes to GDS.

================================== ========
figure (router SPEF, class report) R16a
================================== ========
setup, worst class (ports)         +20.5 ps
setup, core to core                +53.1 ps
setup, core to macro               +27.0 ps
hold, FF (scan lockup path)        +8.5 ps
SLVT share                         6.10%
hold buffers                       5,458
core/prot crossing skew, SS        55.8 ps
================================== ========

The sign-off was started on R16a and stopped after a few checks, once G1 had
changed the constraints.

Run R16b
--------

R16a with ``hclk`` at 4,545 ps and the bounds removed. Synthesis and layout
ran again from the start, since the constraints changed. After placement the
flow read -67.5 ps with ideal clocks, which the tree's repair took to +21.8 ps
at global route and +24.8 ps after routing (the flow's own report). The
router left no markers and no antenna violation.

The whole sign-off of the grade on R16b, in the working tree, passed every
check but two: the read goal (253.96 Gb/s, listed) and ``record``, which
stops a run that has no row of its configuration in ``runs/signoff.csv``
(the clean run writes them with ``--record``). ``make grade-own-checks``
passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1276 s
   fail bench_read_gbps: 253.96 (at least 256) [open: ...]
   figures: setup_slack_ns=0.039391 hold_slack_ns=0.00924 power_mw=108.74 ir_drop_pct=0.96
            period_core_clk_ns=0.909 period_hclk_ns=4.545 max_delays_ns=0.909
   SIGNOFF FAIL huasco_sw_1g1 (not signed off): 28 passed; failed: record; open: goals

The worst setup paths at SS are a lane beat register into the HopID table's
address (+39.4 ps, through the table's typical-only view), then
``credit_path`` to ``u_scheduler.nonzero`` (+40.6 ps) and ``owed`` to
``nonzero`` (+47.0 ps), the cones of G2. The worst hold at FF is +9.2 ps, from
``head_read_queue`` into a register file's address, again a typical-only view.

====================================== ================= =================
figure                                 R15 (1.0 GHz)     R16b (1.1 GHz)
====================================== ================= =================
setup, func, SS                        +32.1 ps          +39.4 ps
setup, shift, SS                       +591.9 ps         +487.3 ps
hold, SS / FF                          +28.3 / +9.8 ps   +27.5 / +9.2 ps
SLVT share                             2.58%             3.99%
hold buffers                           5,013 (R14)       6,091
power on the workload                  99.08 mW          108.74 mW
IR drop                                0.87%             0.96%
``core_clk`` insertion, SS / FF        330.0 / 201.7 ps  349.4 / 212.7 ps
lane / prot insertion, SS              347.2 / 387.8 ps  354.7 / 380.0 ps
core/lane, core/prot crossing skew, SS 34.0 / 78.0 ps    24.9 / 50.6 ps
core/lane, core/prot crossing skew, FF 17.1 / 49.0 ps    12.8 / 31.6 ps
pick and credit paths, SS              +108.5 / +33.4 ps +107.4 / +41.3 ps
utilization, routed                    59.29%            59.51%
cells after synthesis                  95,616            96,072
====================================== ================= =================

The grade closes at its own period in its second run, so no third attempt and
no useful skew were needed. Its thinnest margin is the ``core_clk`` insertion
delay at SS, 349.4 ps against 350, which came from the repair's larger tree
loads and was not worked on in R16 (see Clock root at SLVT: R17a below). The core/prot crossing skew, whose worst pair
ended at the HopID table's clock pin in R15, is now 50.6 ps with its worst pair
inside the clock unit, 29 ps under the target.

Clean run R16
-------------

R16 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of f75fbec,
with an empty environment. The grade's chain ran beside the ECO's chain, on
cores 4 to 11 with 8 threads against cores 0 to 3 with 4.

* The grade's routed DEF equals R16b's byte for byte (MD5 c2996095...), and
  its four Liberty files equal the committed ``views/1g1/`` (``rebuilt`` 6 of
  6). Release 1.1's routed DEF and release 1.2's ECO DEF were rebuilt byte for
  byte as well.
* The grade's sign-off ended in SIGNOFF OPEN, 28 checks passing and only the
  read goal open (253.96 Gb/s), with the figures of R16b above. ``record``
  wrote the configuration's first rows into ``runs/signoff.csv``.
* ``make grade-own-checks`` passed every check. The first-beat count on the
  grade's netlist is 20 core cycles. That simulation runs the netlist without
  cell delays at a 1 ns clock, so it counts cycles and does not time them.

A first start of R16 stopped in both floorplans after two minutes: ``make -j
2`` had handed the layout flow's makefile a job server, and that makefile
builds one stage's files in two rules that must run in order. The chains now
run as two jobs of the shell (commit f75fbec).

Clock root at SLVT: R17a
------------------------

R16's ``core_clk`` insertion at SS was 349.4 ps against 350. Its worst
register's clock path (``g_ingress[2].u_ingress_unit.cell_queue[6]``, read in
the timer with the own clock check's setup on R16's routed DEF) passed the
core clock's port buffer (``BUFx4`` RVT, 33.1 ps), the clock mux (``AO22x2``
RVT, 48.3 ps), the root buffer and seven tree levels. The two RVT cells
stand ahead of every core, lane and prot register and macro, so their delay
counts once in every latency and in no skew. Swapped to SLVT with
``replace_cell`` in the timer, in a probe script on R16's routed DEF that is
not kept, they took the worst latency to 318.0 ps.

So at the grade the flow gives both cells the SLVT cell of the same
footprint, right after the tree is built and the port buffers are added
(``CLOCK_ROOT_VT = SL`` in ``flow/grade_1g1.mk``, applied in
``flow/clock_post.tcl``). The SDC is then read again, since the port budgets
count from the mean clock arrival, and the repair after the tree, the hold
repair after global route and the routed ECO run as before, so hold is
repaired after the swap (G3). The 1.0 GHz build does not set the variable:
``make final`` rebuilt release 1.1's routed DEF byte for byte after the change
(MD5 923d29b0...).

R17a is the grade built again with this change in the working tree (layout
from the floorplan, since the grade's settings file changed; 8 threads). The
router left no markers and no antenna violation; the routed ECO found setup
+25.1 ps and hold +9.9 ps on the router's wires and had nothing to repair.
The sign-off's ``slack`` and ``electrical`` checks (``--only``) and ``make
grade-own-checks`` ran on it.

====================================== ================= =================
figure                                 R16 (RVT root)    R17a (SLVT root)
====================================== ================= =================
setup, SS (sign-off)                   +39.4 ps          +38.6 ps
hold (sign-off)                        +9.2 ps           +9.6 ps
``core_clk`` insertion, SS / FF        349.4 / 212.7 ps  316.6 / 200.5 ps
lane / prot insertion, SS              354.7 / 380.0 ps  325.1 / 351.6 ps
``core_clk`` skew, SS                  25.4 ps           22.9 ps
core/lane, core/prot crossing skew, SS 24.9 / 50.6 ps    27.2 / 54.0 ps
core/lane, core/prot crossing skew, FF 12.8 / 31.6 ps    13.1 / 33.1 ps
SLVT share                             3.99%             3.52%
hold buffers (tree repair + route)     6,091             5,330 (3,108 + 2,222)
utilization, routed                    59.51%            59.37%
====================================== ================= =================

On the new worst register (``g_ingress[0].u_ingress_unit.cell_data[216]``)
the port buffer takes 22.4 ps and the mux 29.8 ps, and the root buffer 2.7 ps
less on the sharper edge. The insertion margin at SS is now 33.4 ps. The
crossing skews rose by 2 to 3 ps, since the tree and the repair differ in
detail, and stay 26 ps or more under the target.

Clean run R17
-------------

R17 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 53cb509,
with an empty environment, the chains side by side as in R16. It took 104
minutes and exited with status 0.

* The grade's routed DEF equals R17a's byte for byte (MD5 64d87e37...), and
  its four Liberty files equal the committed ``views/1g1/`` (``rebuilt`` 6 of
  6). Release 1.1's routed DEF (923d29b0...) and release 1.2's ECO DEF
  (5bcb9aed...) are R16's, byte for byte.
* The grade's sign-off ended in SIGNOFF OPEN, 28 checks passing and only the
  read goal open (253.96 Gb/s). Setup +38.6 ps at SS in func mode and
  +507.3 ps in shift; hold +27.6 ps at SS and +9.6 ps at FF; power 108.64 mW
  and IR drop 0.96% (6.7 mV), both estimates. ``record`` rewrote the grade's
  rows in ``runs/signoff.csv``.
* The ECO's sign-off ended in SIGNOFF OPEN, 29 checks passing, with R15's
  figures.
* ``make grade-own-checks`` and ``make eco-own-checks`` passed every check,
  with the grade's figures of R17a above. Pick and credit decrement take one
  cycle on the grade's netlist (36 picks), with path slack +96.9 and
  +35.4 ps at SS; the first beat takes 20 core cycles.
