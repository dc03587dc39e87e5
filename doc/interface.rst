Huasco-SW interface
===================

This document gives every port and register of ``huasco_sw`` and the outcome
wherever two requests meet on one address or resource. The packet format and
the function are in the specification.

Parameters
----------

========= ======= ===================================================
name      default meaning
========= ======= ===================================================
``PATHS`` 8       path queues per egress adapter, 8 to 20
========= ======= ===================================================

Adapter ports
-------------

For each adapter ``A`` (``lane0``, ``lane1``, ``lane2`` on ``lane_clk``;
``pcie``, ``usb3``, ``dp`` on ``prot_clk``):

====================== ===== ==== ================================================
port                   dir   edge function
====================== ===== ==== ================================================
``A_in_data[127:0]``   in    west ingress beat
``A_in_valid``         in    west beat present
``A_in_sop``           in    west first beat of a packet
``A_in_eop``           in    west last beat of a packet
``A_in_ready``         out   west the switch takes a beat at this edge
``A_out_data[127:0]``  out   east egress beat
``A_out_valid``        out   east beat present
``A_out_sop``          out   east first beat of a packet
``A_out_eop``          out   east last beat of a packet
``A_out_ready``        in    east the adapter takes a beat at this edge
``A_credit_valid``     in    east one link credit returned at this edge
``A_credit_path[4:0]`` in    east path of the returned credit
====================== ===== ==== ================================================

The adapters' port clocks are ``lane_clk`` and ``prot_clk``, which the adapters
derive from ``core_clk`` with the same restart on ``sync_strobe``. Every port of
an adapter is sampled and driven at the rising edges of its port clock only, and
each core cycle in which ``lane_phase`` (``prot_phase``) is high ends with such
an edge.

* A beat moves on an ingress port at an edge where ``valid`` and ``ready`` are
  both high. ``ready`` may fall while ``valid`` is high. Beats of one adapter
  are taken in order. ``valid`` low between beats of a packet is allowed.
* A beat moves on an egress port at an edge where ``valid`` and ``ready`` are
  both high. ``out_valid`` may be low inside a packet, when the switch cuts
  through ahead of the ingress. ``out_data``, ``out_sop`` and ``out_eop`` hold
  while ``out_valid`` is high and ``out_ready`` is low.
* A credit return moves at every edge with ``credit_valid`` high, one credit
  each, and there is no ready. A return for a path of ``PATHS`` or more is
  ignored.
* After ``core_rst_n`` falls, every ``in_ready`` and ``out_valid`` is driven
  low at the fourth rising edge of its port clock at the latest (the exact edge
  is in the specification, Resets), before the core logic enters reset. A
  transfer can still complete at that edge, and none completes after it until
  the core logic has left reset.
* The port registers start in an unknown state, so ``in_ready`` and
  ``out_valid`` are undefined from power-up until the first ``core_rst_n``
  assertion has brought them low as above. Until then an adapter must keep
  its own ``valid``, ``ready`` and ``credit_valid`` low and ignore the port
  outputs.

North edge
----------

================== ===== ===================================================
port               dir   function
================== ===== ===================================================
``core_clk``       in    core clock, 1.0 GHz
``hclk``           in    AHB clock, 200 MHz, asynchronous to ``core_clk``
``scan_clk``       in    scan shift clock, 100 MHz
``core_rst_n``     in    reset of the core, lane and prot domains, low active, asynchronous
``hresetn``        in    reset of the AHB domain, low active, asynchronous
``sync_strobe``    in    divider restart, on ``core_clk``
``lane_phase``     out   high in each core cycle that ends with a ``lane_clk`` rising edge
``prot_phase``     out   high in each core cycle that ends with a ``prot_clk`` rising edge
``ahb_*``          both  AHB-Lite slave on ``hclk``, below
``scan_mode``      in    1 in test
``scan_en``        in    1 while the chains shift
``scan_in[15:0]``  in    chain inputs
``scan_out[15:0]`` out   chain outputs
================== ===== ===================================================

``sync_strobe`` must be high for one core cycle at least once after power-up and
before ``core_rst_n`` is first released. With the strobe sampled high at core
edge E0, the first aligned rising edge of both divided clocks is at E0+4, and
``lane_phase`` and ``prot_phase`` are valid in every core cycle from the one
that ends at E0+3. A later strobe may be given only while the switch is empty
and no ``in_valid`` or ``credit_valid`` is high. The phases then restart as
above.

AHB-Lite slave
--------------

======================= ===== ==================================================
port                    dir   function
======================= ===== ==================================================
``ahb_hsel``            in    slave select
``ahb_haddr[11:0]``     in    byte address
``ahb_htrans[1:0]``     in    NONSEQ (2) or SEQ (3) start a transfer
``ahb_hwrite``          in    1 for a write
``ahb_hsize[2:0]``      in    must be 2 (32 bits)
``ahb_hwdata[31:0]``    in    write data, in the data phase
``ahb_hready``          in    the bus's ready
``ahb_hreadyout``       out   the slave's ready
``ahb_hrdata[31:0]``    out   read data
``ahb_hresp``           out   1 for an error response
======================= ===== ==================================================

