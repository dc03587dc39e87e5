Releases
========

Release history
---------------

We have made seven releases of Huasco-SW, and none is signed off. Each
sign-off ended with the read throughput goal open (release 1.0 also with the
RTL check's register matching), and each release run, whose bars allow no open
item, ended in SIGNOFF FAIL. No locked limit was found to misstate the
requirements.

======= ======= === ==========================================================================
release commit  run change
======= ======= === ==========================================================================
1.0     6eb39e9 R13 first release
1.1     bbceab4 R14 bank preferences in one packed vector, layout and views rebuilt
1.2     a16da9d R15 ``POOL_PEAK`` (0x034) as a functional ECO on release 1.1's routed database
1.3     f75fbec R16 1.1 GHz grade ``huasco_sw_1g1`` beside release 1.2
1.4     53cb509 R17 grade's core clock port buffer and clock mux as SLVT cells
1.5     61f3f10 R18 low-power layout ``huasco_sw_lp`` with the 13 macro clocks gated
1.6     e39facb R19 admission claims, check order and credits owed; all three layouts from ``rtl/``
======= ======= === ==========================================================================

The RTL of every unit is at full size (``PATHS`` = 8), with the nine macros
behind wrappers and our own macro models. The Murphi models of the credit loop
and the buffer-manager pipeline run with ``make model``, outside continuous
integration. The sections below give each release's
clean-checkout run, its release run and its own checks, newest first.

Targets by release
------------------

The targets of runs R21 are in the README's table, those of runs R20 in the
README of 454f9b3, and those of release 1.6 (R19) in the README of e7d71b9. The table below
holds those of releases 1.2 and 1.4.

Release 1.2's figures come from run R15 at a16da9d, and R16 and R17 repeated
them. The grade's come from R17 at 53cb509. Figures that touch a macro rest on
its typical-only Liberty and are estimates, and so are power and IR drop,
which take the macros' power from the specification. The grade's IR analysis
scales that power by 1.1.

=============================== =============================== =================== ================================ ==========================
target                          limit                           release 1.2 (R15)   grade, release 1.4 (R17)         source
=============================== =============================== =================== ================================ ==========================
setup, func                     period at SS, 5% OCV            +32.1 ps            +38.6 ps                         sign-off
setup, shift                    period at SS, 5% OCV            +591.9 ps           +507.3 ps                        sign-off
hold, both modes, SS / FF       0 ps                            +28.3 / +9.8 ps     +27.6 / +9.6 ps                  sign-off
write throughput                256 Gb/s                        256.00 Gb/s         256.00 Gb/s                      bench, ``workload``
read throughput                 256 Gb/s                        252.95 Gb/s, open   253.96 Gb/s, open                bench, ``workload``
first-beat latency              20 core cycles                  20                  20 (RTL and netlist)             bench; ``latency-netlist``
pick and credit decrement       one core cycle                  36 picks, one cycle 36 picks, one cycle              ``pick-credit``
pick and credit path, SS        single cycle, met               +108.5 / +33.4 ps   +96.9 / +35.4 ps                 ``pick-credit-path``
``core_clk`` insertion, SS / FF 350 ps                          330.0 / 201.7 ps    316.6 / 200.5 ps (R16: 349.4 SS) ``measure``
``lane_clk`` insertion, SS / FF 420 ps                          347.2 / 207.9 ps    325.1 / 203.6 ps                 ``measure``
``prot_clk`` insertion, SS / FF 420 ps                          387.8 / 237.2 ps    351.6 / 221.6 ps                 ``measure``
``core_clk`` skew, SS / FF      80 ps                           25.7 / 18.7 ps      22.9 / 15.3 ps                   ``measure``
crossing skew to lane, SS / FF  80 ps                           34.0 / 17.1 ps      27.2 / 13.1 ps                   ``measure``
crossing skew to prot, SS / FF  80 ps                           78.0 / 49.0 ps      54.0 / 33.1 ps                   ``measure``
crossing bounds                 one core period                 1,000 ps            909 ps                           sign-off ``sdc``
SLVT share                      28%                             2.58%               3.52%                            ``measure``
hold buffers                                                    5,013 (release 1.1) 5,330                            layout logs
static IR drop                  3%                              0.87% (6.1 mV)      0.96% (6.7 mV)                   sign-off
power on the workload                                           99.08 mW            108.64 mW                        sign-off
DRC                             no error beyond a stock block's 0 markers judged    0 markers judged                 sign-off
LVS                                                             7 of 7              7 of 7                           sign-off
line / branch coverage          90%                             99.9% / 99.2%       99.9% / 99.2%                    sign-off
mutants caught                  85% of 30, 70% of 20            90% / 100%          90% / 100%                       sign-off
die area                        51,143.4 um2                    51,143.4 um2        51,143.4 um2                     sign-off
cells after synthesis           50,000 planned                  95,616              96,072                           sign-off
cells routed                                                    111,569             112,397                          sign-off
utilization, routed                                             59.29%              59.37%                           ``measure``
=============================== =============================== =================== ================================ ==========================

The pick and credit paths of the grade are single-cycle, with no multicycle
exception. Release 1.1's and release 1.3's figures stand beside these in the
before-and-after tables of runs/eco_pool_peak.rst and runs/speed_grade.rst.

Hand-off views
^^^^^^^^^^^^^^

Both configurations keep release 1.1's abstract and pin order in ``views/``,
and each sign-off compares its rebuilt abstract and pin order with them. The
Liberty of each corner and mode is each build's own, committed and compared by
the same ``rebuilt`` check. The files of mode ``shift`` end in ``_shift``.
``views/1g1/`` also holds the grade's hand-off SDC of both modes.

========= ============================================== ============================================== ===========================================================================
view      release 1.2 (1.0 GHz)                          grade (1.1 GHz)                                check
========= ============================================== ============================================== ===========================================================================
GDS       ``build/eco/views/huasco_sw.gds``              ``build/1g1/views/huasco_sw.gds``              sign-off ``drc``, ``lvs``; ``check-views-physical``
LEF       ``views/huasco_sw.lef``                        the same                                       ``check-views-physical`` (pins, outline, obstructions; test top routed)
Liberty   ``eco/views/huasco_sw_{ss,ff}.lib``            ``views/1g1/huasco_sw_{ss,ff}.lib``            ``check-views-timing`` (scratch top; arcs against flat timing)
netlist   ``build/eco/views/huasco_sw.v``                ``build/1g1/views/huasco_sw.v``                ``check-views-physical``
SPEF      ``build/eco/views/huasco_sw_{slow,fast}.spef`` ``build/1g1/views/huasco_sw_{slow,fast}.spef`` ``check-views-physical``
SDC       ``views/huasco_sw_{func,shift}.sdc``           ``views/1g1/huasco_sw_{func,shift}.sdc``       ``check-views-timing`` (no unconstrained port, budgets equal to the limits)
pin order ``views/huasco_sw_pins.csv``                   the same                                       ``check-views-physical``
========= ============================================== ============================================== ===========================================================================

The integration notes say what the router top must do and may assume, what
``POOL_PEAK`` means for firmware, and what differs at the grade.

After release 1.6: runs R21
---------------------------

Runs R21 lay out the RTL of commit e1ed0e1 (lookup order and complete routed
cells, ``runs/admission.rst``) in the working tree in all three
configurations, each from synthesis to GDS, and sign them off one at a time
with ``-j 12 --record``. They are not a release and not a clean-checkout run.
The grade's first layout (R21a) stopped in the routing stage on a short at a
register file pin, and R21b laid out all three again with V4 blocked at the
register files' pin edges (7fce940, ``runs/routing.rst``).

* DEFs: 1.0 GHz 4c14b862, grade c06b39a7, low-power e165243b.
* 1.0 GHz sign-off, 47 minutes: ``SIGNOFF OPEN huasco_sw``, 28 passed; open:
  goals (read 252.95 Gb/s).
* Low-power sign-off, 60 minutes: ``SIGNOFF OPEN huasco_sw_lp``, 28 passed;
  open: goals. Its bench read the patched copy of the testbench in
  ``build/lp/src``, which the layout had taken at 08:02 while the lookup_busy
  test was being written, and the mutant draw caught 26 of 30 with the
  round-robin mutant ``after_last[5]`` surviving. Since 4f103e1 the
  low-power sign-off and own checks refresh the copy first. With the copy
  refreshed, ``--only bench,gatesim,coverage,mutants`` (own ``--out``, 45
  minutes beside the grade's sign-off) gave ``SIGNOFF PARTIAL``, all four
  passed, and the draw caught 27 of 30 and 20 of 20 with the three survivors
  of release 1.6.
* Grade sign-off, 51 minutes: ``SIGNOFF OPEN huasco_sw_1g1``, 28 passed;
  open: goals (read 253.96 Gb/s). A first grade sign-off (R21g0), started
  before the lookup_busy test was added, was stopped after 38 minutes: bench,
  coverage, gatesim and mutants had failed only on the pending rows of the
  mixed run, under which nothing failed any more, and every check that had
  finished before it passed.
* Own checks: every check passed on all three layouts. The grade's and the
  low-power layout's were run again with the committed testbench (the first
  runs had read it during the lookup_busy edit), and passed again.

.. code-block:: text

   OPEN  goals        4 of 5 items passed
           fail bench_read_gbps: 252.95 (at least 256)
   SIGNOFF OPEN huasco_sw (not signed off): 28 passed; open: goals; not
           applicable: frozen, antenna, levels, faults, record

Continuous integration
^^^^^^^^^^^^^^^^^^^^^^

``bash .ci/run`` passed in a clean clone of 8aaa62c with an empty ``HOME`` in
1,251 s (20 min 51 s), beside the 1.0 GHz sign-off's timing checks and the
low-power sign-off, and again in a clean clone of 43f8341 in 1,579 s (26 min
19 s), with no other run on the machine.

After release 1.6: runs R20
---------------------------

Runs R20 lay out the RTL of commit 14739fa (lookup-time admission,
``runs/admission.rst``) in the working tree in all three configurations, each
from synthesis to GDS, and sign them off one at a time with ``-j 12
--record``. They are not a release and not a clean-checkout run. The grade's
first layout (R20a) stopped in the routing stage, and R20b laid it out again
with the route repair of b099571 (``runs/routing.rst``). The 1.0 GHz and
low-power layouts left no marker after detailed routing, so that repair does
not change them.

* DEFs: 1.0 GHz 7062fd54, grade 08000c67, low-power b1d31bbb.
* Low-power sign-off, 67 minutes: ``SIGNOFF FAIL huasco_sw_lp``, 24 passed;
  failed: bench, coverage; open: mutants, gatesim, goals. Both failures came
  from ``signoff/pending``: the bench row's key lacked the sign-off's ``run/``
  prefix, and coverage, which needs every run to pass, had no row. With both
  rows corrected (5dc2643 and the commit after it), ``--only bench,coverage``
  gave ``SIGNOFF PARTIAL`` with both open.
* 1.0 GHz sign-off, 60 minutes: ``SIGNOFF OPEN huasco_sw``, 24 passed; open:
  bench, coverage, mutants, gatesim, goals.
* Grade: the layout, views and own checks of R20b. Its whole sign-off was not
  run, since the sign-offs run one at a time and the round ended first.
* Own checks: every check passed in all three after 851f97b. Before it, the
  pick-and-credit check failed in all three with no pick in the cycle of a
  credit return, because its single release of group 3 left every pick between
  returns.

.. code-block:: text

   OPEN  bench        16 of 17 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   OPEN  goals        5 of 6 items passed
   SIGNOFF OPEN huasco_sw (not signed off): 24 passed; open: bench, coverage,
           mutants, gatesim, goals; not applicable: frozen, antenna, levels,
           faults, record

Continuous integration
^^^^^^^^^^^^^^^^^^^^^^

``bash .ci/run`` at 5dc2643 failed in two parts: the function part on coverage
(no pending row yet), and the layout part, whose equivalence failure case
ended inconclusive after 20 minutes on an inverted data output. After the
pending row and 821a63b (a ready output inverted instead), it passed in a
clean clone of 0192cb1 with an empty ``HOME`` in 1,648 s (27 min 28 s), beside
the 1.0 GHz sign-off.

Release 1.6
-----------

Release 1.6 of Huasco-SW is commit e39facb, built by run R19. It repairs the
admission and credit rules of release 1.2 (``runs/admission.rst``) and lays
out the repaired RTL again in all three configurations, each from synthesis
to GDS: the 1.0 GHz layout (``signoff/huasco_sw.toml``), the 1.1 GHz grade and
the low-power layout. The 1.0 GHz hand-off is again a full layout of ``rtl/``,
so the ECO of release 1.2 is no longer built; its scripts, patches and
sign-off configuration stay in the tree and run at release-1.5 (61f3f10).
All three layouts keep release 1.1's outline, pins, pin order and abstract.
None is **signed off**: the read goal is open in each.

Clean-checkout run
^^^^^^^^^^^^^^^^^^

R19 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone of
e39facb, run with an empty environment (``env -i`` with ``PATH`` and a fresh
``HOME``), started at 22:30 and ended at 01:04 after 154 minutes, exit status 2 (the killed grade sign-off).

* The three chains built their DEFs: 1.0 GHz 22dc9627, grade 17ae11da and
  low-power 22d54313. The grade's and the low-power DEFs equal the in-tree
  builds R19b and R19a byte for byte. The 1.0 GHz DEF does not, since the
  route repair of ead8159 changed its route (``runs/routing.rst``). Its
  Liberty views differ from the in-tree ones in bytes, yet the sign-off's
  ``rebuilt`` check found no entry that differs from the views committed in
  e39facb. Commit b9497e4 holds the files that R19's build wrote.
* 1.0 GHz sign-off: ``SIGNOFF OPEN huasco_sw``, 27 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults, record.
* Grade sign-off: the kernel killed R19's grade sign-off for lack of memory
  while the three sign-offs ran side by side (47 GB). It was run again alone
  on R19's build, in the same clone and environment, after the low-power
  sign-off had ended: ``SIGNOFF OPEN huasco_sw_1g1``, 27 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults, record.
* Low-power sign-off: ``SIGNOFF OPEN huasco_sw_lp``, 27 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults, record.
* Own checks: every check passed in all three chains (`make own-checks`, `grade-own-checks`, `lp-own-checks`): floorplan, measure, scan shift, four-state reset, first beat on the netlist, pick and credit on the netlist and at SS, and both view checks.

Continuous integration
^^^^^^^^^^^^^^^^^^^^^^

``bash .ci/run`` with an empty ``HOME`` passed in a clean clone of b929a9b in
1,231 s (20 min 31 s), beside the layouts of R19.

Release 1.5
-----------

Release 1.5 of Huasco-SW is commit 61f3f10, built by run R18. It adds the
low-power layout ``huasco_sw_lp``: release 1.2's function laid out again at
1.0 GHz with a clock gate on each of the 13 macro clock pins
(``runs/power.rst``). Its power on the sign-off's workload is 71.77 mW
against release 1.2's 99.08 mW and its goal of at most 89.0 mW. Its abstract
and pin order are release 1.1's, and its Liberty views are in ``lp/views/``.
Release 1.2 stays the 1.0 GHz hand-off, since neither layout is **signed
off**: the read goal is open in both.

Clean-checkout run
^^^^^^^^^^^^^^^^^^

R18 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 61f3f10,
run with an empty environment (``env -i`` with ``PATH`` and a fresh ``HOME``)
and seen to its end, 121 minutes, exit status 1, from the two killed sign-offs.

* ``make final`` rebuilt release 1.1's routed DEF byte for byte (923d29b0),
  the ECO stage release 1.2's ECO DEF (5bcb9aed), the grade's chain R17's
  grade DEF (64d87e37), and the low-power chain the in-tree DEF of R18c
  (f3a1c7f3).
* The low-power sign-off: SIGNOFF OPEN, 27 checks passing, only ``goals``
  open (read 252.95 Gb/s), ``rebuilt`` 6 of 6, ``record`` written.
* The ECO's and the grade's sign-offs were killed by the kernel when the
  machine ran out of memory, with a release run of the low-power layout and
  a CI run beside the three sign-offs. They wrote no report. Their DEFs equal R17's, so
  R17's sign-offs of them stand.
* ``make eco-own-checks``, ``make grade-own-checks`` and ``make
  lp-own-checks``: every check passed in all three.

Release run of the low-power layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/huasco_sw_lp.toml --release`` ran in the tree on the
build of R18c, whose DEF R18 rebuilt byte for byte, while R18 ran, at -j 3. It took about two hours
and ended in SIGNOFF FAIL on ``goals`` alone, the read goal, since the
release bars allow no listed item. 29 checks passed, ``record`` 20 of 20
against the low-power rows that R18 had just written to ``runs/signoff.csv``
(copied into the tree before the check ran).

.. code-block:: text

   FAIL  goals        5 of 6 items passed
           fail bench_read_gbps: 252.95 (at least 256)
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL huasco_sw_lp (not signed off): 29 passed; failed: goals;
           not applicable: frozen, antenna, levels, faults

Release 1.4
-----------

Release 1.4 of Huasco-SW is commit 53cb509, built by run R17. It changes only
the layout of the 1.1 GHz grade ``huasco_sw_1g1``: the core clock's port
buffer and clock mux are SLVT cells, which takes the grade's ``core_clk``
insertion delay at SS from 349.4 ps to 316.6 ps of 350 (runs/speed_grade.rst,
sections Clock root at SLVT and Clean run R17). The grade's Liberty views in
``views/1g1/`` were written again; its abstract and pin order are release
1.1's as before. Release 1.2 is rebuilt unchanged beside it. Neither is
**signed off**: both sign-offs ended in SIGNOFF OPEN with the read goal as
their only open item.

Clean-checkout run
^^^^^^^^^^^^^^^^^^

R17 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 53cb509,
run with an empty environment (``env -i`` with ``PATH`` and a fresh ``HOME``)
and seen to its end, 104 minutes, exit status 0.

* ``make final`` rebuilt release 1.1's routed DEF byte for byte, the ECO stage
  release 1.2's ECO DEF, and the grade's chain the in-tree grade DEF of R17a.
* Both ``rebuilt`` checks passed 6 of 6.
* The grade's sign-off: SIGNOFF OPEN, 28 checks passing, only ``goals`` open
  (read 253.96 Gb/s). The ECO's: SIGNOFF OPEN, 29 checks passing, only
  ``goals`` open (read 252.95 Gb/s), every figure as in R15.
* ``make grade-own-checks`` and ``make eco-own-checks`` passed every check.

Own checks of the grade
^^^^^^^^^^^^^^^^^^^^^^^

================================ ======== ==================================================
check                            result   figure
================================ ======== ==================================================
``check-floorplan``              pass     outline, macros, pins and chains as release 1.1
``measure``                      pass     utilization 59.37%, SLVT 3.52%, every clock target
``scan-shift``                   pass     16 chains, 1,404 to 1,405 flops, 4 lockup latches
``reset-x``                      pass     no control output unknown after reset (344 edges)
``latency-netlist``              pass     first beat 20 core cycles on the grade's netlist
``pick-credit``                  pass     36 picks, each credit taken at the pick edge
``pick-credit-path``             pass     +96.9 and +35.4 ps at SS, single cycle
``check-views-physical``         pass     LEF and pin order equal release 1.1's; abstract routed
``check-views-timing``           pass     scratch top and flat timing against views/1g1/
================================ ======== ==================================================

``signoff run --release``
^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/huasco_sw_1g1.toml --release -j 8 --out
build/signoff/release_1g1`` on the same clone and build, after R17 had ended,
ended in:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
         fail bench_read_gbps: 253.96 (at least 256) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL huasco_sw_1g1 (not signed off): 29 passed; failed: goals;
   not applicable: frozen, antenna, levels, faults

It took 49 minutes, beside a CI run. Every other check passed again, and
``record`` passed 20 of 20 items against the rows that R17 wrote. The release
bars allow no open item, so the read goal fails it, and the grade is not
signed off. The release run was not repeated on the ECO, whose layout and
figures equal R15's.

Continuous integration
^^^^^^^^^^^^^^^^^^^^^^

From commit 8dfe7a5 ``make ci`` runs three parts side by side (function,
layout and grade), each with four threads and its own log. ``bash .ci/run``
passed in a clean clone of 8dfe7a5 with an empty ``HOME`` in 12 minutes
15 seconds, with the machine otherwise nearly idle (a few bench runs of
seconds each). In a clean clone of 3a7f67b it passed in 11 minutes 44 seconds
on seven cores, beside the release run of the grade. The function part is the
longest.

Release 1.3
-----------

Release 1.3 of Huasco-SW is commit f75fbec, built by run R16. It adds the
1.1 GHz speed grade ``huasco_sw_1g1``, the function of release 1.2 laid out
again from synthesis at a 909 ps core period, for the same slot
(runs/speed_grade.rst). Release 1.2 is rebuilt unchanged beside it. Neither is
**signed off**: both sign-offs ended in SIGNOFF OPEN with the read goal as
their only open item.

The grade reads its periods from one table, ``constraints/periods.sdc``, and
its layout settings from ``flow/grade_1g1.mk``, and ``make GRADE=1g1 ...``
builds it in ``build/1g1``. Its SDC defines ``hclk`` at five core periods
(4.545 ns, tighter than 5.0), because at 5.0 ns the timer found no common
period with the 909 ps core clock (design review G1). The 1.0 GHz build is not
changed by this. Its constraints read identically, and R16 and R17 rebuilt
release 1.1's routed DEF and release 1.2's ECO DEF byte for byte.

Clean-checkout run
^^^^^^^^^^^^^^^^^^

R16 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of f75fbec,
run with an empty environment (``env -i`` with ``PATH`` and a fresh ``HOME``)
and seen to its end, 109 minutes, exit status 0.

* ``make final`` rebuilt release 1.1's routed DEF byte for byte, the ECO stage
  release 1.2's ECO DEF, and the grade's chain the in-tree grade DEF of R16b.
* Both ``rebuilt`` checks passed 6 of 6: the abstract and pin order equal
  release 1.1's, and the Liberty files the committed ``eco/views/`` and
  ``views/1g1/``.
* The grade's sign-off: SIGNOFF OPEN, 28 checks passing, only ``goals`` open
  (read 253.96 Gb/s). The ECO's: SIGNOFF OPEN, 29 checks passing, only
  ``goals`` open (read 252.95 Gb/s), every figure as in R15.
* ``make grade-own-checks`` and ``make eco-own-checks`` passed every check.

Own checks of the grade
^^^^^^^^^^^^^^^^^^^^^^^

================================ ======== ==================================================
check                            result   figure
================================ ======== ==================================================
``check-floorplan``              pass     outline, macros, pins and chains as release 1.1
``measure``                      pass     utilization 59.51%, SLVT 3.99%, every clock target
``scan-shift``                   pass     16 chains, 1,404 to 1,405 flops, 4 lockup latches
``reset-x``                      pass     no control output unknown after reset (344 edges)
``latency-netlist``              pass     first beat 20 core cycles on the grade's netlist
``pick-credit``                  pass     36 picks, each credit taken at the pick edge
``pick-credit-path``             pass     +107.4 and +41.3 ps at SS, single cycle
``check-views-physical``         pass     LEF and pin order equal release 1.1's; abstract routed
``check-views-timing``           pass     scratch top and flat timing against views/1g1/
================================ ======== ==================================================

``signoff run --release``
^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/huasco_sw_1g1.toml --release -j 8 --out
build/signoff/release_1g1`` on the same clone and build ended in:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
         fail bench_read_gbps: 253.96 (at least 256) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL huasco_sw_1g1 (not signed off): 29 passed; failed: goals;
   not applicable: frozen, antenna, levels, faults

It took 50 minutes, beside R16's last own checks and a CI run. Every other
check passed again, and ``record`` passed 20 of 20 items against the rows
that R16 wrote. The release bars allow no open item, so the read goal fails
it, and the grade is not signed off. The release run was not repeated on the
ECO, whose figures equal R15's (release 1.2 above).

Continuous integration (``bash .ci/run``) passed in a clean clone of 19a1b40
in 32 minutes, with its steps run one after the other.

Release 1.2
-----------

Release 1.2 of Huasco-SW is commit a16da9d, built by run R15. It adds the
read-only register ``POOL_PEAK`` (0x034) as a functional ECO on the routed
database of release 1.1 (runs/eco_pool_peak.rst). The block is **not signed
off**: the ECO's sign-off ended in SIGNOFF OPEN with one open item, the read
throughput goal, which the ECO does not touch, and release 1.2 is made from
R15's ECO database.

The ECO takes the cones of the changed and new registers from the patched
netlist into the database, places only the new cells and routes the changed
nets again (``signoff/huasco_sw_eco.toml``, with a ``[frozen]`` table on
release 1.1's DEF). Its frozen figures were 677 cells added, 310 removed, none
resized or moved, and 2,246 nets rerouted. The RTL and testbench changes are
patches in ``eco/``, which make applies to copies under ``build/eco/src`` and
``build/1g1/eco/src``. The picture of the ECO's layout is
``doc/images/huasco_sw_routed.png``.

The review of ``POOL_PEAK`` has rows E1 to E8. E1 is reconciled in the
documents. E3, E4 and E8 concern AHB and reset behaviour of release 1.1 and
stay open, and the SNAPSHOT cases of E1 are not tested, since the testbench is
frozen. The rules at the snapshot boundary rest on the equivalence and RTL
proofs, not on a test (E2).

Clean-checkout run
^^^^^^^^^^^^^^^^^^

R15 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone of
a16da9d, run with an empty environment (``env -i`` with ``PATH`` and a fresh
``HOME``) and seen to its end.

* ``make final`` rebuilt release 1.1's routed DEF byte for byte, and the ECO
  stage the in-tree ECO DEF byte for byte.
* The ECO's rebuilt abstract and pin order equal release 1.1's, and its four
  Liberty files the committed ``eco/views/`` (``rebuilt`` 6 of 6).
* The ECO's sign-off took 74 minutes with ``-j 4`` and ended in SIGNOFF OPEN,
  29 checks passing and only ``goals`` open (runs/signoff.rst, R15).
* The run wrote the ECO's figures to ``runs/signoff.csv`` (``--record``),
  keyed ``huasco_sw_eco``.
* The own checks on the ECO database (``make eco-own-checks``) then all
  passed, and ``make signoff`` exited with status 0 after 109 minutes.

Own checks
^^^^^^^^^^

================================ ======== ==================================================
check                            result   figure
================================ ======== ==================================================
``measure``                      pass     utilization 59.29%, SLVT 2.58%, every clock target
``scan-shift``                   pass     16 chains, 1,401 to 1,427 flops, 4 lockup latches
``reset-x``                      pass     no control output unknown after reset (344 edges)
``latency-netlist``              pass     first beat 20 core cycles on the ECO netlist
``pick-credit``                  pass     36 picks, each credit taken at the pick edge
``pick-credit-path``             pass     +108.5 and +33.4 ps at SS, single cycle
``check-views-physical``         pass     LEF, pin order, GDS, netlists, SPEF; abstract routed
``check-views-timing``           pass     scratch top and flat timing against eco/views/
================================ ======== ==================================================

The floorplan check (``check-floorplan``) passed on the frozen placement as
part of ``make final``. The ECO does not change the floorplan, and the check
was not run on the ECO database.

``signoff run --release``
^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/huasco_sw_eco.toml --release -j 8 --out
build/signoff/release`` on the same clone and build ended in:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
         fail bench_read_gbps: 252.95 (at least 256) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL huasco_sw_eco (not signed off): 30 passed; failed: goals;
   not applicable: antenna, levels, faults

It took 47 minutes, partly beside R15's own checks. Every other check passed
again, and ``record`` passed 20 of 20 items against the rows that R15 wrote.
The release bars allow no open item, so the read goal fails it, and the
release is not signed off.

Release 1.1
-----------

Release 1.1 of Huasco-SW is commit bbceab4, built by run R14. The block is
**not signed off**: the sign-off ended in SIGNOFF OPEN with one open item, the
read throughput goal, and release 1.1 is made from R14's routed database.
Against release 1.0 it changes the declaration of the bank preferences (one
packed vector, same function), with which the sign-off's RTL check proves
every register, and the layout and views rebuilt from that RTL.

Release 1.1 can still be built from the tree. ``make signoff-frozen`` builds it
to GDS and runs its own sign-off (``signoff/huasco_sw.toml``, with its views in
``views/``) and its own checks, as run R14 did.

Clean-checkout run
^^^^^^^^^^^^^^^^^^

R14 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone of
bbceab4, run with an empty environment (``env -i`` with ``PATH`` and a fresh
``HOME``) and seen to its end. It rebuilt synthesis, the layout to GDS, the
hand-off views, the whole sign-off and the project's own checks.

* The routed DEF was byte for byte the one of the in-tree build, and the
  rebuilt Liberty, abstract and pin order equal the committed copies (the
  sign-off's ``rebuilt``, 6 of 6 items).
* The sign-off took 62 minutes with ``-j 4`` and ended in SIGNOFF OPEN, 28
  checks passing and only ``goals`` open (runs/signoff.rst, R14).
* The run wrote its figures to ``runs/signoff.csv`` (``--record``).
* The own checks (``make own-checks``) then all passed, and ``make signoff``
  exited with status 0 after 119 minutes.

``signoff run --release``
^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/huasco_sw.toml --release -j 8 --out
build/signoff/release`` on the same clone and build ended in:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 434 s
   FAIL  goals        4 of 5 items passed, 0 s
         fail bench_read_gbps: 251.18 (at least 256) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL huasco_sw (not signed off): 29 passed; failed: goals;
   not applicable: frozen, antenna, levels, faults

It took 40 minutes. Every other check passed again, and ``record`` passed 20
of 20 items against ``runs/signoff.csv``. The release bars allow no open
item, so the read goal fails it, and the release is not signed off.

Own checks
^^^^^^^^^^

================================ ======== ==================================================
check                            result   figure
================================ ======== ==================================================
``check-floorplan``              pass     outline, keep-outs, pin sides, macros, chains, layers
``measure``                      pass     utilization 59.20%, SLVT 2.56%, every clock target
``scan-shift``                   pass     16 chains, 1,401 or 1,402 flops, 4 lockup latches
``reset-x``                      pass     no control output unknown after reset (344 edges)
``latency-netlist``              pass     first beat 20 core cycles on the routed netlist
``pick-credit``                  pass     36 picks, each credit taken at its pick edge
``pick-credit-path``             pass     single-cycle paths at SS, slack +109.9 and +34.9 ps
``check-views-physical``         pass     no item failed, and the test top routed
``check-views-timing``           pass     152 scratch items and 8 flat items
================================ ======== ==================================================

Clock figures of ``measure`` at SS (FF): insertion ``core_clk`` 329.7 ps
(201.5), ``lane_clk`` 346.9 ps (207.8), ``prot_clk`` 387.7 ps (237.1), skew
within the domains at most 25.7 ps (18.7), crossing skew 34.0 ps to the lane
registers and 78.2 ps to the prot registers (17.2 and 49.1).

Open items
^^^^^^^^^^

============================== ======================= =====================================================
item                           figure                  cause
============================== ======================= =====================================================
``bench_read_gbps`` goal       251.18 Gb/s (256)       a read is lost in each cycle in which every adapter
                                                       with cells has a full egress FIFO, and stays lost;
                                                       about 100 to 200 cells of egress storage per adapter
                                                       would be needed (runs/throughput.rst)
slow and fast SPEF views       nominal extraction      the kit has no maximum or minimum RC rule set, so the
                                                       views carry the nominal figures (runs/views.rst)
============================== ======================= =====================================================

Continuous integration (``bash .ci/run``) passed in a clean clone of 75e34d1
(the code of bbceab4 with the run records) with an empty ``HOME`` in 19
minutes.

Release 1.0
-----------

Release 1.0 of Huasco-SW is commit 6eb39e9, built by run R13. The block is
**not signed off**: the sign-off ended in SIGNOFF OPEN with two open items,
and release 1.0 is made from R13's routed database, the best we have.

Clean-checkout run
^^^^^^^^^^^^^^^^^^

R13 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone of
6eb39e9, run with an empty environment (``env -i`` with ``PATH`` and a fresh
``HOME``) and seen to its end. It rebuilt synthesis, the layout to GDS, the
hand-off views, the whole sign-off and the project's own checks.

* The routed DEF was byte for byte the one of the in-tree R13 build, and the
  rebuilt Liberty, abstract and pin order equal the committed copies (the
  sign-off's ``rebuilt``, 6 of 6 items).
* The sign-off took 62 minutes with ``-j 4`` and ended in SIGNOFF OPEN, 27
  checks passing and ``rtl`` and ``goals`` open (runs/signoff.rst, R13).
* The run wrote its figures to ``runs/signoff.csv`` (``--record``).
* The own checks (``make own-checks``) then all passed, and ``make signoff``
  exited with status 0 after 114 minutes.

``signoff run --release``
^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/huasco_sw.toml --release -j 8 --out
build/signoff/release`` on the same clone and build ended in:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1750 s
         fail registers: 1 of 22451 registers' next states differ from the RTL: u_buffer_manager.prefer[1][2] [open: ...]
   FAIL  goals        4 of 5 items passed, 0 s
         fail bench_read_gbps: 251.18 (at least 256) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL huasco_sw (not signed off): 28 passed; failed: rtl, goals;
   not applicable: frozen, antenna, levels, faults

It took 47 minutes. Every other check passed again, and ``record``, which a
release run judges, passed 20 of 20 items against ``runs/signoff.csv``. The release bars allow
no open item, so the two sign-off rows of ``signoff/pending`` fail it, and
the release is not signed off.

Own checks
^^^^^^^^^^

================================ ======== ==================================================
check                            result   figure
================================ ======== ==================================================
``check-floorplan``              pass     outline, keep-outs, pin sides, macros, chains, layers
``measure``                      pass     utilization 59.37%, SLVT 2.48%, every clock target
``scan-shift``                   pass     16 chains, 1,401 or 1,402 flops, 4 lockup latches
``reset-x``                      pass     no control output unknown after reset (344 edges)
``latency-netlist``              pass     first beat 20 core cycles on the routed netlist
``pick-credit``                  pass     36 picks, each credit taken at its pick edge
``pick-credit-path``             pass     single-cycle paths at SS, slack +129.4 and +53.7 ps
``check-views-physical``         pass     41 items and the test top
``check-views-timing``           pass     152 scratch items and 8 flat items
================================ ======== ==================================================

Clock figures of ``measure`` at SS (FF): insertion ``core_clk`` 326.4 ps
(198.5), ``lane_clk`` 342.5 ps (204.8), ``prot_clk`` 371.8 ps (225.7), skew
within the domains at most 26.1 ps (19.3), crossing skew 32.4 ps to the lane
registers and 62.6 ps to the prot registers (17.3 and 39.3).

Open items
^^^^^^^^^^

============================== ======================= =====================================================
item                           figure                  cause
============================== ======================= =====================================================
``bench_read_gbps`` goal       251.18 Gb/s (256)       a read is lost in each cycle in which every adapter
                                                       with cells has a full egress FIFO, and stays lost;
                                                       about 100 to 200 cells of egress storage per adapter
                                                       would be needed (runs/throughput.rst)
``rtl`` registers              1 of 22,451 registers   ``u_buffer_manager.prefer[1][2]``: synthesis builds
                                                       its next state in a form that the register matching
                                                       does not follow; the equivalence check proves the
                                                       netlist equal (runs/register_matching.rst); closed
                                                       in release 1.1, where the cause was found to lie in
                                                       the reading of the RTL's preference array
slow and fast SPEF views       nominal extraction      the kit has no maximum or minimum RC rule set, so the
                                                       views carry the nominal figures (runs/views.rst)
============================== ======================= =====================================================

Continuous integration (``bash .ci/run``) passed in a clean clone of 6eb39e9
with an empty ``HOME`` in 20 minutes.
