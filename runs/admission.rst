Admission order, credits owed and the write rate
================================================

Four faults of release 1.2's function were seen in RTL simulation at the
ports, each with inputs that the interface document allows. The repair is in
commit 76b35ac, and the three layouts were laid out again from it (run R19).
The write rate with packets of 1 to 8 cells needed a second repair, in
commit 14739fa (section Lookup-time admission below, runs R20).

Faults
------

* Two packets for one queue. ``lane0`` sent 1,500 one-beat packets to
  ``lane2`` path 5 without a gap, and a ``lane1`` packet for the same queue
  came 200 cycles later. ``lane1``'s packet came out only after ``lane0``'s
  last one. Each time the queue closed, ``lane0``'s next packet passed by the
  own-queue rule, or, with the queue at its cell limit of 64, was the unit
  that happened to be checked when a read freed a cell. The choice of the unit
  to check kept no claim for a refused unit.
* A nine-cell packet at a full pool. Each freed row raised the unreserved
  count to one, and another unit's next one-cell packet took it, so the
  nine-cell packet was never admitted while that unit sent.
* A lowered credit limit. In the cycle of a PATH write the scheduler clamped
  the count owed to the new limit, so with 11 packets outstanding and a new
  limit of 2, each return was spent at once and 11 stayed outstanding.
* The saturated workload with packets of 1 to 8 cells. In about one window in
  four (5 of seeds 1 to 40 of the mixed test), one cycle had no pool write:
  two lane units turned to new packets while admission checked protocol units
  whose first cells were far from complete.

Fix
---

* A refused packet claims its queue and its cells among the unreserved rows
  until it is admitted. A packet of another unit without an older claim is
  refused for a claimed queue, and needs unreserved rows for its own cells
  plus those of every older claim. Claim age is one vector per unit.
* The check order puts lane units with half a first cell ahead of protocol
  units and of next packets behind a last cell.
* The scheduler keeps the count owed across a limit write and picks only while
  it is below the limit. The PATH credits field reads zero while more is owed
  than the limit.

The first trial of the claims stopped the incast run: all five waiting units
were refused on one queue, each blocked by a claim that its age vector called
older. A unit that had waited before kept its old bit in the vectors of the
units that were then younger, so two claims were each older than the other. A
new claim now clears its unit from every other vector.

The check order was tried alone against the claims alone. With the claims and
the release 1.2 order, mixed seed 4 still lost one write (255.96 Gb/s); with
the new order, seeds 1 to 13 wrote in every cycle.

Before and after
----------------

Testbench runs of the order, credits and mixed tests (own builds, one run at a
time), on release 1.2's RTL and on commit 76b35ac:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.2
     - repaired
   * - ``lane1`` behind ``lane0``'s stream, limit 64
     - 1,425 ``lane0`` packets ahead, out 10,316 cycles after its first beat
     - none ahead, out 300 cycles after its first beat
   * - same, limit 1,023
     - 1,425 ahead
     - none ahead, 300 cycles
   * - same, queue at its limit when ``lane1`` comes
     - 1,345 ahead
     - none ahead, 466 cycles
   * - nine-cell packet at a full pool
     - not out within the bound
     - out after 16 of the 22 cells left the pool
   * - limit 11 lowered to 2, all 11 returned
     - 22 delivered, 13 expected
     - 13 delivered
   * - mixed seed 4, window of 8,165 cycles
     - 255.96 Gb/s, one cycle without a write
     - 256.00 Gb/s
   * - workload read, no seed
     - 252.95 Gb/s
     - 253.08 Gb/s

All twelve runs of the bench pass on the repaired RTL in about 12 s
together. The figures over seeds are in the specification (Sustained rates)
and in ``runs/throughput.rst``.

What is left
------------

The review of the repair (design review, rows Q5 to Q11) left these open:

* A claimant whose queue never drains is checked in every round-robin turn and
  takes checks from the other units (Q6).
* One-cell packets on queues shared between units write less than one cell a
  cycle (Q7); with paths chosen at random the workload writes 244.77 to
  252.95 Gb/s.
* A claim keeps its rows while its packet waits for its queue (Q11).
* The testbench has no reset of an adapter alone (Q8), and no case with two
  claims on rows at once (Q5).

Lookup-time admission
---------------------

Release 1.6 still lost a pool write now and then with packets of 1 to 8
cells, each ingress unit on a path of its own, every port saturated and
groups drawn at random. In one-window runs of the mixed test on development
builds (seeds 1 to 540), 15 windows had one cycle without a write (255.96
Gb/s). In the sweep's build (``make mixed-seeds``, seeds 1 to 40 with 12
windows each) it was 14 of 480 windows.

A lane unit's first cell completes in the cycle after its lookup response,
when the lookup is granted as its first beat is captured. Release 1.6 offered
the routed first cell, or a routed next packet behind a last cell, to the
admission only one cycle after the response, from the stored flags, so the
cell was checked as it completed and written a cycle later. When two or more
units turned to new packets within a cycle or two, the admitted units could
run out of cells in that cycle.

The ingress unit now also offers the packet in the response cycle
(``cell_routed``, ``next_routed``), with the queue of the response
(``routed_queue``). With that alone, 5 of 1,000 one-window runs (seeds 61 to
1,060) still lost a write. In the traced one (seed 133), the lookups of
``pcie`` and ``usb3`` took the table in the two cycles before those of
``lane0`` and ``lane1``, whose first cells were then complete before they
were routed. A protocol unit's first cell completes four cycles after its
first beat, a lane unit's two, so the HopID unit now serves lane requests
first, and a protocol request that has lost a cycle joins them in the round
robin.

