Huasco-SW protocol models
=========================

We keep two Murphi models of the switch, checked with rumur. The credit loop
model follows packets and credits as messages between the ingress units, the
path queues, the scheduler, the two egress contexts and the egress adapter. The
buffer pipeline model follows the buffer manager cycle by cycle, with its pool,
link table, free-row bitmap, head and tail descriptors, per-queue flags,
admission reservation and head write queue. Both are cut to the smallest sizes
at which requests meet, and every idle field is left undefined to keep the
state space small.

``make model`` calls ``model/run.sh`` from the repository root. The script
generates each checker into ``build/model/``, compiles it with
``cc -O2 -mcx16 -pthread`` and runs it with two threads (``MODEL_THREADS``
changes that). A configuration is a copy of a model with some constants
changed. A configuration that must pass has to end with rumur's all-clear
(``No error found``). A configuration built on a known bad input has to fail
with the expected assertion, which shows that the check can fire. The script
exits non-zero when rumur or the compiler is missing, when a run does neither,
or when a constant it sets is not in the model. For liveness, rumur requires
that from every reached state some state in which every packet has been
delivered can still be reached. Every ``cover`` of the buffer pipeline model
must be hit, or the run fails.

Credit loop model
-----------------

The model (``model/credit_loop.m``) has one egress adapter with its scheduler,
its two egress contexts and its own adapter on the east side. Two ingress units
send packets of one or two cells to either path. A packet is admitted at its
first cell when its queue is not open and the queue's cells stay within the
cell limit. The queues keep ``unread``, ``waiting``, ``busy``,
``head_pending``, ``drained`` and ``open`` as the specification describes them,
with a head descriptor and a head write per queue. Cells of a queue sit in a
ring of slots, so the link of a cell is the next slot. The scheduler picks any
eligible path, takes one credit and sets ``busy``. A context reads the head,
waits for its turn and reads its cells under the ``unread`` rules. The adapter
buffers what it receives, consumes complete packets at any time and
returns one credit per port edge through a one-entry register with no ready.
A PATH write reloads the count once per run.

Each step is one rule, so two events of one cycle are covered by the two
orders of their rules. This gives exactly the outcomes in the interface
document's table for a PATH write in the cycle of a pick or a return.

============================ ======= ==============================
item                         model   design
============================ ======= ==============================
egress adapters              1       6
paths                        2       ``PATHS``
egress contexts              2       2 per egress unit
ingress units                2       6
packets per ingress unit     2       unbounded
cells per packet             1 or 2  1 to 9
credit limit                 2       up to 63
cell limit per queue         4       ``cell_limit``, 64 after reset
============================ ======= ==============================

The model checks the following:

* a packet never reaches the adapter while it holds ``credit_limit`` packets of
  that path (credit overrun)
* a credit return never finds the count at its limit, and the count stays in
  0 to the limit
* packets of a path reach the adapter in admission order, each exactly once
* a head read returns a head written since the previous head read of that queue
* a cell read finds a live cell of the picked packet
* at most one context holds a pick of a queue, and the older pick sends first
* every packet is delivered (liveness)

Decisions where the specification is silent:

* We read "every credit it owes has returned" as "every return has reached the
  scheduler", so the PATH write is not made while a return of the path sits in
  the credit port register.
* With both contexts free, the pick goes to the context whose turn it is, so
  the contexts alternate. Any choice that keeps pick order gives the same
  result.
* The specification ignores a return when nothing is owed. Without an adapter
  reset such a return can only come from a count that lost a packet, so the
  model treats it as an error. The constant ``RETURN_AT_LIMIT_FAILS`` turns the check off.

The model leaves out weighted round robin (any eligible path may be picked, so
every setting with no zero weight is covered), the other five egress units and
their head read arbitration (a head read may wait any time), timing between
steps, the pool and its banks, an adapter reset, a change of the limit, more
than one PATH write, and returns for a path of ``PATHS`` or more.

Buffer pipeline model
---------------------

