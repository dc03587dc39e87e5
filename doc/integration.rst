Huasco-SW integration
=====================

``huasco_sw`` goes into the router top as one hard macro. The six adapters
connect on the west edge (ingress) and the east edge (egress and credit
returns), and the AHB bus, clocks, resets, ``sync_strobe``, the phase outputs
and the test ports on the north edge. Only ``core_clk`` (1.0 GHz), ``hclk``
(200 MHz) and ``scan_clk`` (100 MHz) enter the block. ``lane_clk`` and
``prot_clk`` are divided inside it, and each adapter divides its own copy from
``core_clk`` with the same restart on ``sync_strobe``.

The block is not signed off (see the README for the open items of the clean
run R14). These notes give what the top must do
and what it may assume. Port and register behaviour is defined in the
interface document, and function, clocks and resets in the specification.

Clocks
------

================ ============================ ====== ================= ============
clock            source                       period setup uncertainty hold
================ ============================ ====== ================= ============
``core_clk``     pin                          1.0 ns 30 ps             8 ps
``lane_clk``     ``core_clk`` / 2, inside     2.0 ns 60 ps             8 ps
``prot_clk``     ``core_clk`` / 4, inside     4.0 ns 120 ps            8 ps
``hclk``         pin, asynchronous to core    5.0 ns 150 ps            8 ps
``scan_clk``     pin, mode ``shift`` only     10 ns  300 ps            8 ps
================ ============================ ====== ================= ============

The uncertainties are those of ``constraints/clocks.sdc`` and
``constraints/scan_clock.sdc``, 3% of each period for setup. In mode ``func``
``scan_clk`` is held low, and in mode ``shift`` ``core_clk`` and ``hclk`` are
held low.

Clock insertion inside the block, from the ``core_clk`` pin to the registers
(run R14, ``make measure``):

========================= ================== ==================
domain                    SS                 FF
========================= ================== ==================
core registers            304.0 to 329.7 ps  182.8 to 201.5 ps
core, macro clock pins    304.0 to 322.0 ps  182.8 to 198.3 ps
lane registers            335.3 to 346.9 ps  197.6 to 207.8 ps
prot registers            381.7 to 387.7 ps  227.5 to 237.1 ps
``hclk`` registers        252.1 to 253.2 ps  154.3 to 155.5 ps
========================= ================== ==================

The exact arrival per corner is given in the Liberty views. Every insertion
and skew target of the block passes at both corners. The worst crossing skew
between a divided clock's port registers and the core registers is 78.2 ps at
SS (prot), against 80, between ``prot_clk`` port registers and the HopID
table's clock pin; it is 49.1 ps at FF.

Sync strobe and phase outputs
-----------------------------

The dividers are never reset, so only ``sync_strobe`` sets their phase. The
top must:

* drive ``sync_strobe`` high for at least one core cycle after power-up, and
  before ``core_rst_n`` is first released;
* deliver the same strobe, in the same core cycle, to the divider of every
  adapter, which must restart exactly as the block's divider does.

A later strobe may be given only while the switch is empty and no ``in_valid``
or ``credit_valid`` is high. The phases then restart as below.

With the strobe sampled high at core edge E0, the first rising edge common to
``lane_clk`` and ``prot_clk`` is at E0+4. Lane edges then follow every two
core cycles and prot edges every four. A strobe held for W cycles moves the
first common edge to E0+W+3. No high or low phase of a divided clock is
shortened by a strobe.

``lane_phase`` (``prot_phase``) is high in each core cycle that ends with a
rising edge of ``lane_clk`` (``prot_clk``). Both outputs are valid from the
core cycle that ends at E0+3. They are the top's only view of the block's port
edges.

Timing the adapter ports
------------------------

Only ``core_clk`` enters the block, so the Liberty views relate every adapter
port to the ``core_clk`` pin, and a path between an adapter and the block would
be checked against one core cycle (1 ns), although the block samples and
drives its adapter ports only at port edges (design review, R9). The hand-off
SDC of mode ``func`` therefore generates ``lane_clk`` (divide by 2) and
``prot_clk`` (divide by 4) from ``core_clk`` at the block's clock pin and puts
each port's budget on its own clock. A ``pcie`` input is then checked over 4 ns
at the core edges at which ``prot_clk`` rises.

