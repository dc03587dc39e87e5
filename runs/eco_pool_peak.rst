ECO: pool occupancy peak register
=================================

The ECO adds ``POOL_PEAK`` (0x034) to the routed database of release 1.1. The
RTL and testbench changes are patches in ``eco/``, and the layout change is a
scripted stage on the frozen routed database (``make eco-final``).

Estimate
--------

Written before run R15c, from the cone analysis of the patched netlist
(``scripts/eco_cones.py``, report in ``build/eco/cones/report.txt``):

================================ =====
item                             cells
================================ =====
new registers                    56
combinational cells of the cones 515
buffers and sizing from repair   about 49
total estimate                   620
================================ =====

The new registers are ``free_low`` and ``free_high`` (10 each),
``pool_in_use`` (11), ``pool_peak`` (11), ``pool_peak_snapshot`` (11),
``hit_peak``, ``take_delayed`` and ``peak_take``. Twelve frozen registers change
their next state: ``access_error`` and ``rsp_rdata[10:0]``. The ECO's goal is
therefore at most 930 added cells (1.5 times 620).

Trial R15a
----------

A first patch compared the combinational occupancy (1,024 minus the four
free counts) with the running peak in the same cycle. The cone analysis gave
487 gates and 23 registers, and the ECO stage took it through routing with
0 router violations in about 100 s. Setup missed by 261 ps at SS:

.. code-block:: text

   u_buffer_manager.gen_free_rows[0].u_free_rows.free_count[2]$_DFF_P_ (clock 340.6 ps)
   ... ten full adders of the occupancy sum, compare, select ...
   u_config_regs.pool_peak_snapshot[2]$_DFFE_PP_/D   arrival 1481.2  required 1219.8  slack -261.4

The four-operand sum is a ripple of full adders of about 620 ps before the
compare starts. The occupancy is now registered in the buffer manager, and the
snapshot strobe of the peak is delayed one cycle in step with it, so the read
value and the interval bounds stay as specified. This gives 12 more registers
than the trial.

Trial R15b
----------

With the occupancy registered (35 new registers, 481 cone cells), repair
added 19 cells and the stage ended at -44.3 ps of setup at SS. Three faults of
the stage showed:

* ``rsp_rdata[16]`` and ``rsp_rdata[22]``, whose cones the ECO does not take,
  lost 80 ps. The new cones were joined to the root of each buffered select
  net, so the root drivers carried loads that their buffer trees had been
  built to take off them. New inputs now move to the nearest copy of the net.
* ``pool_in_use[10]`` missed by 33 ps. The free counts drive 15 loads with a
  150 ps slew, and the four-operand sum then ripples through ten full adders.
  The sum now takes two register stages (banks 0 and 1, banks 2 and 3, then the
  total), and the peak's snapshot strobe is delayed two cycles in step.
* ``repair_design`` buffered frozen nets that the ECO did not touch, among them
  the path to ``scan_out[2]``, which broke the chain report. Nets that no new
  cell touches are now marked don't-touch during repair, like the frozen
  cells.

Trials R15c to R15f
-------------------

These runs took the patch of the estimate above through the ECO stage and
read the result with the stage's own timing report (extracted wires, both
corners) and partial sign-off runs.

===== ============================================ ========== ============================
run   change of the stage                          setup (ps) outcome
===== ============================================ ========== ============================
R15c  nearest copies, untouched nets held          +9.3       17 frozen cells moved (frozen: ``cells_moved`` 17)
R15d  frozen cells held FIRM in legalisation       +7.9       ``repair_timing`` had moved the 17 cells; now FIRM there too
R15e  isolation buffers for drivers that lost      +13.7      134 buffers; every frozen cell in place
      margin
R15f  new register names escaped as in the         +13.7      timing views read the SPEF without gaps
      frozen database
===== ============================================ ========== ============================

* R15c: the cells that moved lay next to new cells. The stage now records
  every frozen cell's place and stops when a step moves one.
* R15d: the worst path ran from ``u_config_regs.weight_word[2][8]`` to
  ``g_egress[2].u_scheduler.nonzero[2]``. The new read cone hung on the
  register's output, and its load rose from 4.1 to 6.4 fF, 17 ps more at the
  register and 27 ps along the path. A frozen driver whose slack falls by
  5 ps or more below 50 ps now drives its new loads through one buffer.
* R15f: the first timing views stopped with 177 partly annotated nets. New
  registers had been created with plain brackets in their names, while the
  frozen database keeps them escaped, so the SPEF and the DEF named them
  differently.

The partial sign-off of R15f (``--only frozen,size,equiv,rtl,structure,
crossings,slack,clocks,electrical,goals``) passed every check it ran but
goals, which a partial run cannot judge:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  rtl          6 of 6 items passed, 425 s
   PASS  electrical   13 of 13 items passed, 659 s
   PASS  slack        36 of 36 items passed, 662 s
   PASS  clocks       19 of 19 items passed, 2397 s
   figures: synth_cells=95616 period_ns=1 setup_slack_ns=0.032109 hold_slack_ns=0.009784

Clean run R15
-------------