The model (``model/buffer_pipeline.m``) has one rule per core cycle. It grants
at most one write and one read, makes the pick and the head read, and updates
every table at the edge. Every read in the cycle sees the state before the
edge, except where the interface document requires forwarding. A head or link
descriptor read of a word written in the same cycle returns the new word. Cells
reach the buffer manager from two ingress units at any time between edges, and
an offer is held until the cell is taken.

Per cycle the model makes these choices:

* which of the two offering ingress units gets the write, where one can be
  granted (round robin is one of the choices)
* whether the active context requests its next cell (the cell FIFO may be full)
* whether the scheduler picks, and which ready queue (a missing credit is a
  withheld pick)
* whether the egress unit wins the head read port

The write goes to a bank other than the read's, to the bank with most free rows
(the lower bank on a tie) and to its lowest free row. A first cell is admitted
when its queue is not open, the unreserved free rows cover its cells and
``unread`` stays within the cell limit. It then reserves its cells, and each
write uses one reservation. A first cell into a drained queue pushes its own
head into the head write queue and sets ``head_pending``. Any other write
writes the link of the tail cell. The tail descriptor and the link are written
in the grant cycle. Only the active context, the older pick, reads cells. A
non-last cell needs ``unread`` of at least 2 and a last cell at least 1. A read
frees the row at the grant. The head or link response may be used in the cycle
it arrives, two cycles after its grant, so a context can request its next cell
then. The last cell of a packet clears ``busy``. With ``unread`` of 2 or more it
sets ``head_pending`` at the grant, and its link enters the head write queue
with the link response. With ``unread`` at 1 it sets ``drained``. The head
write queue writes one entry a cycle and clears that queue's
``head_pending``. ``queue_ready`` is a register.

============================ ======= ==============================
item                         model   design
============================ ======= ==============================
banks                        2       4
rows per bank                2       256
queues                       2       6 x ``PATHS``
ingress units                2       6
egress units (contexts)      1 (2)   6 (12)
packets per ingress unit     2       unbounded
cells per packet             1 or 2  1 to 9
cell limit per queue         3       ``cell_limit``
head write queue entries     4       4
head and link latency        2       2 (``huasco_pkg``)
============================ ======= ==============================

Each cell in the pool carries a tag (queue, packet number, cell index, cell
count). The model checks the following:

* a row is written only when it holds no cell, and its free bit matches the pool
* a read finds the cell that the context expects (data, queue and cell index)
* packets of a queue start leaving in admission order
* a head read after a pick returns the first cell of the picked packet, and a
  head write-back carries a written link of a first cell
* a non-last cell is read only after its link is written
* the head write queue never overflows, and a queue never has two head writes
* reservations never exceed the free rows, and ``unread`` matches the pool
* every admitted packet completes (liveness)

The run must also reach a full pool, a write held because every free row lies in
the bank being read, an admission held by the reservation, two head writes
queued, both contexts holding a pick, and a first cell written in the cycle that
reads the last unread cell of its queue.

Decisions where the specification is silent:

* A first cell written in the cycle that grants the read of the last unread
  cell of its queue treats the queue as drained. The write queues its own head
  and clears ``drained``, and the read does not set it. See finding 2.
* ``queue_ready`` is loaded from the flags after the edge, so it includes the
  pick, the write and the head write of that edge. See finding 3.
* The pool is read and written at the grant. The model therefore assumes that
  a write reaches its bank no sooner after its grant than a read does, so that
  a row freed by a read grant is never overwritten before it is read, and the
  bank rule at the grant also holds at the macros.

The model leaves out the data latency and the cell FIFO (data is checked at the
grant), the four-link words and the write mask of the link macros, the two link
macros, credits and weighted round robin (a withheld pick stands for both), the
other egress units (a lost head read stands for them), header checks, drops,
resets and statistics. Its admission lets any unit whose first cell can be
written go first, so the claims and the check order of the specification
(Admission) are not modelled. Since every order is allowed, the run covers
them for safety, but it says nothing of their bound on waiting. Liveness as rumur checks it shows that completion can
always be reached, not that every fair schedule reaches it, so starvation of a
write by reads in one bank is not excluded by the run.

