Releases
========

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

Release 1.3
-----------

Release 1.3 of Huasco-SW is commit f75fbec, built by run R16. It adds the
1.1 GHz speed grade ``huasco_sw_1g1``, the function of release 1.2 laid out
again from synthesis at a 909 ps core period, for the same slot
(runs/speed_grade.rst). Release 1.2 is rebuilt unchanged beside it. Neither is
**signed off**: both sign-offs ended in SIGNOFF OPEN with the read goal as
their only open item.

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

Release 1.2
-----------

Release 1.2 of Huasco-SW is commit a16da9d, built by run R15. It adds the
read-only register ``POOL_PEAK`` (0x034) as a functional ECO on the routed
database of release 1.1 (runs/eco_pool_peak.rst). The block is **not signed
off**: the ECO's sign-off ended in SIGNOFF OPEN with one open item, the read
throughput goal, which the ECO does not touch, and release 1.2 is made from
R15's ECO database.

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