R15 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone of
a16da9d with an empty environment. It built the frozen design to GDS, then
the ECO: synthesis of the patched RTL, the cone analysis, the ECO stage, the
ECO's views, the ECO's whole sign-off and the own checks on the ECO database.

* ``make final`` gave release 1.1's routed DEF byte for byte (MD5
  ``923d29b0f6263ad3d1ad50f63285795f``, the same as the in-tree build of R14's
  code), and the ECO stage gave the same ECO DEF as the in-tree run R15f
  (MD5 ``5bcb9aedf3b1ccd332b10f21c3a66bcc``).
* The cone analysis and the stage repeated the figures of R15f: 571 cells
  from the cones (56 of them registers), 310 dead cells removed, 85 inputs
  moved to nearer copies, 134 isolation buffers, 31 cells from repair.
* The abstract and pin order rebuilt from the ECO equal release 1.1's, and the
  four Liberty files equal the committed ``eco/views/`` (``rebuilt`` 6 of 6).
* The sign-off ended in SIGNOFF OPEN after 74 minutes, 29 checks passing and
  only the read goal open.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 779 s
   PASS  rtl          6 of 6 items passed, 2220 s
   PASS  gatesim      24 of 24 items passed, 3805 s
   PASS  drc          3 of 3 items passed, 4307 s
   PASS  mutants      2 of 2 items passed, 4444 s
   goals  fail bench_read_gbps 252.95 (at least 256) [open]
          pass cells_moved 0 (at most 0)
          pass cells_added 677 (at most 930)
   SIGNOFF OPEN huasco_sw_eco (not signed off): 29 passed; open: goals;
   not applicable: antenna, levels, faults, record

Frozen figures: ``cells_added`` 677 (1.09 times the estimate of 620),
``cells_removed`` 310, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 2,246. The scan chains grew by the 56 new registers: chain 4
by 3, chain 6 by 9, chain 11 by 26, chain 12 by 6, chain 13 by 11 and chain 14
by 1 (1,401 to 1,427 flops a chain), and the scan shift passed through every
chain with the new lengths.

Before and after
^^^^^^^^^^^^^^^^

======================================= ======================= =======================
target                                  release 1.1 (R14)       release 1.2 (R15)
======================================= ======================= =======================
setup, func, SS                         +38.3 ps                +32.1 ps
setup, shift, SS                        +591.9 ps               +591.9 ps
hold, SS / TT / FF                      +28.3 / +18.7 / +9.7 ps +28.3 / +18.7 / +9.8 ps
core_clk insertion, SS / FF             329.7 / 201.5 ps        330.0 / 201.7 ps
lane_clk insertion, SS / FF             346.9 / 207.8 ps        347.2 / 207.9 ps
prot_clk insertion, SS / FF             387.7 / 237.1 ps        387.8 / 237.2 ps
core_clk skew, SS / FF                  25.7 / 18.7 ps          25.7 / 18.7 ps
lane crossing skew, SS / FF             34.0 / 17.2 ps          34.0 / 17.1 ps
prot crossing skew, SS / FF             78.2 / 49.1 ps          78.0 / 49.0 ps
port skew (sign-off)                    92.3 ps                 92.4 ps
clock slew (sign-off)                   28.4 ps                 37.6 ps
pick and credit path slack, SS          +109.9 / +34.9 ps       +108.5 / +33.4 ps
first beat                              20 cycles               20 cycles
SLVT share                              2.56%                   2.58%
utilization, routed                     59.20%                  59.29%
IR drop                                 0.87% (6.1 mV)          0.87% (6.1 mV)
power, workload (estimate)              98.95 mW                99.08 mW
cells after synthesis / routed          95,258 / 111,202        95,616 / 111,569
write / read throughput                 256.00 / 251.18 Gb/s    256.00 / 252.95 Gb/s
coverage, lines / branches              99.8% / 98.6%           99.9% / 99.2%
mutants                                 27 of 30, 20 of 20      27 of 30, 20 of 20
======================================= ======================= =======================

Setup lost 6.2 ps on a frozen path, ``weight_word`` to the schedulers'
``nonzero`` flags, because the new read cone still loads those registers
through the isolation buffers and rerouted wires. No clock figure moved past
its target, so no clock buffer was touched. The clock slew figure rose by
9.2 ps, since the new registers hang on existing leaf buffers. The read
figure moved because the patched testbench's extra register reads shift the
workload's random draws. The RTL of the read side is unchanged.

After the release
-----------------

The testbench patch was refined after a16da9d: dropped packets no longer count
toward the model's upper bound on the occupancy, a core reset during a
SNAPSHOT write is handled as the interface allows, and ``tb/README.rst``
describes the bounds and the run ``+test=route,pool_peak``. On the ECO's RTL,
in-tree and not in a clean run, the sign-off's bench passed 17 of 17 items with
the figures of R15 (read 252.95 Gb/s), coverage 99.93% of lines and 99.20% of
branches, and mutants 27 of 30 and 20 of 20 with the same three survivors.
The gate-level runs of the sign-off were not repeated with it.

A probe of the mutation draw with a second seed, run once, caught 25 of 30 and
18 of 20. Its seven survivors lie in logic of release 1.1, none in the ECO's,
and have no better tests yet. This weakness is listed here and in
``tb/README.rst``.
