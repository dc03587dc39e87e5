Power recovery at 1.0 GHz
=========================

The low-power layout ``huasco_sw_lp`` is the function of release 1.2 laid out
again from synthesis at the 1.0 GHz periods, in release 1.1's outline, pins
and pin order. Its goal is at most 89.0 mW on the sign-off's workload, against
99.08 mW for release 1.2 (run R15). It is built by ``make VARIANT=lp`` in
``build/lp`` from the ECO's patched sources plus ``lp/rtl.patch``, with the
1.0 GHz constraints and the settings of ``flow/lp.mk``. Its power settings are
those of ``huasco_sw_eco`` (none of its own), so the workload run and window,
corner (TT), supply, activity annotation and macro powers are the same.

We measured R15 first, planned from that breakdown, tried the gate on one
macro, then gated all 13 macro clock pins. The result is below the goal by a
wide margin on the first layout.

Breakdown of release 1.2 (R15)
------------------------------

The figures are the sign-off's, from the ECO configuration of the clean run
R17, whose routed DEF equals R15's byte for byte. ``scripts/power_table.py``
prints them from the sign-off folder (``report.json``,
``power/instances.tsv`` and ``activity/activity.tcl``). The instance table
holds the Liberty power of every cell and macro. The sign-off adds the
specification's macro power (3.0 mW per 256x256, 1.0 mW per 128x64, 0.6 mW
for the 256x32, 16.6 mW in all) on top of it.

=============================== ========= =====================================
group                           R15 (mW)  note
=============================== ========= =====================================
total                           99.08     82.48 in cells and macros, 16.6 added
macro                           52.81     36.21 Liberty, 16.60 specified
sequential                      26.73     22,475 flops
clock                           11.32     tree buffers, inverters and wire
combinational                   8.22      logic, hold and repair buffers
internal                        66.77
switching                       14.49
leakage                         1.22
=============================== ========= =====================================

The clock network splits into the tree and the pins it drives. The tree's
789 cells and their wire are the clock group, 11.32 mW. The flops' clock pins
are inside the sequential group: running the sign-off's power session again
with every clock pin stilled (``scripts/clock_pin_power.tcl``) takes 25.53 mW
off the flops' 25.82 mW of internal power, about 1.14 fJ a flop a cycle. The
macros' clock pins take 34.97 mW. In all the clock drives 71.8 mW, 72% of the
total.

======================== ========= ==========
cell class               instances mW
======================== ========= ==========
macros (Liberty only)    9         36.21
flops                    22,475    26.73
clock tree               789       11.32
other logic              83,287    7.54
hold buffers             5,014     0.68
======================== ========= ==========

================================ ========= ======
unit                             instances mW
================================ ========= ======
pool banks, links, descriptors   272       33.39
top level (tree, repair, ports)  238,167   19.54
egress units, six                8,010     8.88
ingress units, six               7,173     8.15
buffer manager logic             5,014     7.03
HopID unit with its table        274       3.15
configuration registers          1,894     2.26
================================ ========= ======

The largest share is the macros' own clock energy. Each macro clock pin
takes 1.345 pJ at each edge in the macro's Liberty, in every cycle, whether
or not the macro is accessed, so the nine macros draw 35.0 mW of clock energy
at 1 GHz beside their leakage. Their enables are high in a small share of the
workload's cycles:

=================================== =========== ============== ===========
macro clock pin                     Liberty mW  enable high    gated, est.
=================================== =========== ============== ===========
``u_bank0`` to ``u_bank3``, ``clk``  4 x 2.69    31.0 to 32.4%  3.43
``u_link_low``, ``u_link_high``,     2 x 2.69    31.6, 31.7%    1.84
``rclk``
``u_link_low``, ``u_link_high``,     2 x 2.69    29.5%          1.59
``wclk``
``u_head_desc``, ``u_tail_desc``,    4 x 2.69    7.9%           0.85
``rclk`` and ``wclk``
``u_table``, ``clk``                 2.69        8.3%           0.22
all 13                              34.97                      7.93
=================================== =========== ============== ===========

The share is the enable's static probability in the sign-off's activity
annotation, and the RTL simulation below gives the same within 0.5% (for
example 5,640 of 17,861 cycles for ``u_bank0``).

Register groups
~~~~~~~~~~~~~~~

The share of workload cycles in which each register group loads comes from
an RTL run of the sign-off's testbench on the workload (``+test=workload``,
17,971 core cycles, with the sign-off's write and read figures) with a
monitor bound into each unit (``scripts/load_share.sv``, built and run by
``scripts/load_share.py``; the testbench and RTL are not changed). "Per
flop" is the share that a gate for each entry would leave running. The clock
power is that of the group's clock pins, from the stilled run above.

