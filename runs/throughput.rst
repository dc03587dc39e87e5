Workload throughput
===================

The workload run of the testbench (``+test=workload``) saturates all six
ingress ports with 8-cell packets spread over the six egress adapters in
proportion to their port rates. The figures count cells written and read
between two snapshots, after a warm-up of 3,000 core cycles, over 8,000 core
cycles. The goal is 256 Gb/s each way, one cell written and one read in every
core cycle.

First run
---------

At commit 680ae5c the run printed::

    FIGURE write_gbps 244.24
    FIGURE read_gbps 242.95

A later version of the testbench, whose queue limits no longer held an ingress
port, printed 251.99 and 249.66. Counting inside the buffer manager in windows
of 1,000 cycles showed writes in 984 or 985 of every 1,000 cycles. In the 15
or 16 others a cell was offered every time, but no offering ingress unit had
an admitted packet. A first cell was taken only two cycles after it was
offered, because admission (choose, then check) started when the cell was
complete.

Fix
---

The ingress unit now flags a routed first cell from its first beat
(``cell_early``), and admission starts then. Commit 913b964.

=================================== ========== ==========
figure                              before     after
=================================== ========== ==========
writes per 1,000 cycles             984 to 985 999 to 1,000
``write_gbps``                      251.99     255.84
``read_gbps``                       249.66     253.60
=================================== ========== ==========

What is left
------------

Both goals are still missed. About one write in 1,000 cycles is lost the same
way, when the only units with cells are still in admission.

Reads lose about 1% of cycles. A run with a warm-up of 20,000 cycles and a
window of 20,000 gave 255.88 and 253.49, so the loss is not a start-up effect.
Counting in each egress unit showed that the lane egress units spend about a
third of their cycles with neither context ready to request (a context waits
two cycles for each link) and another third with a request that is not
granted, mostly because the cell is the last written of its packet. Their
packets are read as fast as they are written, so a lane egress unit that
follows a packet from a protocol port runs at that port's rate and falls
behind its own. Writes stay at one a cycle, so every lost read grows the
pool's backlog, and reads never catch up within the window. A run of 100,000
cycles of warm-up filled the pool and then lost writes too (255.21 and
254.11).

At the commit of the testbench (31034ed) the workload gave 255.84 and 249.61,
and the sign-off's bench check 255.87 and 249.76. Two changes were tried on a
copy of the RTL and not kept:

================================================= ========== =========
change (copy of the RTL, same testbench)          write_gbps read_gbps
================================================= ========== =========
none                                              255.84     249.61
egress FIFOs of six cells on every adapter        255.77     253.07
packets from protocol ports eligible when whole   255.59     251.02
================================================= ========== =========

Deeper FIFOs let the protocol egress units take cells while the lane units
stall, but cost 2,300 flops and still fall short. Holding back packets from the
slower ports until they are whole keeps a lane egress unit from waiting on
them, but gains little. Neither removes the cause. An egress arbiter that
favours the lane units would not help, because a read is lost only in a cycle
with no eligible request at all. Not tried yet: a read request issued in the
cycle the link returns, which would shorten each context's loop from three
cycles to two.

Read request at the link
------------------------

The active context of an egress unit used to wait for its link in state
``LINK``, step to ``READ`` at the edge after the link came back, and request
the next cell one cycle later. A grant at cycle t gave the next request at
t+3. The link response is now used in the cycle it arrives, two cycles after
the grant. ``rd_req`` is raised on ``link_rsp_valid`` as well as in ``READ``,
and ``rd_addr`` is then taken from ``link_rsp_addr``, so the loop is two
cycles. Only the sending context ever waits for a link, and an assertion in
the egress unit checks that. The buffer pipeline model already lets a context
use the link in the cycle it arrives. Commit ddaf09d.

The egress units were counted over the workload's window of 8,135 cycles by a
probe module, bound into the egress units and the buffer manager in a separate
simulation build::

    before: all 8135 read 7937 only_ineligible 125 no_request 73
    after:  all 8135 read 8077 only_ineligible 33 no_request 25

Each lane egress unit waited on a link in about 3,000 of those cycles before
and about 1,500 after.