The same pin carries all three clocks, so every port is also checked against
the two clocks that are not its own. Multicycle paths give those checks the
port's own period, and they have no false path and no clock group:

=========================== ============================ ======================
ports                       checked against              exception
=========================== ============================ ======================
lane inputs                 ``core_clk`` capture         setup 2, hold 1 (end)
lane outputs                ``core_clk`` launch          setup 2, hold 1 (start)
protocol inputs             ``core_clk`` capture         setup 4, hold 3 (end)
protocol inputs             ``lane_clk`` capture         setup 2, hold 1 (end)
protocol outputs            ``core_clk`` launch          setup 4, hold 3 (start)
protocol outputs            ``lane_clk`` launch          setup 2, hold 1 (start)
=========================== ============================ ======================

The capture enable of each is the port edge itself. The block samples a lane
input and changes a lane output only at the core edges where ``lane_clk``
rises (``lane_phase`` high in the cycle before), and a protocol port only
where ``prot_clk`` rises. A check against the other clock also takes that
clock's uncertainty, so two clock pairs carry the launching clock's setup
uncertainty instead (``lane_clk`` to ``prot_clk`` 60 ps, ``core_clk`` to
``lane_clk`` and ``prot_clk`` 30 ps). The other pairs are as tight as the
port's own check. At the scratch top this form gave exactly the slack of every
port that one clock per port, with the other pairs false, gives (both read on
the Liberty of run R7, SS and FF).

* The launching and capturing edges are those that end a high cycle of
  ``lane_phase`` or ``prot_phase``. The top's testbench must assert that every
  rising edge of each adapter's port clock falls at the end of a phase-high
  cycle and at no other core edge.
* An adapter that runs on ``core_clk`` itself can use ``lane_phase`` or
  ``prot_phase`` as its register enable, and sees the same edges.
* Inside the block these crossings are single-cycle paths between the port
  registers and the core registers, with no exception.

The scratch top of ``make check-views-timing`` reads each Liberty with its
mode's hand-off SDC and the abstract, finds no unconstrained port, and times
every port against its budget with the adapter registers clocked at the
block's mean register arrival. Every port meets its budget at SS and FF in
both modes. The Liberty's arcs agree with flat timing of the routed block
within 0.001 ps at the inputs and 0.08 ps at the outputs (run R11b, run record
*Hand-off views*, section Timing views). Each output has one clock-to-output
arc, the longest path, so the top's hold checks do not see the shortest, which
is up to 85 ps earlier at SS (``ahb_hresp``).

Power-up
--------

The port registers start in an unknown state, so ``in_ready`` and
``out_valid`` mean nothing until the first core reset has reached each port.
Until then every adapter keeps its ``valid``, ``out_ready`` and
``credit_valid`` low and ignores the block's outputs (interface document,
Adapter ports). The sequence below is the one that the gate-level reset run
applies:

1. Start ``core_clk`` and ``hclk`` with ``scan_mode``, ``scan_en`` and
   ``scan_clk`` at 0, and both resets high.
2. Give one ``sync_strobe`` (edge E0). The phase outputs are valid from the
   cycle that ends at E0+3.
3. Hold ``core_rst_n`` low for at least 8 core cycles and ``hresetn`` for at
   least 3 ``hclk`` cycles. Once ``in_ready`` and ``out_valid`` are low at a
   port (below), its adapter may leave its idle state.
4. Release both resets. The core logic leaves reset at R+12 (R is the edge at
   which the core synchronizer shows the release), each port at its first port
   edge after R+12, and ``in_ready`` and ``out_valid`` may be driven high from
   the port edge after that. The AHB slave leaves reset at the second ``hclk``
   edge after ``hresetn`` rises, and a master starts no earlier than the next
   cycle.
5. Software polls STATUS bit 0 until it reads 1, then writes the ROUTE
   entries, WEIGHTS and PATH registers (credit limits below), and traffic can
   start.

Core register accesses take the wait states given in the interface document
(AHB-Lite slave), and ``ahb_hsize`` must be 2.

