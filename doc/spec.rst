Huasco-SW specification
=======================

Huasco-SW is the transport-layer packet switch of a USB4 dock router. Three
USB4 lane adapters and three protocol adapters (PCIe, USB3, DisplayPort) send
128-bit packet streams in on the west edge. We cut each packet into 32-byte
cells, look up its path, keep the cells in a shared pool of 1,024 cells,
schedule them per egress adapter against link credits, and send them out on
the east edge. The level is ``huasco_sw``, one flat block in ASAP7 with nine
SRAM macros, closed at a 1.0 GHz core clock.

The core writes one cell and reads one cell in every core cycle, 256 Gb/s in
each direction. The adapters together offer 288 Gb/s (three lane adapters at
64 Gb/s and three protocol adapters at 32 Gb/s), so the pool, not the ports,
sets the throughput.

Ports, registers and their ordering rules are in the interface document. This document covers function, units, memories,
clocks, resets and the floorplan.

Adapters and sizes
------------------

========= ======= ============ ============
index     name    port clock   port rate
========= ======= ============ ============
0         lane0   ``lane_clk`` 500 MHz
1         lane1   ``lane_clk`` 500 MHz
2         lane2   ``lane_clk`` 500 MHz
3         pcie    ``prot_clk`` 250 MHz
4         usb3    ``prot_clk`` 250 MHz
5         dp      ``prot_clk`` 250 MHz
========= ======= ============ ============

``PATHS`` is the number of path queues per egress adapter (8 to 20). Queue
``q = adapter * PATHS + path`` numbers the 6 x ``PATHS`` queues from 0.

Packets
-------

A packet starts with its 32-bit header in ``data[31:0]`` of its first beat:

=========== ======= ===================================================
bits        field   use
=========== ======= ===================================================
31:28       PDF     carried unchanged
27          SuppID  carried unchanged
26:16       HopID   input HopID on ingress, output HopID on egress
15:8        Length  payload bytes, 0 to 255
7:0         HEC     CRC-8 of bits 31:8
=========== ======= ===================================================

The HEC is the CRC-8 with generator x^8 + x^2 + x + 1 and a zero start value,
taken over header bits 31 down to 8, most significant bit first. Payload byte
``k`` of a packet is byte ``(4 + k) mod 16`` of beat ``(4 + k) / 16``, and byte
``i`` of a beat is ``data[8i+7:8i]``.

A packet holds ``4 + Length`` bytes, so it takes ``ceil((4 + Length) / 16)``
beats (1 to 17) and ``ceil((4 + Length) / 32)`` cells (1 to 9). A cell is two
beats, the even beat in bits 127:0 and the odd beat in bits 255:128. Bytes of
the last beat beyond ``4 + Length`` are zero on egress.

The header's Length is authoritative. A packet is complete at the beat that
reaches its Length, with or without ``eop``, and its last cell goes on at once.

* A packet whose ``eop`` comes early is padded with zero bytes up to its
  Length, and the pad is counted.
* Beats after the one that completes the Length are accepted and dropped up to
  ``eop``, and the truncation is counted.
* A beat with ``sop`` inside a packet ends the packet as an early ``eop`` would,
  and starts the next one.
* A beat without ``sop`` outside a packet is accepted and discarded, and is not
  counted.
* A packet that reaches its Length without ``eop`` and is followed by a beat
  with ``sop`` counts as neither padded nor truncated.
* Pads and truncations are counted only for packets that are forwarded.

A packet is dropped whole and counted by reason when:

=================== ====================================================
reason              case
=================== ====================================================
``hec``             the header's HEC is wrong
``hopid_range``     the input HopID is 32 or more
``entry_invalid``   the table entry of ``{adapter, HopID[4:0]}`` is not valid
``route``           the entry names an adapter above 5 or a path of ``PATHS`` or more
=================== ====================================================

A packet that meets several cases is counted once, under the first of them in
the table.

Units and data flow
-------------------

=================== ============== ===========================================
unit                clock          function
=================== ============== ===========================================
``clock_unit``      ``core_clk``   dividers with sync-strobe restart, phase
                                   enables, scan clock muxes, reset sequencing