Results
-------

The figures come from one run of ``model/run.sh`` with two threads on the
shared build machine, rumur 2025.02.02. A failing run stops at its first error,
and its state count changes from run to run with the threads.

==================================== ================================== ======= =====
configuration                        result                             states  time
==================================== ================================== ======= =====
``credit_loop``                      passes                             397,942 9 s
``credit_loop_in_flight_load``       passes                             397,942 10 s
``credit_loop_load_limit``           fails as expected: credit return           < 1 s
                                     finds the count at its limit
``credit_loop_capped``               fails as expected: credit overrun          < 1 s
``credit_loop_unguarded``            fails as expected: credit overrun          < 1 s
``credit_loop_delta_unguarded``      passes                             397,942 10 s
``credit_loop_ungated``              fails as expected: stale head read         < 1 s
``buffer_pipeline``                  passes                             354,415 41 s
``buffer_pipeline_drain_at_start``   fails as expected: head read of            < 1 s
                                     a freed row
``buffer_pipeline_ready_lag``        fails as expected: head read of            < 1 s
                                     another packet
``buffer_pipeline_head_queue_1``     fails as expected: head write              < 1 s
                                     queue overflow
==================================== ================================== ======= =====

``credit_loop`` checks the specification's rule, in which a PATH write keeps
the credits owed, so a write of the same limit leaves the count as it was. The first version of the specification
loaded the count with the limit, and ``credit_loop_load_limit`` keeps that rule
as a configuration that must fail (finding 1). We also ran the buffer
pipeline model by hand with three rows per bank. It passed with 972,175 states
in 142 s and hit every cover. An earlier run with four rows per bank failed on
its covers, since eight rows never fill under a cell limit of 3 per queue.

Findings
--------

1. PATH write with a packet in flight
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification lets software write a path's limit once the adapter has
emptied its buffers and returned every credit it owes. A packet can still be
picked and not yet sent, since its credit is already taken. The write then
loads the full limit, and the count is one above what the adapter can take.
Shortened trace of ``credit_loop`` (path 0, limit 2):

==== ================================================== ===============
step event                                              credits
==== ================================================== ===============
1    packets A and B (one cell each) written for path 0 2
2    pick A into context 0, head read                   1
3    PATH write, the adapter being empty and owing none 2
4    A reaches the adapter, is consumed, credit returns 2, by the cap
==== ================================================== ===============

With the cap that the specification gives, ``credit_loop_capped`` continues to
the overrun. After the PATH write two more packets are picked (credits 1, then
0), and three packets reach the adapter against a limit of 2.
``credit_loop_unguarded`` shows the same overrun for a write at any time.

We propose that a PATH write loads the count with the new limit less the
packets of that path that are picked and whose first beat has not yet moved on
the egress port, and that a pick in the same cycle is counted among them.
``credit_loop_in_flight_load`` checks this and passes. The specification took
a simpler rule with the same effect: a PATH write moves the count by the new
limit minus the old one, so the credits outstanding at the adapter, picked
packets included, are kept. After a reset the limit and count are both zero,
so the first write loads the limit. In the model the limit does not change, so
the write leaves the count as it is, and ``credit_loop`` passes with it. A
change of the limit in traffic is not modelled.

In the top-level testbench, set path 0 of ``lane0`` to ``credit_limit`` 2 and
route a HopID to it. Hold ``lane0_out_ready`` low, send one one-cell packet and
wait until ``lane0_out_valid`` is high with ``lane0_out_sop``. Write PATH with
``credit_limit`` 2, send two more packets, raise ``lane0_out_ready`` and return
no credit. Under the proposed rule the adapter side must receive exactly two
packets, and the third only after one ``lane0_credit_valid`` for path 0. Under
the present text it receives all three.

