Clock tree runs
===============

Each run goes through ``make cts`` from the placed design of the same commit.
Latencies come from two readings, and both are estimates on placement
parasitics. The tree builder prints the latency of each tree it builds at the
slow corner, from the tree's own root. A timer session with one corner loaded
(slow or fast) reads the whole clock path from the ``core_clk`` port through
the divider. The figures of the routed design are in ``runs/signoff.rst``.

C1: one tree per clock, the macro pins on leaf nets
---------------------------------------------------

The first tree took the macro clock pins off before the build and put each on
its nearest core leaf net after it, and then moved the four divider registers
to the root net. The builder saw ``lane_clk`` and ``prot_clk`` only behind the
scan clock, since the kit clock gate with its enable tied high passes no rising
edge in the timer. A timer session confirmed it: the divided clocks started at
the gate with a source latency of 0 ps. With the enable pin left floating in a
copy, the same path read 216 ps up to the gate at the slow corner:

.. code-block:: text

    53.8 ^ u_clock_unit.divider[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   181.3 ^ u_clock_unit.divider[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   216.0 ^ u_clock_unit.u_lane_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   278.8 ^ u_clock_unit.u_lane_mux.u_mux/Y (AO22x2_ASAP7_75t_R)

So the sign-off's timer would have timed every crossing between the core and
the port registers about 200 ps wrong. Two more faults showed. A leaf net that
took four register-file clock pins 12 um away reached 445 ps at the pins,
against about 340 ps at the registers. The divided trees, at up to 250 ps of
their own behind 216 ps of source latency, put the lane registers near 530 ps,
over the 420 ps limit.

Fixes: a held kit buffer carries each generated clock in place of the clock
gate (RTL ``clock_buffer``), each macro gets a copy of its nearest leaf buffer,
fed from the same net, and the divider registers become the fastest scan flop
(SDFHx4, SLVT) and are held.

C2: the builder balances the divided trees into the core tree
-------------------------------------------------------------

With the buffers in place the builder traced ``lane_clk`` and ``prot_clk`` into
``core_clk`` and built one tree for 22,258 sinks, with the lane and prot
registers balanced against the core registers through the divider. The core
registers then sat at 392 to 439 ps, over the 350 ps limit, because the divider
was still a leaf of the core tree when the tree was balanced.

Fix: the divider stays on the output of the core clock mux, a held root buffer
(``clock_core_root``) starts the core tree behind it, and the trees are built on
the four named mux outputs (``core_tree_clock``, ``lane_clock``,
``prot_clock``, ``ahb_clock``) alone.

C3: four trees on named roots
-----------------------------

============ ======= ================== ===========
tree         sinks   latency of the     skew
                     tree's own (ps)    (ps)
============ ======= ================== ===========
core         20,624  251.7 to 262.4     10.6
lane         812     193.4 to 204.2     10.8
prot         812     218.6 to 233.6     14.9
hclk         87      91.5 to 92.8       1.3
============ ======= ================== ===========

A slow-corner timer session reads the whole path of a lane register at
381.6 ps and of a core register at 320 to 336 ps, so the crossings see about
50 ps between the two sides, under the 80 ps limit, with the core under
350 ps and the lane under 420 ps. The prot registers read about 377 ps.

The scan path from a divider register into the next core register failed
hold by 275 ps at that stage, because the divider is clocked 300 ps ahead of
the core leaves in shift as well. The divider registers now form a chain
segment of their own, with a lockup latch on each side, and hold repair then
closed (+10.1 ps against the 10 ps margin).

The tree builder's own skew figures leave out the source latency of the
divided clocks, so the project's clock script measures insertion and skew
per domain and at the crossing registers on the routed design, one corner
per session.

C4: a faster prot tree and macro buffers at the pins
----------------------------------------------------

R4 missed two of the clock script's targets at SS on its routed layout: the
``core_clk`` insertion of 359.7 ps at the read clock pin of ``u_link_high``,
and 89.7 ps between the prot port registers and the core registers that
capture them. We read both clock paths on that layout at SS.

The register file's clock came through the same tree levels as its registers,
but its last stage took 58 ps against 36 to 40 ps at a register leaf. It was a
BUFx8 copied from the nearest leaf buffer, and it drove both clock pins of the
register file, 25 fF each:

.. code-block:: text

   297.6   54.6  clkbuf_macro_u_buffer_manager_u_link_high_u_macro/A   BUFx8_ASAP7_75t_SL   fo 27
   355.5   77.6  clkbuf_macro_u_buffer_manager_u_link_high_u_macro/Y
   359.7   58.7  u_buffer_manager.u_link_high.u_macro/rclk

The prot and lane clocks left their mux at about the same time (209.8 and
213.5 ps), so the 30 ps lay in the trees. The prot registers sit in the
lower half of the die, and the prot tree ran a 140 um trunk down from the mux
and took five stages to its registers, against four for the lane tree. The
source path also held a minimum RVT inverter, needed because the divider flop
has only an inverted output:

.. code-block:: text

   129.8   17.7  u_clock_unit.divider[1]$_DFF_P_/QN     SDFHx4_ASAP7_75t_SL
   149.6   28.0  _098688_/Y                              INVx1_ASAP7_75t_R    fo 3
   175.4   11.2  u_clock_unit.u_prot_buffer.u_buffer/Y  BUFx4_ASAP7_75t_SL

Fixes:

- The inverter ahead of the prot clock buffer becomes an INVx4 (SLVT) and is
  held (``clock_pre.tcl``).
- The prot tree is built on its own after the other three, from BUFx6f,
  BUFx12f, BUFx16f and BUFx24 (``PROT_CTS_ARGS``). The core, lane and AHB
  trees keep their settings and came out as in R4 (core tree 227.4 to
  237.5 ps of its own).
- Each macro gets a BUFx16f just outside its clock pins, on the net that feeds
  its nearest leaf buffer. The macro buffers and their wires slowed the leaves
  on the same net by up to 6 ps, and those are the latest of the core tree, so
  the drivers of the five feeding nets are sized from BUFx12 to BUFx16f
  (``clock_post.tcl``).

In C4 the register file's last stage takes 39 ps and the prot clock leaves the
inverter 13 ps earlier. The prot tree needs 173 ps from its mux, where R4's
took 203 ps:

.. code-block:: text

   298.2   52.5  clkbuf_macro_u_buffer_manager_u_link_high_u_macro/A   BUFx16f_ASAP7_75t_SL
   337.0   45.7  clkbuf_macro_u_buffer_manager_u_link_high_u_macro/Y
   340.2   34.8  u_buffer_manager.u_link_high.u_macro/rclk
   139.0   11.6  _098688_/Y                              INVx4_ASAP7_75t_SL
   160.8   10.5  u_clock_unit.u_prot_buffer.u_buffer/Y
   200.9   29.0  u_clock_unit.u_prot_mux.u_mux/Y
   374.2   26.8  g_egress[3].u_egress_port.out_data[124]$_DFFE_PP_/CLK

C4 started from R4's placed database, so the fixed outline committed since R4
was not placed again, and went through ``make cts route finish final`` in its
own folder (``build/clocktree``). The routing stage's timing ECO found
nothing to repair. The figures below come from the clock script on the routed
layouts of R4 and C4, and the slack from the flow's final report (setup at
the slow corner, hold at the fast one). C4 has had no sign-off run.

========================================= =========== ===========
figure (ps)                               R4          C4
========================================= =========== ===========
SS ``core_clk`` insertion (limit 350)     359.7       340.2
SS ``lane_clk`` insertion (limit 420)     381.6       380.0
SS ``prot_clk`` insertion (limit 420)     413.2       374.2
SS skew in ``core_clk`` (limit 80)        36.4        24.3
SS skew in ``lane_clk`` (limit 80)        12.4        12.3
SS skew in ``prot_clk`` (limit 80)        8.6         6.5
SS crossing core and lane (limit 80)      52.2        58.7
SS crossing core and prot (limit 80)      89.7        57.3
FF ``core_clk`` insertion                 214.2       206.1
FF ``lane_clk`` insertion                 224.3       222.5
FF ``prot_clk`` insertion                 248.4       225.7
FF skew in ``core_clk``                   23.3        16.5
FF skew in ``lane_clk``                   14.2        13.2
FF skew in ``prot_clk``                   11.8        4.6
FF crossing core and lane                 25.8        25.2
FF crossing core and prot                 53.2        33.7
setup WNS, flow's final report            +19.5       +26.5
hold WNS, flow's final report             +8.4        +10.5
========================================= =========== ===========

The core registers alone now span 318.7 to 339.3 ps at SS, and the macro pins
315.9 to 340.2 ps. The hopid table's pin is the earliest core sink, so the
worst lane and prot crossings at SS now end there (lane to core -58.7 ps, prot
to core -57.3 ps). The router left no markers, and 3,619 hold buffers were
inserted after the tree (3,918 in R4).

These were tried at the tree stage and dropped:

- Stronger buffers for all four trees in one call. The core tree got faster
  by about as much as the prot tree, so the crossing did not improve.
- The prot tree built first. The builder then aimed the core leaves at a
  sharper slew, and the core tree came out 18 ps faster than in R4.
- Larger prot leaf clusters (40 and 48 sinks), which changed little, a
  buffer distance of 60 um, which made the prot tree 30 ps slower, and a
  slew aim of 25 ps, for which the builder put inverters into the tree.
- One BUFx12 per macro clock pin on the leaf's feeding net, without sizing
  that net's driver. It slowed those leaves by up to 6 ps.
- A branch buffer on the level above the leaf's feeding net, with one buffer
  for each pin behind it. Grouped by that level's net, one branch spanned the
  register files and two SRAM banks, over 110 um. Grouped by the leaf's
  feeding net, the new wires on the level-two nets made the latest register
  17 ps later.
- The prot clock mux in SLVT, which the flow refuses because the mux is held.

The faster prot tree was judged on the flow's placement estimate first. That
estimate read the R4 crossing at 92.2 ps, against 89.7 ps on the routed layout.

Runs R6 and R7: the lane source
-------------------------------

The admission change gave a new netlist and a new placement (run R6), and the
own clock script then failed at SS::

    FAIL SS lane_clk insertion: 435.2 ps, limit 420
    FAIL SS core_clk and lane_clk crossing: 114.2 ps worst capture minus launch latency, limit 80

The lane tree itself was no slower than in C4 (227 against 213 ps), but the
source path through the divider had grown from 166.8 to 208.2 ps. Placement
repair had put a slew buffer (``BUFx3``) on the divider flop's output, which
drives both the divided clock buffers and the divider's own logic, so the lane
clock passed that buffer and its load.

The pre-tree hook now moves the lane clock buffer and the inverter ahead of the
prot clock buffer back onto the flop's output, whatever buffers repair put
after it, and leaves those buffers to the logic. The lane tree is also built on
its own, after the core tree, from the same stronger buffers as the prot tree,
which the C4 trials had shown to be about 30 ps faster.

===================================== ======================= =======================
figure (ps), own clock script         R6                      R7
===================================== ======================= =======================
SS ``lane_clk`` source (divider)      208.2                   151.6
SS insertion core / lane / prot       339.3 / 435.2 / 384.0   341.4 / 347.7 / 384.4
SS crossing core-lane / core-prot     114.2 / 64.0            31.4 / 66.4
FF insertion core / lane / prot       208.9 / 251.4 / 235.8   207.8 / 207.2 / 234.1
FF crossing core-lane / core-prot     55.6 / 38.2             14.3 / 40.2
setup / hold, flow's extracted slack  +30.2 / +9.9            +24.1 / +10.4
===================================== ======================= =======================

Every clock target passes at both corners on R7. The core insertion margin at
SS is 8.6 ps.

Run R11b: port buffers at the pins
----------------------------------

The post-tree hook now puts a held buffer at every port whose own buffer
stood more than 10 um from its pin (380 buffers, runs/views.rst). The trees
themselves are built as in R7. Placement moved with the new flow constraints
of the scan ports, and the core tree came out 14 ps faster at SS.

===================================== ======================= =======================
figure (ps), own clock script         R7                      R11b
===================================== ======================= =======================
SS ``lane_clk`` source (divider)      151.6                   150.6
SS insertion core / lane / prot       341.4 / 347.7 / 384.4   327.0 / 344.0 / 372.7
SS skew core / lane / prot            26.6 / 7.5 / 6.4        26.7 / 8.9 / 5.1
SS crossing core-lane / core-prot     31.4 / 66.4             32.0 / 62.8
FF insertion core / lane / prot       207.8 / 207.2 / 234.1   198.2 / 205.7 / 226.3
FF skew core / lane / prot            18.4 / 9.2 / 7.9        19.1 / 8.5 / 6.3
FF crossing core-lane / core-prot     14.3 / 40.2             18.4 / 40.0
setup / hold, flow's extracted slack  +24.1 / +10.4           +40.9 / +7.3
===================================== ======================= =======================

Every clock target passes at both corners. The macro clock pins span 300.3 to
316.1 ps at SS and 179.1 to 192.5 ps at FF, inside the core registers' spread.

Run R14: the layout of the packed bank preferences
--------------------------------------------------

The RTL change of R14 (``runs/register_matching.rst``) gave a new synthesis
and placement, and the trees were built by the same hooks. The prot tree came
out 15 ps slower at SS, and the worst ``core_clk``/``prot_clk`` crossing pair
is now a ``prot_clk`` port register against the HopID table's clock pin, at
78.2 ps against the limit of 80.

===================================== ======================= =======================
figure (ps), own clock script         R11b                    R14
===================================== ======================= =======================
SS ``lane_clk`` source (divider)      150.6                   154.8
SS insertion core / lane / prot       327.0 / 344.0 / 372.7   329.7 / 346.9 / 387.7
SS skew core / lane / prot            26.7 / 8.9 / 5.1        25.7 / 11.6 / 6.0
SS crossing core-lane / core-prot     32.0 / 62.8             34.0 / 78.2
FF insertion core / lane / prot       198.2 / 205.7 / 226.3   201.5 / 207.8 / 237.1
FF skew core / lane / prot            19.1 / 8.5 / 6.3        18.7 / 10.1 / 9.6
FF crossing core-lane / core-prot     18.4 / 40.0             17.2 / 49.1
setup / hold, flow's ECO stage        +40.9 / +7.3            +23.7 / +10.1
===================================== ======================= =======================

Every clock target passes at both corners, with 1.8 ps to spare on the SS
core/prot crossing. The macro clock pins span 304.0 to 322.0 ps at SS and
182.8 to 198.3 ps at FF. Figures are from ``make measure`` in the clean run
R14.