``ingress_port`` x6 lane or prot   port registers and ``in_ready``
``ingress_unit`` x6 ``core_clk``   beat capture, header check, lookup request,
                                   cell assembly, pad and truncate, two-cell
                                   FIFO
``hopid_unit``      ``core_clk``   table lookup, one a cycle, entry valid bits
``buffer_manager``  ``core_clk``   admission, joint arbiter, pool, links, free
                                   rows, descriptors, per-queue state
``scheduler`` x6    ``core_clk``   WRR over four groups, round robin over
                                   paths, credit counters
``egress_unit`` x6  ``core_clk``   two contexts, head and cell reads, cell
                                   FIFO, serialization to beats
``egress_port`` x6  lane or prot   port registers
``credit_port`` x6  lane or prot   credit return registers
``ahb_slave``       ``hclk``       AHB-Lite decode and the request side of the
                                   handshake
``config_regs``     ``core_clk``   registers, statistics and snapshot, table
                                   access
=================== ============== ===========================================

A beat moves on an ingress port when ``valid`` and ``ready`` are both high at a
rising edge of its port clock. The ingress unit checks the header, asks the
HopID unit for the route and rewrites HopID and HEC. It assembles the packet
into cells in a two-cell FIFO and offers each complete cell, with its queue,
to the buffer manager. The buffer manager admits a packet at its first cell,
writes its cells into the pool and links them into the path queue. The
scheduler of each egress adapter picks a path that has a waiting packet and a
credit, and an egress context reads that packet cell by cell and sends it out
as beats.

Pool and queues
---------------

The pool is four banks of 256 rows (fakeram7_256x256), each with one port that
does one read or one write a cycle. A cell's address is ``{bank[1:0],
row[7:0]}``. A path queue is a linked list of cells in the order they were
written, across packets.

Each core cycle the joint arbiter grants at most one read and one write. The
read goes to the bank of the cell that the chosen egress context needs. The
write takes a free row in any other bank that has one, the bank with most free
rows first. A write therefore waits only when every free row lies in the bank
being read, which cannot last, since the write then gets the next cycle in
which the read is idle or in another bank.

Free rows are held as a bitmap of 1,024 flops, one per cell, all free after
``core_rst_n``. A write clears the row's bit and a read sets it again.

Links are 14 bits: the next cell's address and, where the next cell starts a
packet, that packet's cell count. They are kept four to a 64-bit word in two
fakeregfile_128x64 macros, one for the cells of banks 0 and 1 and one for
banks 2 and 3 (word ``{bank[0], row[7:2]}``, field ``row[1:0]``, written with
the mask). The link of cell ``c`` is written when the next cell of its queue is
written.

Per path queue we keep in flops:

================= ====================================================
state             meaning
================= ====================================================
``unread``        cells written and not yet granted for reading
``waiting``       packets whose first cell is written and that are not picked
``busy``          a packet of the queue is picked and its last cell not yet granted
``head_pending``  a head descriptor write for the queue is queued
``drained``       the queue holds no cell and its head descriptor is stale
``open``          an ingress packet for the queue is admitted and not complete
================= ====================================================

The head descriptor (one fakeregfile_128x64, word ``q``) holds the address
and cell count of the first cell of the queue's oldest unpicked packet. The
tail descriptor (one fakeregfile_128x64, word ``q``) holds the address of the
queue's last written cell.

Queue rules:

* ``core_rst_n`` sets every ``drained`` flag and clears the counters, so no
  memory needs an initialization walk.
* The first cell of a packet, written into a drained queue, queues a head
  write of its own address and cell count, and clears ``drained``. Written into
  a queue that is not drained, it writes the link of the tail cell with its
  address and cell count.
* Any other cell writes the link of the previous cell with its own address.
* An egress context may read a cell that is not the last of its packet only
  when ``unread`` is at least 2, so its link is written. It may read the last
  cell of its packet when ``unread`` is at least 1.
* Reading the last cell of a packet with ``unread`` at 2 or more queues a head
  write of that cell's link. With ``unread`` at 1 it sets ``drained``, and the
  next first cell writes the head instead.
* A queue is eligible for a pick when ``waiting > 0`` and neither ``busy`` nor
  ``head_pending``. A path is therefore never picked twice for one head, and
  a head read always returns a written head.