A transfer starts in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high. ``hresetn`` is taken through a two-flop synchronizer,
so the slave leaves reset at the second ``hclk`` edge after ``hresetn`` rises.
A master starts its first transfer no earlier than the cycle after that edge. A
write is dropped, and never reaches a register, when ``hresetn`` falls before
the ``hclk`` edge that samples its ``ahb_hwdata``, the first edge of its data
phase. A write whose data were sampled completes in the core, as does any
access that reached the core before ``hresetn`` fell. Core register accesses
take wait states (``ahb_hreadyout`` low) while the request crosses to the core
and back. With ``hclk`` at 200 MHz and ``core_clk`` at 1.0 GHz, a core register
read takes three to six ``hclk`` wait states and a write six or seven, since a
write is held three cycles for the ``hresetn`` rule. An error is the usual
two-cycle response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both
high). The slave answers with an error for an ``ahb_hsize`` other than 2, an
address that is not in the map, a write to a read-only register, and any core
register while the core is in reset (specification, Resets).

Register map
------------

========================= ================== ====== =============================================
address                   name               access function
========================= ================== ====== =============================================
0x000                     ID                 RO     0x48535701
0x004                     STATUS             RO     bit 0 is 1 when the core is out of reset and bits 31:1 read zero, served on ``hclk``
0x008                     SNAPSHOT           WO     any write latches all statistics together, and a read returns zero and latches nothing
0x010                     CELLS_WRITTEN      RO     snapshot: cells written into the pool
0x014                     CELLS_READ         RO     snapshot: cells read from the pool
0x018                     CORE_CYCLES        RO     snapshot: core cycles since reset
0x01C                     DROP_HEC           RO     snapshot: packets dropped, bad HEC
0x020                     DROP_HOPID_RANGE   RO     snapshot: packets dropped, HopID 32 or more
0x024                     DROP_ENTRY_INVALID RO     snapshot: packets dropped, entry not valid
0x028                     DROP_ROUTE         RO     snapshot: packets dropped, adapter or path missing
0x02C                     PADDED             RO     snapshot: packets padded after an early ``eop``
0x030                     TRUNCATED          RO     snapshot: packets with beats dropped after their Length
0x034                     POOL_PEAK          RO     snapshot: most pool cells in use in one core cycle
0x100 + 4a                WEIGHTS            RW     WRR weights of egress adapter ``a`` (0 to 5)
0x400 + 4i                ROUTE              RW     HopID table entry ``i = {adapter[2:0], HopID[4:0]}``, adapter 0 to 5
0x800 + 128a + 4p         PATH               RW     configuration of path ``p`` of egress adapter ``a``
========================= ================== ====== =============================================

The counters are 32 bits, start at zero after ``core_rst_n`` and wrap. Reads of
0x010 to 0x034 return the values latched by the last SNAPSHOT write, or zero
when no SNAPSHOT write has completed since ``core_rst_n`` was released.

POOL_PEAK
^^^^^^^^^

========= ======== ===================================================
bits      field    meaning
========= ======== ===================================================
10:0      peak     most pool cells in use in one core cycle of the interval, 0 to 1,024
31:11     --       zero
========= ======== ===================================================

Firmware sets each path's ``cell_limit`` from this figure, which can reach
1,024 while ``cell_limit`` holds at most 1,023. A pool cell is in
use from the core edge at which its row is taken by a pool write until the
core edge at which the row is returned after the cell's pool read. The row is
taken at the edge after the write's grant, or later while the write waits for
a bank, and it is returned at the edge after the read's grant. The occupancy
of a core cycle is the number of cells in use during that cycle, so a cell
whose row is taken and another whose row is returned at one edge leave it
unchanged, and the cycle counts neither the one nor the other twice. No
transient value between the two is seen.

The occupancy equals ``CELLS_WRITTEN - CELLS_READ`` (both counted since
``core_rst_n``, modulo 2^32) in every cycle in which no cell has been granted
for writing or reading for the four cycles before, and no write waits for a
bank. Every read frees its row at the edge after its grant.

A SNAPSHOT write takes effect in one core cycle, the snapshot cycle, which
lies between the ``hclk`` edge that samples its ``ahb_hwdata`` and the edge at
which ``ahb_hreadyout`` rises for it.
The snapshot cycle belongs to two intervals. At its end the value latched for
reads is the most cells in use in any cycle from the first cycle of the
interval through the snapshot cycle itself, and the next interval starts with
the occupancy of the snapshot cycle. The first interval starts in the first
core cycle after the core logic leaves reset, when the pool is empty.

``core_rst_n`` clears both the running peak and the latched value. A core reset
in mid-interval therefore loses that interval, reads in reset get an error
response as for every core register, and a read after the reset and before
the next SNAPSHOT write returns zero. A SNAPSHOT write in flight at the core
reset that ends with an error leaves nothing latched, even when its request is
still crossing as a short reset ends. ``hresetn`` alone changes neither.