================================================ ========== ==========
figure                                           before     after
================================================ ========== ==========
``bench_write_gbps``                             255.87     255.71
``bench_read_gbps``                              249.76     253.89
``bench_short_write_gbps``                       255.33     255.45
``bench_short_read_gbps``                        254.99     255.41
``bench_first_beat_cycles``                      20         20
cycles without a read in the window              198        58
worst ``core_clk`` slack in synthesis            -72.6 ps   -86.5 ps
cells in synthesis                               95,080     95,635
flops in synthesis                               22,336     22,336
================================================ ========== ==========

The bench figures are from the sign-off's bench check on the branch, and the
synthesis figures from ``make synth`` on the same RTL. All twelve runs pass.
The sign-off's coverage check gives 99.78% of lines and 98.56% of branches,
and its mutation draw catches 27 of 30 mutants and 20 of 20 in control logic,
with the same three survivors as before. Lint gives only the existing warning
on the divider, and the equivalence check passes on the synthesized netlist.
Placement and the rest of the flow were not run on this change.

The worst slack moved in logic that the change does not touch. Both netlists
fail first at a scheduler's ``nonzero`` flag (-72.6 ps at f66e3cf, -86.5 ps
now). The paths through the changed logic improved: the worst into
``read_stage_addr`` went from -2.1 ps to +44.0 ps, and the worst from
``send_ptr`` from -20.8 ps to -8.0 ps. The worst path from the link register
file has +438.8 ps. Synthesis gives the same netlist on the same input, but a
small change moves the worst path a long way. An earlier form of the change
with the same function, which decoded ``LINK`` before using
``link_rsp_valid``, gave -203.7 ps on an unchanged ingress path.

What is still missed
^^^^^^^^^^^^^^^^^^^^

Reads are still short of the goal, and writes lose about five more cells per
window (9 against 4). With longer runs, on a copy of the testbench that changes
only the warm-up, the window and the watchdog, the gain shrinks:

===================================== ================= =================
warm-up and window (core cycles)      write / read      write / read
                                      before            after
===================================== ================= =================
3,000 and 8,000 (the workload)        255.87 / 249.76   255.71 / 253.89
20,000 and 20,000                     255.80 / 253.39   255.66 / 254.57
100,000 and 20,000                    254.67 / 255.23   255.82 / 255.23
===================================== ================= =================

After 100,000 cycles writes no longer fall off as they did before, but reads
stay at 255.23 Gb/s, so the backlog still grows. The lane egress units deliver
8,368 to 8,755 beats in that window against about 8,940 offered and 10,067
possible. In the same window a lane port is idle at 1,144 to 1,199 of its
edges while its sending context is in ``READ`` or ``LINK`` and the other
context already holds the next head. At nearly all of these edges a cell is
reserved (stored or in flight), so the cell came too late for the edge. The
sending context's queue was still open at only 224 to 354 of them, so a packet
still being written at its source's rate explains only a minority. In the
workload's window the lane egress units lose the read arbitration in about
half of all cycles. The cause of the late cells was not traced cycle by cycle.

Two more changes were tried on a copy of the RTL, on top of this one, and not
kept. First, each egress adapter's ``queue_ready`` was narrowed to the queues
whose oldest unpicked packet is whole, whenever there was one. It gave 255.81 /
251.43 on the workload and 255.84 / 255.37 after 100,000 cycles, so picking
whole packets first does not remove the loss either.

Second, a read arbiter that served lane units first made matters worse (255.81
/ 246.40 on the workload). After 100,000 cycles that copy did not drain within
the bench's 6,000 cycles. It was not kept.

Cycle trace of the workload window
----------------------------------

We traced the workload run cycle by cycle on a Verilator build with the
sign-off's options (``--x-initial unique``, ``+verilator+seed+1``), which
reproduces 255.81 and 252.97 Gb/s. A probe module, bound into ``huasco_sw`` in
a separate build, wrote the read and write arbitration, every egress
context, FIFO count and beat hand-off, and the queue flags for every core
cycle. A script took the window as the cycles between the two snapshots,
shifted by the two cycles of the statistics pipeline so that the grant
counts equal the bench's (8,129 writes and 8,039 reads in 8,135 cycles). In
every cycle without a read it gave each egress unit the reason it had no
eligible request.