* A cell's row is freed at the edge after the cell is granted for reading,
  and every read frees its row. A read of a queue's tail cell either sets
  ``drained`` or meets a first cell written in the same cycle, which does not
  link from it (rule below).
* When the first cell of a packet is written in the cycle in which the
  queue's last unread cell is granted for reading, the write treats the queue
  as drained and queues its own head write, and the read leaves ``drained``
  clear.
* A write reaches its bank no sooner after its grant than a read does, so a
  row freed by a read is never overwritten before the read has taken it.

Admission
^^^^^^^^^

Admission of a packet starts as soon as its first cell is being assembled and
routed, before the cell is complete. The packet is admitted when the queue is
not ``open``, the pool's unreserved free rows cover the packet's cells, and
``unread`` plus the packet's cells stays within the queue's cell limit. The
packet's cells are then reserved, and each write uses one reservation. A packet
that is not admitted waits in its ingress unit, which then holds its port. The
reservation lets every admitted packet complete, so an egress context that has
picked a packet under cut-through always gets all of its cells.

A refused packet keeps a claim on its queue and on its cells among the
unreserved rows, from its first refusal, whatever its reason, until it is
admitted. A packet of another ingress unit that holds no older claim is then
refused for that queue, and refused unless the unreserved rows cover its own
cells plus those of every older claim. A packet refused only because of an
older claim waits with a claim of its own, younger than that one. A waiting
packet is therefore admitted ahead of every packet of another unit that is
first refused, or first checked, after it:

* for the queue, once the packet open when it was first refused, and at most
  one packet of each unit that was already waiting for that queue, have had
  their last cells written, and ``unread`` leaves room for its cells;
* for rows, once enough rows are freed to cover its cells and those of the
  older claims.

A claim on rows holds while its packet waits only for the queue, so a packet
whose queue never drains (a path without credits at its cell limit) keeps its
cells from every other unit until the limit or the credits change.
``core_rst_n`` clears every claim.

Admission checks one packet a cycle. Among the units to check, a unit with a
complete first cell goes first, then a lane unit whose first cell is half
assembled and routed, then the others (protocol units assembling a first cell,
and next packets behind a last cell), round robin within each. A first cell or
next packet is a candidate from the cycle of its lookup response, with the
queue of that response (``cell_routed``, ``next_routed``), so an uncontended
first cell is checked in the cycle before it completes and written as it
completes. A first cell that is already complete in its response cycle ranks
with the complete cells in that cycle (``cell_routed_full``).

The HopID unit serves the lane units' lookups ahead of the protocol units'. A
protocol request that has lost two cycles joins the lane requests in the round
robin, so no request waits for ever. A lane unit's first cell completes two
cycles after its first beat and a protocol unit's four, so a late lookup
delays the first write of a lane unit but seldom that of a protocol unit. With
every lane unit asking in every cycle (one-beat packets on all three lane
ports), a protocol request loses at most seven cycles (two before it joins,
then at most five grants to the other units of the round robin), plus one for
each AHB access to the table in that time.

Two further rules keep the write port busy when several units turn to new
packets at once.

* An ingress unit can have its next packet admitted while the last cell of its
  current packet waits to be written. The unit offers the next packet
  (``next_early``, ``next_queue``, ``next_ncells``) when its cell register
  holds a last cell and the head of its beat store is a routed first beat of
  another queue that is not dropped, also in the cycle in which that beat's
  lookup response arrives. The admitted next packet (``admitted_next``)
  becomes the current one at the edge that takes the last cell, or at once if
  the last cell was taken between the choice and the commit. Its queue tail is parked (``next_previous``) until
  the last cell ahead of it is written, since that write still links from the
  cell before it.
* A unit's packet may follow its own packet on the same queue without waiting
  for ``open`` to clear, unless another unit holds an older claim on that
  queue. In the cycle in which the tail descriptor of the unit's last cell on
  that queue is written, the check passes the queue. The tail read in that
  cycle returns the old word, so the tail being written is forwarded
  (``committed_chained``). ``unread`` already counts the last cell, since it
  rises at the edge of the cell's write, one edge before the tail write. No
  other unit can be admitted to the queue in that cycle, because ``open`` is
  still set for it, and in the next cycle the queue is compared with the packet
  admitted at the last edge.