Credit limits
-------------

The block counts for each path the credits owed (picks not yet returned) and
picks the path only while owed is below its limit. A return lowers owed by one
and is ignored when nothing is owed. After ``core_rst_n`` every limit and
every owed count is zero, so returns are ignored until credits are owed, and
the first limit written is the path's count.

Software writes a path's first limit after ``core_rst_n`` only when the egress
adapter has emptied that path's buffers and every credit it owes has
returned. Otherwise the switch starts with full credits while the adapter
still holds packets, and overruns it (design review, P3). Later writes may
come in traffic. A write changes the limit only and keeps what is owed
(design review, M1), so a lowered limit takes effect as credits return.

After a reset of the adapter alone, the adapter returns one credit for each of
its buffers on every path. Returns beyond the credits owed are ignored, so
each count goes back to its limit.

``credit_limit`` is 6 bits (0 to 63). Returns for a path of ``PATHS`` (8) or
more are ignored.

Pool occupancy peak
-------------------

The block has ``POOL_PEAK`` (0x034, read-only), the most pool
cells in use in any core cycle since the previous SNAPSHOT write, latched with
the other statistics by SNAPSHOT. Firmware reads it after a SNAPSHOT to size
each path's ``cell_limit`` under load. The value runs from 0 to 1,024, and
firmware clamps it to 9 to 1,023 before writing it, since ``cell_limit`` holds
at most 1,023 and a queue that receives packets needs at least 9 (interface
document, PATH). A core reset clears it, and it reads zero until the first
SNAPSHOT after the reset. Release 1.1 answered 0x034 with an error response,
so firmware that probes the register can tell the two releases apart.

The register changes nothing at the block's boundary: the ports, the pin
order, the abstract and the hand-off SDC are those of release 1.1.

Speed grade at 1.1 GHz
----------------------

The block also comes as a 1.1 GHz grade, ``huasco_sw_1g1``, with the
function and cycle behaviour of the 1.0 GHz layout. It is a drop-in for the
same slot: the outline, pins, pin order and abstract are release 1.1's
(``views/huasco_sw.lef``, ``views/huasco_sw_pins.csv``), and its Liberty and
hand-off SDC are in ``views/1g1/``. What differs at the boundary:

=========================================== ===================== =====================
item                                        1.0 GHz               1.1 GHz grade
=========================================== ===================== =====================
``core_clk`` period                         1.0 ns                0.909 ns
``lane_clk``, ``prot_clk``                  2.0 ns, 4.0 ns        1.818 ns, 3.636 ns
setup uncertainty, core, lane, prot         30, 60, 120 ps        28, 55, 110 ps
``hclk`` period in the SDC                  5.0 ns                4.545 ns
crossing and reset bounds                   1,000 ps              909 ps
``sync_strobe``, ``*_phase``, ``scan_*``    0.5 ns                0.4545 ns
adapter and AHB port budgets                unchanged             unchanged
=========================================== ===================== =====================

The grade's SDC defines ``hclk`` at five core periods, so that the timer has a
common period for the paths between ``hclk`` and the core clocks. ``hclk`` is
asynchronous to the core. The block works with an ``hclk`` period of 4.545 to
5.0 ns. The AHB budgets were met against the shorter period, so they hold at
5.0 ns. The top reads the grade's Liberty with the SDC of ``views/1g1/``.

A core reset still meets an AHB access as the specification's Resets section
describes, since the reset flag stays set for 11 core cycles beyond the
synchronized reset, 10 ns at the grade, against two ``hclk`` cycles of
9.1 ns at 4.545 ns.

Inside the block (runs R21):

============================== ===================== ==========================
figure                         1.0 GHz (R21)         1.1 GHz grade (R21)
============================== ===================== ==========================
setup, func, SS                +43.2 ps              +62.5 ps
hold, FF                       +10.1 ps              +10.6 ps
hold buffers                   6,435                 5,865
SLVT share                     3.21%                 4.47%
power on the workload          99.30 mW              108.98 mW
static IR drop                 0.87%                 0.96%
``core_clk`` insertion, SS     339.9 ps              300.9 ps of 350
core/prot crossing skew, SS    63.0 ps               70.1 ps
============================== ===================== ==========================