======================================== ====== ======== ======== ==========
group                                    flops  clock mW any load per flop
======================================== ====== ======== ======== ==========
egress cell FIFO ``slot``                5,376  6.04     10.6%    3.0%
ingress FIFO ``fifo_data``, status       3,672  4.19     21.7%    5.6%
ingress cell assembly ``cell_data``      1,536  1.85     11, 21%  11, 21%
free-row ``bitmap`` (no enable)          1,024  1.21     100%     100%
egress ``obeat_data``                    768    0.94     21.1%    21.1%
write and read channels (no enable)      1,536  1.82     100%     100%
queue state ``unread``, ``waiting``      960    1.15     100%     100%
configuration path limits and weights    1,056  1.26     0.2%     0.0%
``POOL_PEAK`` snapshot                   288    0.35     0.02%    0.02%
======================================== ====== ======== ======== ==========

These and 25 smaller groups hold 19,320 of the 22,475 flops.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_classes.tcl`` times a routed database with the sign-off's
extracted parasitics, one corner and mode a session, and follows each hold
buffer to the endpoints it serves. ``scripts/hold_summary.py`` classes each
buffer by the worst hold path through it: a flop's scan input, a crossing (the
path starts on another clock in mode ``func``), a macro pin, or functional.
The requiring corner and mode are those of that path's smallest slack.

============ ======== ======== ================ ========
class        buffers  FF func  FF func = shift  FF shift
============ ======== ======== ================ ========
scan input   218      0        218              0
crossing     3,358    762      0                2,596
macro pin    936      0        896              40
functional   502      1        67               434
all          5,014    763      1,181            3,070
============ ======== ======== ================ ========

SS required none. Most buffers serve paths from lane or prot registers into
core registers, which in mode ``shift`` run on one scan clock through trees
of different latency, so their hold is set there. The worst hold is +9.81 ps
at FF in both modes, at the scan input of
``u_config_regs.path_cell_limit[7][5]``. The crossing skew of R15 is 34.0 /
78.0 ps to lane / prot at SS and 17.1 / 49.0 ps at FF.

Plan
----

Each lever with its estimate from the breakdown, and the figure that decides
at CTS:

================================== ============ ==============================
lever                              estimate     decision
================================== ============ ==============================
clock gate on each macro clock     -27.0 mW     taken: enables of 8 to 32%
pin, enabled by its access                      take 35.0 mW to about 7.9 mW,
                                                plus 13 latches and gates
gating the egress slots and the    -9.8 mW      not taken: not needed for the
ingress FIFOs entry by entry                    goal, and every gate would sit
                                                ahead of leaves at 330 of
                                                350 ps core insertion
configuration registers gated      -1.6 mW      not taken, as above
tree buffer sizes and levels       -1.9 mW      not taken
bus drivers sized to the wire      -0.5 mW      not taken
sizing recovery on data paths      unknown      not taken (review L3)
hold buffers at their cause        -0.3 mW      not taken
================================== ============ ==============================

The go figure at CTS was the macro clock pins' latency: they must stay
inside the registers' spread of ``core_clk`` insertion at both corners, and
the crossing skews at most 70 ps.

The gate
--------

The wrapper ``clock_gate`` (in ``lp/rtl.patch``) holds the enable or the test
enable in a latch that is open while the clock is low, and ANDs it with the
clock. Synthesis reads ``flow/cells/clock_gate.sv``, a kit latch
(``DLLx1_ASAP7_75t_R``) and ``AND2x6_ASAP7_75t_SL``, held against repair. The
kit's integrated gate was not used. On a three-cell netlist the timer gave "No
paths found" to a flop behind ``ICGx1_ASAP7_75t_R`` with ``SE`` at a constant
1, as in shift mode, because the condition of its falling arc then holds and
its rising arc is dropped. With the latch and AND gate the flop is clocked
in both modes.

The SRAM wrappers put one gate on each macro clock pin: ``pool_ram`` and
``table_ram`` on ``clk`` with the chip enable, ``regfile_ram`` on ``rclk``
with the read enable and on ``wclk`` with the write enable. The test enable
is ``scan_en``, passed down from the top. Every macro acts only on an edge
whose enable is high, so no cycle changes.

The clock-tree hooks treat a gated macro pin as before, with the gate in
place of the macro's clock buffer. ``flow/clock_pre.tcl`` takes the gate's
and its latch's clock pins off the tree before it is built, and
``flow/clock_post.tcl`` puts the gate beside the macro's clock pin, on the
input net of the nearest leaf buffer. No stage is added ahead of the macros.

Trial on the HopID table (in a scratch worktree, not a run of record):