A next packet for the queue of the current packet is not offered, because
that queue stays ``open`` until the last cell is written. A unit whose cell is
held in the write bus register is not checked at all. A packet admitted early
holds its reserved rows a few cycles longer, which the unreserved count
covers.

Egress contexts
^^^^^^^^^^^^^^^

Each egress unit has two contexts. A free context takes a pick from the
scheduler, asks for the queue's head descriptor, and then waits for its turn.
Contexts send their packets in pick order. The active context requests its
cells one at a time, and each grant returns the cell's link two cycles later
and its data some cycles after that. The request for the next cell goes out in
the cycle in which its link returns, so a context can read a cell every second
cycle. A request is made only when the cell FIFO has room for the cell. The
second context does its pick and head read while the first sends, so a packet
of another queue starts without a gap. The next packet of the same queue is
picked only after the last cell of the current one is granted and its head
written (Pool and queues), so after a short packet it can start some port edges
late.

Head reads are arbitrated over the six egress units (round robin), since the
head descriptor has one read port. A context that loses holds its request, its
credit already taken. Head writes go through a four-entry queue, since both the
ingress side (first cell into a drained queue) and the egress side (end of a
packet) write heads. At most one head write is queued per packet, so the rate
stays within one a cycle.

Sustained rates
^^^^^^^^^^^^^^^

Under the workload all six ingress ports are saturated with packets of Length
252 (eight cells), sent to the egress adapters in proportion to their port
rates. Each ingress unit has a path of its own at each egress adapter, so no
two units share a queue. The ports offer 1.125 cells a cycle, and the pool
writes one. Each lane egress adapter then receives 2/9 of a cell a cycle
against a port that drains 1/4, and each protocol adapter 1/9 against 1/8, so
every egress port is loaded at 8/9.

* One context reads a cell every second cycle (grant, link two cycles later,
  next request), twice a lane port's rate. Data reach the egress FIFO five
  cycles after the grant.
* A lane FIFO of four cells holds 16 cycles of port time against about 7 for
  the loop and the read latency, so it covers 9 cycles of arbitration wait. A
  protocol FIFO of three cells covers 17.
* When all six units request, the read round robin gives each 1/6 of the reads,
  less than a lane port drains and more than a protocol port does. A lane unit
  catches up once the protocol FIFOs are full.

A read is lost in a cycle in which every adapter with cells in the pool has a
full FIFO, and this can happen whenever those adapters drain less than one cell
a cycle together (the three lane ports and ``dp`` drain 0.875). Since writes go
on at one a cycle, each lost read adds a cell to the pool's backlog for good,
and the reads of a window are its writes less the backlog's growth. A read in
every cycle of a long window would need the backlog constant to the cell,
which takes egress storage of the order of each adapter's random walk of
arrivals (about 100 to 200 cells per adapter for an 8,000-cycle window), far
beyond the FIFOs. The workload's read figure therefore stays below 256 Gb/s.

A write is lost only in a cycle in which no ingress unit has an admitted
packet with a cell ready. The admission rules for next packets, own queues,
routed packets and the check order, and the lookup order (Admission), keep a
write in every cycle while no two units share a queue, with the workload and
with packets of 1 to 8 cells. This rests on simulation, not on a proof that
covers every order in which units can start packets. Units that share a queue
wait for one another (interface, Where requests meet), so with the path at
each egress adapter chosen at random the workload writes less.

Figures from the testbench built with the sign-off's Verilator options, the
workload over its seeds 1 to 12 with a window of 8,000 cycles each, and the
mixed test over seeds 1 to 200 with 12 windows each (run record Admission order,
credits owed and the write rate, section Lookup order and complete routed
cells):

============================================= ======= ======= =======
figure (Gb/s)                                 lowest  mean    highest
============================================= ======= ======= =======
workload, write                               256.00  256.00  256.00
workload, read                                250.07  252.42  254.65
packets of 1 to 8 cells, write                256.00  256.00  256.00
packets of 1 to 8 cells, read                 247.94  252.97  255.59
workload with paths chosen at random, write   241.01  248.85  253.86
============================================= ======= ======= =======

Scheduler
---------