2. First cell in the cycle that drains its queue
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The queue rules do not say what happens when a first cell is written into a
queue in the same cycle that the queue's last unread cell is granted for
reading. If both sides act on the flags before the edge, the read sets
``drained``, the write links the new cell from the freed tail cell, and no head
write is queued. The packet is lost and the next pick reads a stale head.
Shortened trace of ``buffer_pipeline_drain_at_start`` (queue 1):

===== ========================================== ============================
cycle event                                      queue 1 after the edge
===== ========================================== ============================
1     write A (one cell), queue drained          head write queued
2     head write of A                            head = A
3     pick queue 1                               ``busy``
4     head read returns A
6     read A (last, ``unread`` 1), and write     ``drained``, ``waiting`` 1,
      B (one cell) linked from the row of A      head = A, no head write
7     pick queue 1 (B)
8     head read returns the row of A, now free   error
===== ========================================== ============================

We decided that the write treats the queue as drained (``SAME_CYCLE_DRAIN`` is
``DRAIN_BY_WRITER``). It queues its own head and clears ``drained``, and the
read leaves ``drained`` clear. ``buffer_pipeline`` hits this case and passes.

In the top-level testbench, route ``lane0`` and ``lane1`` to path 0 of ``pcie``
with credits to spare. Send a one-cell packet on ``lane0``, then a one-cell
packet on ``lane1`` starting 0 to 8 lane cycles later, one run per offset, so
that one offset lands the second write in the read grant of the first. Both
packets must come out once each and in order, and a cover in the testbench on
the buffer manager must see the coincidence.

3. queue_ready loaded before the edge
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The units document calls ``queue_ready`` a register without saying which
values it is loaded from. Loaded from the flags before the edge, it is still
high in the cycle after a pick, so the other free context picks the same queue
again. The specification's scheduler section already requires the next pick to
see ``busy``. In the trace of ``buffer_pipeline_ready_lag`` a queue holds one
packet and is picked while both contexts are free. In the next cycle the stale
``queue_ready`` lets the other context pick it again with ``waiting`` at 0.
With two waiting packets the second pick would read the first packet's head.

We load ``queue_ready`` from the flags after the edge (``READY_SOURCE`` is
``READY_FROM_NEXT``).

In the top-level testbench, queue two one-cell packets on path 0 of ``lane0``
with ``credit_limit`` 0, then write PATH with ``credit_limit`` 2 so that both
contexts are free when the path becomes eligible. Exactly two packets must come
out, in order.

4. Head write queue depth
^^^^^^^^^^^^^^^^^^^^^^^^^

The head write queue can take two entries in one cycle, one from a first cell
into a drained queue and one from an end-of-packet write-back, and it writes
one a cycle. Since each queue has at most one head write pending, its occupancy
is bounded by the number of queues, not by four. With two queues the model
cannot exceed two entries, so we ran it with one entry
(``buffer_pipeline_head_queue_1``). The overflow comes in a cycle that pushes
the write-back of queue 0 and the head of a first cell into drained queue 1.
At full size the same pattern can repeat every cycle while the egress side ends
one-cell packets of backlogged queues and the ingress side writes one-cell
packets into empty queues, so four entries fill within a few cycles. This part
rests on reasoning, not on a run.

The model keeps four entries. We propose that the joint arbiter grants a write
that queues a head, or a read that ends a packet with ``unread`` of 2 or more,
only while the queue has an entry free for it, counting the write-backs still
in the link pipeline.

In the top-level testbench, hold every ``out_ready`` low and send two one-beat
packets (Length 0) to each of four paths of every egress adapter. Then raise
every ``out_ready`` in one cycle while the three lane adapters send one-beat
packets back to back to paths that are empty. Every packet must come out once
and in order per path, and an assertion bound to the buffer manager must never
see a push into a full head write queue.

Not checked
-----------

* The proposal of finding 1 is checked only in the credit loop model, without
  timing, and the egress unit's count of packets not yet started is not
  modelled at cycle level.
* Finding 4 at full size is not shown by a run.
* No model covers a reset of either side during traffic, a PATH write that
  changes the limit, or an adapter reset that drops packets.
* Fairness of the arbiters and the weighted round robin is not checked.