* synthesis: 95,512 cells, with the gate's two cells kept;
* testbench on the RTL: 17 of 17, read 252.95 Gb/s as in release 1.2;
* four-state reset run on the synthesized netlist: RESET-X PASS after 344
  core edges;
* timer on the synthesized netlist: the table's ``clk`` clocked by the rising
  edge of ``core_clk`` in ``func`` and of ``scan_clk`` in ``shift``, through
  the AND gate, with a gating check on its enable;
* our equivalence script was not run on the trial, since its clock-unit proof
  looks for the sources at fixed paths. The sign-off's ``equiv`` and ``rtl``
  checks ran on the whole layout (below).

All 13 gates then went in together.

Results
-------

R18a is the first layout (``make lp-final``), built once at 8 threads in the
tree and once at 4 threads in a scratch worktree, with the same routed DEF
(MD5 80d87bf8). Its sign-off ran in the scratch worktree and passed every
check it reached, then stopped on a full disk during the timing audits. It
left a pool bank's write-data pin at +8.2 ps of hold at FF, below release
1.2's +9.8 ps, because the post-route ECO repaired hold only to 5 ps and the
sign-off's parasitics gave that pin 1.5 ps less than the router's. R18b raised
that margin to 10 ps and reached +10.0 ps on the router's wires. R18c raised it
to 12 ps in ``flow/lp.mk`` (+11.3 ps on the router's wires, 586 cells added by
the ECO) and gave +10.0 ps in the sign-off's ``slack`` check. The clean run R18
at 61f3f10 rebuilt R18c's DEF (f3a1c7f3) byte for byte.

The post-route ECO also repairs setup whenever the worst slack is under 5 ps,
and the gate latches' D pins always show 0.0 ps (they borrow), so the ECO
runs its setup repair on every build of this layout to no effect on them.

Power by group and by unit, R15 against R18 (``scripts/power_table.py`` on
each sign-off folder):

=============================== ========== ========== ==========
group                           R15 (mW)   R18 (mW)   change
=============================== ========== ========== ==========
total                           99.08      71.77      -27.31
macro                           52.81      25.61        -27.20
sequential                      26.73      26.76        +0.03
clock                           11.32      11.10        -0.22
combinational                   8.22       8.29        +0.07
=============================== ========== ========== ==========

=============================== ========== ==========
unit                            R15 (mW)   R18 (mW)
=============================== ========== ==========
pool banks, links, descriptors  33.39      8.72
top level (tree, repair, ports) 19.54      19.34
egress units                    8.88       8.87
ingress units                   8.15       8.15
buffer manager logic            7.03       7.05
HopID unit with its table       3.15       0.69
configuration registers         2.26       2.26
=============================== ========== ==========

The macro gates took 27.31 mW off the total against the 27.0 mW estimated, and
their 13 latches and AND gates draw 0.06 mW. The other levers were not used.

Other targets of the plan, R15 against R18:

=================================== ===================== =====================
figure                              R15                   R18
=================================== ===================== =====================
hold buffers                        5,014                 7,319
  scan input / crossing             218 / 3,358           449 / 4,991
  macro pin / functional            936 / 502             1,268 / 611
worst hold at FF                    +9.81 ps              +9.99 ps
crossing skew to lane, SS / FF      34.0 / 17.1 ps        35.0 / 20.6 ps
crossing skew to prot, SS / FF      78.0 / 49.0 ps        53.3 / 35.1 ps
``core_clk`` insertion, SS / FF     330.0 / 201.7 ps      344.9 / 207.7 ps
macro clock pins, SS                                      329.1 to 340.3 ps
=================================== ===================== =====================

R15's worst prot crossing pair ended at the HopID table's clock pin, driven
by a macro clock buffer. In R18 the table's gate drives that pin in the
buffer's place, at 329 to 340 ps like the other macros, and the worst prot
pair is between registers at SS: 53.3 ps from ``g_egress[3].u_egress_port``
back into its egress unit, and +49.4 ps from ``g_egress[4]``'s beat data into
its port. We did not separate how much of the
change comes from the gate and how much from the new placement.


Not done
--------

* No register group is gated. The estimates above (about 11 mW more) stand
  unmeasured.
* The hold buffers grew from 5,014 (R15) to 7,319 (R18). The crossing class
  required in mode ``shift`` grew most, from 2,596 to 4,305 buffers: lane and
  prot registers launching into core registers on one scan clock. The core
  tree's latest register is 15 ps later than in R15 (344.9 against 330.0 ps
  at SS), which would widen those hold windows, but we have not shown that
  this is the cause. The target asked for fewer, so this stays open.
* No sizing recovery, tree resizing or bus-driver stage was tried.
