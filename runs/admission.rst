Admission order, credits owed and the write rate
================================================

Four faults of release 1.2's function were seen in RTL simulation at the
ports, each with inputs that the interface document allows. The repair is in
commit 76b35ac, and the three layouts were laid out again from it (run R19).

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
