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