Power and IR drop are estimates, since the macros have typical views only and
their power comes from the specification, scaled by 1.1 for the grade. The
grade's core clock port buffer and clock mux are SLVT cells, so its clock
latencies are shorter than the 1.0 GHz layout's. A top that budgets clock
latency from the Liberty views should take each configuration's own views.

Low-power layout at 1.0 GHz
---------------------------

The low-power layout ``huasco_sw_lp`` has the function and the cycle
behaviour of the 1.0 GHz layout and is a drop-in for the same slot. Its outline,
pins, pin order and abstract are release 1.1's (``views/huasco_sw.lef``,
``views/huasco_sw_pins.csv``), its SDC is the 1.0 GHz hand-off SDC of
``views/``, and its Liberty of each corner and mode is in ``lp/views/``.
Nothing changes at the ports: the clocks, the budgets, the resets and the
scan ports are those of the 1.0 GHz layout.

Inside, a clock gate drives each of the 13 macro clock pins. The gate is a
latch open while the clock is low and an AND gate, and it passes the edges of
the cycles in which the macro port is used:

.. list-table::
   :header-rows: 1

   * - macro clock pin
     - enable
     - test enable
   * - ``clk`` of ``u_buffer_manager.u_bank0`` to ``u_bank3``
     - the bank's chip enable
     - ``scan_en``
   * - ``clk`` of ``u_hopid_unit.u_table``
     - the table's chip enable
     - ``scan_en``
   * - ``rclk`` of ``u_link_low``, ``u_link_high``, ``u_head_desc`` and
       ``u_tail_desc``
     - the read enable
     - ``scan_en``
   * - ``wclk`` of the same four register files
     - the write enable
     - ``scan_en``

No register is gated, so every scan flop shifts as before, and with
``scan_en`` high every macro sees the scan clock as it did. The top sees no
latch. Inside the block the timer checks each latch's enable path with time
borrowing, so the worst setup slack that a flat timing run reports at the
latches' D pins is 0.0 ps with up to 114 ps borrowed. The real margin is the
gating check after the latch, +332 ps or more at SS in R19's layout; this
margin was not extracted from R21's.

Figures of the low-power layout beside the 1.0 GHz layout (runs R21):

=================================== ===================== =====================
figure                              1.0 GHz (R21)         low-power (R21)
=================================== ===================== =====================
power on the workload               99.30 mW              72.18 mW
hold, FF                            +10.1 ps              +8.5 ps
hold buffers                        6,435                 6,846
``core_clk`` insertion, SS / FF     339.9 / 207.8 ps      340.8 / 204.6 ps
macro clock pins, SS                inside the registers  325.4 to 329.1 ps
core/lane crossing skew, SS / FF    36.5 / 18.5 ps        58.8 / 35.8 ps
core/prot crossing skew, SS / FF    63.0 / 34.7 ps        48.2 / 30.9 ps
=================================== ===================== =====================

Power is an estimate, like the 1.0 GHz layout's, since the macros have typical
views only and part of their power comes from the specification.

Port budgets
------------

The budgets of mode ``func`` are those of ``signoff/huasco_sw.limits.toml``
and ``signoff/huasco_sw.toml`` (``[[timing.port]]``), as set in
``constraints/ports.sdc``:

================================= ============ ============== ==============
ports                             clock        input (ns)     output (ns)
                                               min, max       min, max
================================= ============ ============== ==============
``lane*_in_*``, ``lane*_out_*``   ``lane_clk`` 0.05, 0.9      0.0, 0.9
``lane*_credit_*``                ``lane_clk`` 0.05, 1.0
``pcie_*``, ``usb3_*``, ``dp_*``  ``prot_clk`` 0.05, 2.0      0.0, 2.0
``ahb_*``                         ``hclk``     0.05, 2.3      0.0, 2.3
``sync_strobe``                   ``core_clk`` 0.05, 0.5
``lane_phase``, ``prot_phase``    ``core_clk``                0.0, 0.5
``scan_in*``, ``scan_out*``       ``core_clk`` 0.5, 0.5       0.0, 0.5
================================= ============ ============== ==============

