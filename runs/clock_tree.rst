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