.. list-table::
   :header-rows: 1

   * - build and windows
     - release 1.6
     - response-cycle offer
     - and lane-first lookups
   * - development build, one window per seed
     - 15 of 540 lost a write
     - 5 of 1,000 (seeds 61 to 1,060)
     - 0 of 1,000 (seeds 1 to 1,000)
   * - sweep build, seeds 1 to 40 x 12 windows
     - 14 of 480
     - not run
     - 1 of 480 (seed 1 window 10); 2 of 2,400 over seeds 1 to 200 (also seed 123 window 12)
   * - sign-off's bench check, seed 1 x 10 windows
     - window 10 lost a write
     - not run
     - window 10 lost a write
   * - mixed read, development build, mean
     - 253.04 Gb/s (540 windows)
     - 253.05 Gb/s
     - 253.03 Gb/s

The workload over seeds 1 to 12 (``+test=workload +seed=N``, sweep build)
gives the same figures on every seed as release 1.6: write 256.00, read
250.07 to 254.65 (mean 252.42), and 252.95 without a seed, as in the
sign-off. With paths chosen at random (``+shared_paths``) it writes 241.01 to
253.86 Gb/s (mean 248.83), against 244.77 to 252.95 (248.94) before, since
the lookup order moves the traffic of units that share a queue.

The first beat, lane to lane, stays at 20 cycles: the write grant moves one
cycle earlier (edge 5), and the read data then wait a cycle for the lane edge
at the egress port.

What is still lost
^^^^^^^^^^^^^^^^^^

Seed 1, window 10, fails in the sign-off's build and in the sweep's. Traced in
the sweep's build with the cycle numbers of that run: ``pcie``, ``lane0``,
``lane1`` and ``lane2`` had the last cells of their packets taken at 129,772,
129,775, 129,776 and 129,777, and the lookups of their next packets were
granted at 129,774, 129,775, 129,776 and 129,773 (``pcie`` after a cycle's
wait). Each was offered in its response cycle and checked in the next.
``lane0`` was checked at 129,778, the cycle in which its first cell completed.
In that cycle ``lane2`` and ``pcie`` were admitted with their first cells
incomplete, ``usb3`` and ``dp`` had no cell, and ``lane1`` was not yet
checked, so no write was granted. With one lookup and one check a cycle, four
packet starts within four cycles leave the last of them a cycle or two late,
and the write is lost when no admitted unit holds a cell at that moment.

The bench's sign-off entry (seed 1, ten windows) was listed as a miss in
``signoff/pending``, with the netlist runs, coverage and the mutant draw that
need every run to pass, until the repair below.

Lookup order and complete routed cells
--------------------------------------

In the traced window, ``pcie``'s lookup had lost one cycle and then joined the
lane requests, and took the table from ``lane2``. ``lane0``'s first cell was
complete in its response cycle but still ranked with the half cells, so
``lane1``'s half cell could be checked ahead of it. Two changes, in commit
e1ed0e1:

* A protocol lookup joins the lane requests only after losing two cycles
  (``passed_twice`` in the HopID unit). A protocol unit's first cell
  completes four cycles after its first beat, so the wait seldom delays its
  write, and with one-beat packets on every lane port the wait is still at
  most seven cycles (specification, Admission).
* A first cell that is complete in its response cycle ranks with the complete
  first cells in that cycle (``cell_routed_full``, design review Q13).

=============================================== ================ ================
sweep build, seeds 1 to 200 x 12 windows        commit 14739fa   commit e1ed0e1
=============================================== ================ ================
windows with a lost write                       2 of 2,400       0 of 2,400
mixed write, lowest                             255.96 Gb/s      256.00 Gb/s
mixed read, lowest / mean / highest             248.25 / 252.98  247.94 / 252.97
                                                / 255.74         / 255.59
sign-off's bench entry (seed 1 x 10 windows)    window 10 lost   passes
                                                a write
=============================================== ================ ================

The sweep of e1ed0e1 ran with the testbench of commit dd19433 before it was
committed, whose lookup_busy test leaves the mixed test's traffic as it was. The workload over seeds 1 to 12 gives the same figures as before (write
256.00, read 250.07 to 254.65, mean 252.42), and with paths chosen at random
it writes 241.01 to 253.86 Gb/s (mean 248.85). The lane-to-lane first beat
stays at 20 cycles.

The change was reviewed against the requirements and the specification with
cases worked cycle by cycle and in simulation of a copy of the testbench. The
review found no fault in the change. It found that a lane packet that follows
three protocol one-cell packets by four or six cycles has its first beat after
22 core cycles, with this RTL and the one before it (design review Q16). The
limit of 20 cycles applies without contention, and here the lookups and the
write port are contended.

In the grade's sign-off of e1ed0e1 (R21), the mixed run passed on RTL and on
both netlists, coverage met its bars, and the mutant draw caught 26 of 30 and
met its bars. One survivor is new: ``after_last[5]`` inverted in the HopID
unit's round robin, which keeps ``dp``'s lookups behind the other units'
whenever the last unit served is below it. No run of that sign-off held the
lane units' lookups busy. The lookup_busy test (commit dd19433), added to the
sign-off's run of the phase test, catches it: the 1.0 GHz sign-off of R21
catches 27 of 30 and 20 of 20, with the three survivors of release 1.6.