* An input budget is the external delay from the clock edge to the block pin,
  and an output budget the external delay from the pin to the next edge,
  including the adapter's setup.
* Each budget is measured from the mean clock arrival at the block's own
  registers of that clock, not from the ``core_clk`` pin. The adapter's port
  registers must be clocked at that arrival (insertion table above) for the
  budgets to hold.
* Every input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and every output
  loaded with 4 fF. Each port meets a held ``BUFx4_ASAP7_75t_R`` of its own
  within 10 um of the pin (run R11), so a longer wire at the top needs its own
  buffer near the pin.
* The scan rows only tie those ports to a clock in mode ``func``, since the
  chains do not shift there.
* ``core_rst_n`` and ``hresetn`` reach only two-flop synchronizers. Each is
  bounded to 1 ns without a hold check, and each asserts asynchronously.

The clock-to-output times and pin capacitances are given in the Liberty views.

Supply and IR drop
------------------

The limit is 3% static drop per rail. The block's grid is designed for 1.5%
measured from its own supply pins, because the top's drop adds to it, so the
top may spend 1.5% of the supply between its sources and the block's pins.

===================================== =================================
figure                                value
===================================== =================================
limit per rail                        3%
block's share, from its own pins      1.5% (design figure)
block, measured                       0.87% (6.1 mV), run R14, estimate
power on the workload                 99.0 mW, run R14, estimate
macro power assumed in the analysis   16.6 mW
===================================== =================================

The supply pins are the M9 straps, 1.6 um wide at a 10.8 um pitch, and there
is no ring. The analysis feeds the grid at every M9 strap, so the top must
connect to all of them. Note that 6.1 mV is 0.88% of a 0.7 V supply. At the
0.63 V of the slow corner, at which the floorplan notes analyze the grid, it
is 0.97%, still within the block's share.

Outline and pins
----------------

The die is 257.364 x 198.720 um (51,143.4 um2) and the core 253.044 x
194.400 um, inset 2.16 um from the die on every side (720 rows of 4,686
sites). The margin holds no rows. Signals may use M1 to M7 (the router uses M2
to M7), and the grid runs up to M9, with M8 and M9 carrying no signals. No
layer over the die is therefore free for the top's signals, and the top routes
around the block.

================================= ===== ===== ======== ================================
group                             edge  count layers   order
================================= ===== ===== ======== ================================
``A_in_*``                        west  792   M4, M6   adapter order, north to south
``A_out_*``, ``A_credit_*``       east  828   M4, M6   adapter order, north to south
AHB, clocks, resets, strobe,      north 128   M5       west to east: AHB, clocks and
phases, test                                           resets, strobe, phases, test
================================= ===== ===== ======== ================================

Adapter order is lane0, lane1, lane2, pcie, usb3, dp. The west and east pins
alternate M4 and M6 and are spread evenly over the core height, so at
the frozen core height of 194.400 um they stand about 0.245 um apart on the
west (792 pins) and 0.235 um on the east (828 pins). The
north pins take the middle 60% of the edge, with ``core_clk``, ``hclk``,
``scan_clk``, the resets, ``sync_strobe`` and the phase outputs at the centre.
Every pin sits on a track of its layer on the die boundary (``flow/pins.tcl``).
The exact order and positions are in ``views/huasco_sw_pins.csv`` and
``views/huasco_sw.lef``.

Resets during operation
-----------------------

Each reset may be asserted alone at any time. Each is taken through a two-flop
synchronizer into its own domain.

====================== ========================================= ===================================
                       ``core_rst_n``                            ``hresetn``
====================== ========================================= ===================================
minimum low            8 core cycles (8 ns)                      3 ``hclk`` cycles (15 ns)
adapter ports          ``in_ready`` and ``out_valid`` driven     unaffected
                       low at P0+1, the fourth port edge at the
                       latest, until the core logic has left
                       reset