POOL_PEAK is read through the same held response register as the other core
registers, so it crosses to ``hclk`` with them. A write to 0x034 gets an error
response and changes nothing.

WEIGHTS
^^^^^^^

========= ======== ========= ===========================================
bits      field    reset     meaning
========= ======== ========= ===========================================
7:0       weight0  1         picks per turn of group 0; 0 never serves it
15:8      weight1  1         group 1
23:16     weight2  1         group 2
31:24     weight3  1         group 3
========= ======== ========= ===========================================

ROUTE
^^^^^

========= ========== ===================================================
bits      field      meaning
========= ========== ===================================================
10:0      out_hopid  HopID written into the forwarded header
13:11     adapter    egress adapter, 0 to 5
18:14     path       path of that adapter, below ``PATHS``
30:19     --         kept, no function
31        valid      entry valid; cleared by ``core_rst_n``
========= ========== ===================================================

The 256x32 table has no reset, so only the valid bits, held in 192 flops, are
defined after ``core_rst_n``. A write stores bits 30:0 in the table and bit 31
in the valid flop. A read returns the stored word with bit 31 from the flop. A
packet whose entry names adapter 6 or 7, or a path of ``PATHS`` or more, is
dropped with reason ``route``.

PATH
^^^^

========= ============ ====== ==============================================
bits      field        reset  meaning
========= ============ ====== ==============================================
5:0       credit_limit 0      link credits of the path
7:6       --           0
9:8       group        0      WRR group
15:10     credits      0      RO: ``credit_limit`` minus the credits owed, zero while owed is at or above the limit
25:16     cell_limit   64     most cells the queue may hold
31:26     --           0
========= ============ ====== ==============================================

The scheduler counts for each path the credits owed (picks not yet returned)
and picks the path only while owed is below ``credit_limit``. A return lowers
owed by one and is ignored when nothing is owed. A write changes the limit
only. What is owed is kept, also when it is above the new limit, so a lowered
limit takes effect as credits return. After ``core_rst_n`` limit and owed are
zero, so the first limit written is the path's count.

A packet with more cells than its queue's ``cell_limit`` waits in its ingress
unit, holding its port, until the limit is raised, so a queue that receives
packets needs a ``cell_limit`` of at least 9.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ROUTE write and a lookup of that entry in one cycle
     - The table port takes the AHB access in that cycle and the lookup waits
       one cycle, so the lookup sees the new entry.
   * - Credit return and a pick of the same path in one cycle
     - Both apply: owed + 1 - 1. A return with nothing owed is ignored, so
       the pick alone counts.
   * - PATH write and a credit return or pick of that path in one cycle
     - All three apply: owed + pick - return, the return ignored when nothing
       is owed. The write changes the limit only, and the count is then read
       against the new limit.
   * - Two packets for one queue, from two ingress units
     - The first admitted is written whole first. The other waits in its
       ingress unit with a claim on the queue, and no packet of another unit
       refused or first checked after it is admitted to the queue ahead of it
       (specification, Admission). The order between two first cells that
       arrive in one cycle is the admission order's and is free.
   * - A pool read and a pool write in one bank in one cycle
     - Never granted: the write goes to another bank.
   * - A link, head or tail descriptor read of a word written in the same
       cycle
     - The read returns the new value: the write is forwarded, or the read is
       held a cycle.
   * - AHB access while the core is in reset
     - Error response. ID and STATUS answer.
   * - AHB access in flight when ``core_rst_n`` asserts
     - The core's response if it reaches the slave before the reset flag, an
       error otherwise. A write ended with an error may have been carried
       out, and the core logic reset then clears it.
   * - AHB request still crossing when a short ``core_rst_n`` ends, SNAPSHOT
       included
     - Not served. The slave has already ended the access with an error, and
       the core ignores a request still high when its logic leaves reset. A
       SNAPSHOT latches nothing.
   * - AHB access in flight when ``hresetn`` asserts
     - The core completes it. A write takes effect; the response is
       discarded.
   * - SNAPSHOT write in the cycle a counter counts
     - The snapshot holds the counts up to the cycle before; the event counts
       afterwards.
   * - SNAPSHOT write in a cycle in which a pool row is taken or returned
     - POOL_PEAK latches the largest occupancy up to and including the
       snapshot cycle, whose occupancy already holds the change made at the
       edge that starts it. The next interval starts from that occupancy.
   * - Read of POOL_PEAK issued on AHB while a SNAPSHOT write is still in its
       wait states
     - AHB transfers are served one at a time in the order of their address
       phases, so the read returns the value that this SNAPSHOT latched.
   * - Two SNAPSHOT writes in a row on AHB
     - Each latches its own interval. The second interval is at least one
       core cycle long and holds at least the occupancy of the first snapshot
       cycle.