Each egress adapter has its own scheduler over its ``PATHS`` paths. A path
belongs to one of four groups and has a count of credits owed (Credits). A
path is eligible when its queue is eligible and it owes fewer credits than its
credit limit. In each cycle in which a context is free and a path is eligible,
the scheduler picks exactly one path, which then owes one credit more. The
pick, the owed count and the queue's ``busy`` flag all take effect at the same
clock edge, so the next cycle's pick sees them.

Groups are served by weighted round robin. The scheduler stays on a group for
up to its weight in picks, while that group has an eligible path, and then
moves to the next group after it, cyclically (group 3 is followed by group 0),
that has an eligible path, or to the same group again if no other has one. A
group of weight 0 is never served. Within a group, paths are served round robin
from the one after the last picked. After ``core_rst_n`` a turn of group 3 is
open with no pick made, and the round robin of each group starts at its lowest
path.

Credits
^^^^^^^

The scheduler keeps for each path the credits owed, the picks not yet
returned. A path can be picked only while owed is below its ``credit_limit``.
A credit return names one path of its egress adapter and lowers owed by one.
A return is ignored when nothing is owed, so returns never raise the credits
above the limit. Returns for a path of ``PATHS`` or more are ignored too.

A PATH write changes the limit only. What is owed is kept, also when it is
above the new limit, so a lowered limit takes effect as credits return, and
the path is picked again once owed is below the new limit. A pick, a return
and a PATH write in one cycle all apply. Owed becomes owed + pick - return,
with the return ignored when nothing is owed, and is then compared with the
new limit.

After ``core_rst_n`` every limit and every owed count is zero, so returns are
ignored until credits are owed, and the first limit written is the path's
count. Software writes a path's first limit after ``core_rst_n`` only when the
egress adapter has emptied that path's buffers and every credit it owes has
returned.

Pipeline and latencies
----------------------

The first beat of a packet, from an idle lane port to an idle lane egress,
takes the steps below, counted in core edges from the lane edge that accepts
beat 0 (a two-beat, one-cell packet). The table was read from a simulation of
the RTL. With one packet in an idle switch the admission claims and the check
order change no step of it.

==== =======================================================================
edge step
==== =======================================================================
0    lane port register takes beat 0
1    core crossing register takes beat 0, lookup granted at once
3    lookup response, header rewritten, routed first cell offered to the
     admission; beat 1 in the core
4    admission check and tail descriptor read
5    write grant (cell taken into the write bus register)
7    queue ready, scheduler pick and credit decrement
8    head descriptor read granted
10   head descriptor returned
11   read grant
16   read data at the egress unit
18   lane port register takes beat 0 at the next lane edge (``out_valid`` high)
20   the adapter samples ``out_valid`` with ``sop``
==== =======================================================================

That is 20 core cycles against the limit of 20. The read data wait one cycle
for the lane edge at 18, so one core cycle of the path is spare, but the port
sees no margin. The testbench measures it for a one-cell and a nine-cell
packet (``+test=latency``). The pick and its credit decrement complete in one
core cycle (edge 7).

Clocks
------

============= ================= ========== ====================================
clock         source            frequency  use
============= ================= ========== ====================================
``core_clk``  port              1.0 GHz    every core register, SRAMs, dividers
``lane_clk``  core / 2          500 MHz    lane port registers
``prot_clk``  core / 4          250 MHz    protocol port registers
``hclk``      port              200 MHz    AHB slave
``scan_clk``  port              100 MHz    every register in mode ``shift``
============= ================= ========== ====================================

The dividers are one two-bit counter ``c`` on an early branch of ``core_clk``.
``lane_clk`` is ``~c[0]`` and ``prot_clk`` is ``c[1]``, each behind a clock
buffer and a scan clock mux, so their rising edges coincide at the step from
``c = 01`` to ``c = 10``. The counter is never reset. ``sync_strobe`` is
registered at core edge E0, the edge that samples it high. At E0+1 the counter
moves to ``11`` if it was ``10`` and to ``00`` otherwise, and at E0+2 it is
loaded with ``00``. No high or low phase is shortened. The first aligned rising
edge of both divided clocks is at E0+4, and lane edges follow every two core
cycles and prot edges every four. A strobe held for W cycles gives the first
aligned edge at E0+W+3. One strobe is needed after power-up, before
``core_rst_n`` is first released.