============================================ ======= ===== ===== ===== ===== =====
state of the unit in the 96 cycles without a  lane0  lane1 lane2 pcie  usb3  dp
read
============================================ ======= ===== ===== ===== ===== =====
FIFO full (also at a link that returns)       73      57    96    47    53    71
no cells in the pool for the adapter          14      28    0     40    39    20
next cell not yet written (cut-through)       8       9     0     7     1     4
head read or pick in progress                 1       2     0     2     3     1
waits for a link with room in its FIFO        0       0     0     0     0     0
============================================ ======= ===== ===== ===== ===== =====

In 76 of the 96 cycles every unit either had a full FIFO or no cell in the
pool. In the other 20 one or more units waited for a cell of a packet still
being written and the rest were full or empty. No cycle was lost to a link
wait, a bank or port conflict, credits or the head write queue. The
two-cycle request loop is not what limits reads.

A lost read therefore means that the adapters that hold cells in the pool
drain, all together, less than one cell a cycle. The most frequent pattern
was the three lane units and ``dp`` full with ``pcie`` and ``usb3`` empty,
which drains 0.875 cells a cycle. Each lost read adds a cell to the pool's
backlog, since writes go on at one a cycle.

Lane egress ports were also idle at 305 to 343 of their 4,067 beat slots
while the pool held cells for them. In about two thirds of these the unit
was requesting and lost the round robin, mostly to protocol units that were
refilling their FIFOs.

The six cycles without a write all had complete first cells that were not
admitted yet, with the admission check busy in the same cycle. Several
ingress units had turned to a new packet within a few cycles, and admission
checks one packet a cycle.

Urgent-first read arbitration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On a copy of the RTL, a unit whose FIFO holds about 12 cycles of its port's
data or less (lane at most 2 cells, protocol at most 1) was given precedence
in the read arbiter. A single run looked like a gain, so we ran the workload
over twelve bench seeds (``+seed=1`` to ``12``):

=============================================== ========== ========== ==========
RTL copy                                        write_gbps read_gbps  read_gbps
                                                (bench)    (bench)    12 seeds
=============================================== ========== ========== ==========
committed                                       255.81     252.97     252.95
urgent first, lane 2 cells, protocol 1          255.74     253.45     252.82
urgent first, lane 1 cell, protocol 0           255.81     250.11     250.94
urgent first and lane FIFOs of five cells       255.84     252.34     253.32
=============================================== ========== ========== ==========

The read figure spreads over about 3.7 Gb/s between seeds on every copy
(250.61 to 254.26 on the committed RTL). None of the changes moves the mean
beyond that noise, and none was kept. A single seed cannot tell a change of
less than about 1 Gb/s. All twelve runs of the testbench pass on the first
copy. The other two were run on the workload only.

What the trace shows
^^^^^^^^^^^^^^^^^^^^

Reads in the window are the writes less the growth of the pool's backlog.
The read port is shared at a load of one cell a cycle, and whether a
backlogged adapter can take a cell depends on its FIFO, a few cells deep. A
random run of packets to one adapter fills its FIFO while the ports of the
adapters with no backlog run dry, and that read is lost for good. Holding
the backlog constant to the cell over 8,135 cycles would need egress storage
beyond the pool of the order of the random walk of each adapter's arrivals,
which the derivation in the specification (Sustained rates) puts at about 100
to 200 cells per adapter. The write loss is the admission pipeline and can be
fixed on its own.

Admission of next packets
-------------------------

The six lost writes came one or two cycles after checks that were refused
because their queue was still ``open``. In the three that were followed back, a
unit's next packet went to the queue of the packet it had just finished, which
stays open until the edge after its last cell is written. The change reviewed
on paper (a next packet admitted behind the last cell, for another queue) did
not help on its own: 255.81 Gb/s on the bench seed. With a second rule, by
which a packet may follow its own unit's packet on a queue in the cycle that
packet's tail is written (specification, Admission), the pool wrote in every
cycle of the window. The two reviews and their rows A1 to A8 are in the design
review. Figures from Verilator builds with the sign-off's options, on a copy of
the RTL, and from the sign-off's bench check on commit 4cfabea:

====================================== ============ ============
figure                                 before       after
====================================== ============ ============
``write_gbps``, bench seed             255.81       256.00
``read_gbps``, bench seed              252.97       251.18
``write_gbps``, seeds 1 to 12          255.80 mean  256.00 each
``read_gbps``, seeds 1 to 12           252.95 mean  252.26 mean
``short_write_gbps``                   255.37       256.00
``short_read_gbps``                    254.66       255.24
``first_beat_cycles``                  20           20
====================================== ============ ============

The read figure is within its seed-to-seed spread (250.36 to 254.08 after the
change), and its fall on the bench seed was not traced. The read goal stays
open for the cause above. With ``next_early`` tied low the workload figures
were the same on every seed and only ``short_write_gbps`` fell (255.87), so
most of the gain is the own-queue rule. The change adds 89 flops. Bench,
coverage and mutants passed on it, and a routed trial gave +30.2 ps of setup.

The grade's read figure
-----------------------

The 1.1 GHz grade reads 253.96 Gb/s on the bench seed, release 1.2 252.95, with
the same RTL and testbench. The bench binary that the grade's sign-off built
in run R16 (``bench`` check, patched RTL and testbench) was run again by hand
with ``+test=workload`` at both core periods, ``+period_ns=0.909`` and
``+period_ns=1.0``, on seeds 1 to 12; the binary that release 1.2's sign-off
built in the same run gave the same figures as the grade's at both periods on
seed 1.

====================== ======================= ============================
core period            bench seed (1)          seeds 1 to 12
====================== ======================= ============================
0.909 ns (the grade)   253.96, window 8,181    mean 252.26 (250.11 to 253.96)
1.0 ns (release 1.2)   252.95, window 8,165    mean 252.42 (251.17 to 253.80)
====================== ======================= ============================

So the difference is the core period alone, and it is a change of phase, not
of rate: the testbench's ``hclk`` stays at 5 ns, so the register writes that
set up the workload end at another core cycle, the window starts elsewhere in
the random stream (8,181 against 8,165 cycles), and the means over twelve
seeds differ by 0.16 Gb/s, within the seed-to-seed spread. The read goal of
the grade is open for release 1.1's cause, egress storage.

After the admission repair
--------------------------

The RTL and testbench of commit 76b35ac (runs/admission.rst), built with the
sign-off's Verilator settings and run one at a time at 1.0 ns:
``+test=workload +seed=N``, the same with ``+shared_paths`` (the path at each
egress adapter drawn at random for each ingress adapter and HopID, so units
can share a queue), and ``+test=mixed +mixed_seed=N`` (packets of 1 to 8
cells, a path of each ingress unit at each egress adapter). Figures in Gb/s:

==== ======== ======== ============= ============= ======== ========
seed workload workload shared paths  shared paths  mixed    mixed
     write    read     write         read          write    read
==== ======== ======== ============= ============= ======== ========
1    256.00   250.66   244.77        243.49        256.00   254.74
2    256.00   253.86   245.33        244.61        256.00   253.99
3    256.00   253.36   247.37        246.02        256.00   253.55
4    256.00   254.65   252.80        250.07        256.00   254.15
5    256.00   252.58   252.95        249.38        256.00   251.92
6    256.00   250.07   252.42        249.85        256.00   251.79
7    256.00   253.24   247.06        246.34        256.00   252.89
8    256.00   250.63   249.57        245.84        256.00   251.70
9    256.00   252.11   245.49        245.49        256.00   253.14
10   256.00   252.48   249.72        246.71        256.00   252.95
11   256.00   251.64   249.19        247.09        256.00   251.86
12   256.00   253.77   250.57        247.91        256.00   254.24
mean 256.00   252.42   248.94        246.90        256.00   253.08
==== ======== ======== ============= ============= ======== ========

Our build of the workload run without a seed gives 256.00 and 253.08. The
sign-off's bench check of R19 gives 256.00 and 252.95 on the same RTL and
testbench, built with its own Verilator options; we did not trace the
difference. Every
workload and mixed window wrote a cell in every cycle. With shared paths the
pool wrote 7,807 to 8,068 cells in each window of 8,165 cycles, since units
that share a queue wait for one another; the testbench checks a write in every
cycle only where no two units share a queue.