dividers, phases       keep running, phase kept                  unaffected
pool and queues        packets lost, every queue drained         the core keeps switching
credits                limits and owed counts zero               unaffected
HopID table            entry valid bits cleared                  unaffected
counters, WEIGHTS,     reset values of the interface document    unaffected
PATH
AHB                    core registers answer with an error; ID   a write whose data were sampled,
                       and STATUS answer; an access in flight    and any access that reached the
                       gets the core's response if it reaches    core, completes; its response is
                       the slave before the reset flag, an       discarded
                       error otherwise
STATUS bit 0           0 from S+1 to R+12, seen two or three     unaffected
                       ``hclk`` edges late
====================== ========================================= ===================================

S is the core edge at which the synchronizer shows the assertion, two core
edges after ``core_rst_n`` falls, and P0 the first port edge at or after S+2.
``ready`` and ``valid`` change only at port edges, so an adapter that keeps
running never samples them mid-change. The core logic enters reset at S+12,
after every port has dropped them. A shorter pulse than the minimum may be
missed or reset only part of the core.

After ``core_rst_n`` alone, software reloads the routes and the path limits as
at power-up, with the credit rule above. The adapters keep their phase, and no
new strobe is needed.

Scan
----

=================== ==========================================================
item                value
=================== ==========================================================
chains              16, ``scan_in[15:0]`` to ``scan_out[15:0]``
flops per chain     1,402 in chains 0, 5 and 10, 1,401 in the others
                    (22,419 in all), run R14
lockup latches      4, ``DLLx1_ASAP7_75t_R`` named ``scan_lockup_*``
shift clock         ``scan_clk``, 100 MHz
mode pins           ``scan_mode`` and ``scan_en`` at 1, ``core_clk`` and ``hclk``
                    held low
inputs              driven 5 ns after each rising edge of ``scan_clk``
outputs             strobed 5 ns before the next rising edge
shift timing        setup +591.9 ps at SS, hold +9.7 ps at FF, run R14
=================== ==========================================================

Chains are stitched by location (``flow/scan_stitch.tcl``), and a lockup
latch sits wherever a chain passes from one clock tree to another. Each scan
flop inverts, and a latch adds neither a cycle nor an inversion, so a chain
returns its input after exactly as many shifts as it has flops, inverted when
that number is odd: chains 0, 5 and 10 return it as it went in, and the other
13 return it inverted. The chain lengths, latches and polarity are those of
the gate-level ``scan-shift`` run on the routed netlist of run R14. The layout
flow's chain report gives the first and last flop of each chain.

While ``scan_mode`` is 1 the reset synchronizers are held released, so both
resets are ignored. A shift leaves the divider and the port registers in any
state, so after a scan test the top treats the block as at power-up, with a
strobe, a core reset and idle adapters until the reset has reached their
ports. Only the shift is constrained (``constraints/shift.sdc``). No mode
covers a capture with ``scan_mode`` at 1 and ``scan_en`` at 0.

Hand-off views
--------------

``make views`` builds the views from the routed layout:

================================ ================================
view                             file
================================ ================================
abstract (outline, pins)         ``views/huasco_sw.lef``
Liberty, SS                      ``views/huasco_sw_ss.lib``
Liberty, FF                      ``views/huasco_sw_ff.lib``
SDC, mode ``func``               ``views/huasco_sw_func.sdc``
SDC, mode ``shift``              ``views/huasco_sw_shift.sdc``
pin order                        ``views/huasco_sw_pins.csv``
GDS, netlist and SPEF per corner written by ``make views``
================================ ================================

The tolerance between the Liberty views and the flat timing of the routed
block is derived in the run record *Hand-off views*, section Timing views.

Estimates
---------

The SRAM and register-file macros have only a typical Liberty. It stands in at
both corners with a 10% derate (5% for the cells), so these figures are
estimates:

* setup and hold slack of every path that touches a macro (the worst hold
  of run R14, +9.7 ps at FF, runs between two flip-flops and is not one);
* the ``core_clk`` insertion at the macro clock pins (up to 322.0 ps at SS,
  run R14), and with it the worst crossing skew above;
* the power (99.0 mW) and IR drop (0.87%) of run R14, whose macro powers are
  assumed figures of the specification (3.0 mW per 256x256 bank, 1.0 mW per
  128x64 register file, 0.6 mW for the 256x32 table);
* any arc of the Liberty views that passes a macro.