A copy of the counter on the balanced core tree gives the core-side phase
enables. ``lane_end`` and ``prot_end`` are high in the core cycle that ends
with a rising edge of that divided clock. The outputs ``lane_phase`` and
``prot_phase`` are those enables, registered, so they are high in the same
cycles.

Every crossing between a port register and the core is a single timed path of
one core cycle. A core register that captures a port register does so in the
core cycle after the port edge, with an enable from the phase, and a port
register captures a core register that was stable for the whole core cycle
before its edge. No crossing among the three clocks has a synchronizer, a
multicycle path or a false path. ``hclk`` crossings are covered under the AHB
interface.

Resets
------

``core_rst_n`` resets the core, lane and prot domains, and ``hresetn`` the AHB
domain. Each is taken through a two-flop synchronizer into its domain, so every
other register resets synchronously and can be a scan flop.

The reset of the core side is sequenced so that no port moves a transfer while
the logic behind it is in reset:

1. ``core_rst_n`` low is seen at the output of the core synchronizer at core
   edge S, two core edges after it falls.
2. Each port's reset register asserts at the first rising edge of its port
   clock at or after S+2 (P0, lane S+2 or S+3, prot S+2 to S+5). Every
   ``in_ready`` and ``out_valid`` is driven low at the next port edge (P0+1),
   so a transfer can still complete at that edge and none after it.
3. The core logic enters reset at S+12. By then every port has dropped
   ``ready`` and ``valid``.
4. When ``core_rst_n`` rises and the synchronizer shows it at edge R, the core
   logic leaves reset at R+12. Each port's reset register releases at the first
   edge of its port clock after R+12 (P1). ``in_ready`` and ``out_valid`` may
   be driven high from the port edge after that (P1+1), so the first transfer
   completes one port edge later. The flag behind STATUS bit 0 is set
   from S+1 to R+12.

``ready`` and ``valid`` change only at edges of their own port clock, so an
adapter that keeps running never samples them mid-change.

The minimum length of ``core_rst_n`` low is 8 core cycles (8 ns), which covers
the synchronizer and one prot port edge. A shorter pulse may be missed, or may
reset only part of the core. After the core logic leaves reset no walk is
needed, so the ports take beats from the first transfer that step 4 allows.

``core_rst_n`` alone keeps the dividers running, and the adapters keep their
phase. Packets in the pool are lost, and every credit limit and owed count is
zero until software writes the path limits again. The HopID entry valid bits
are cleared.

AHB accesses meet the core reset through the flag behind STATUS bit 0. The
core registers start no write from S+1 on, and every access that they complete
while the flag is set gets an error response. The AHB slave takes the flag
through its own two-flop synchronizer and sees each change two or three
``hclk`` edges after S+1 and R+12. While it sees the flag it answers every core
register access with an error, including one already waiting for the core, and
raises no new request.

An access in flight when ``core_rst_n`` falls therefore gets the core's response
only if that response reaches the slave before the flag does, and an error
otherwise. A write that ends with an error may still have been carried out, if
the core took it before S+1. The core logic reset at S+12 then clears it like
any earlier write, since every register and every HopID entry valid bit is
reset. When the core logic leaves reset it ignores a request that is still high
from before until the slave drops it. No access that ended with an error is
served after the reset, even when its request is still crossing as a short
reset ends, so a SNAPSHOT write ended this way leaves nothing latched. This
relies on the flag staying set for more than two ``hclk`` cycles. The minimum
length of ``core_rst_n`` gives that with margin, since the flag stays set 11
core cycles longer than the synchronizer shows the reset.

``hresetn`` alone resets the AHB slave. The core keeps switching. A request
that reached the core before ``hresetn`` asserted completes in the core, and
its response is discarded. The minimum length of ``hresetn`` low is 3 ``hclk``
cycles.

Modes
-----

In mode ``func`` ``scan_mode`` and ``scan_en`` are 0. In mode ``shift`` both
are 1, and the clock muxes put every domain on ``scan_clk``. The reset
synchronizers are held released while ``scan_mode`` is 1.
