Huasco-SW floorplan
===================

Huasco-SW is placed flat in one rectangular core, with the four pool banks in a
row across its middle. Ingress ports enter on the west edge and egress ports
leave on the east edge, so the write bus runs from the west end of the pool row
to its two channels and the read bus from the channels to the east end. The
HopID table sits at the west end of the row, and the four register files sit in
a row under the banks, next to the buffer manager. The scripts in ``flow/``
find every macro and port by its master or name and place it from the core
size, so the same scripts serve any netlist of the design.

.. image:: images/huasco_sw_routed.png

The picture shows cell density of the routed layout of run R4 (*Routing runs*
and *Sign-off runs*), with the macros in red and the pins on the west, east
and north edges.

Outline
-------

The outline was derived once, at RTL freeze, from the cell area and macro area
of the synthesized netlist: a core for 53% utilization at a width 1.3 times the
height, the height rounded to whole rows (0.27 um) and the width to whole sites
(0.054 um). The core is inset 2.16 um from the die on every side. There is no
supply ring, since the M9 straps are the block's supply pins, so the margin
only keeps the rows clear of the pins.

Since the freeze the die and core are fixed figures of the flow settings
(``DIE_AREA`` and ``CORE_AREA``). The floorplan script no longer sizes them. It
checks that the core holds whole rows and sites, and stops with a message when
the netlist would need more than 58% of the core at the start
(``FLOORPLAN_MAX_UTILIZATION``), because the routed layout gains about seven
points over the start (53.0% to 59.7% in run R4) and the utilization check
allows 75%. A floorplan run of the frozen netlist with the ceiling lowered to
50% stopped so. The CI floorplan check holds the die and core to the frozen
figures as well, and its broken case on a moved outline fails.

The macros take 12,646.7 um2:

================== ===== ============ ==========
macro              count size (um)    area (um2)
================== ===== ============ ==========
fakeram7_256x256   4     33.25 x 84.0 11,172.0
fakeram7_256x32    1     8.36 x 42.0  351.1
fakeregfile_128x64 4     8.36 x 33.6  1,123.6
================== ===== ============ ==========

The outline is frozen with the RTL. With the 13,425.2 um2 of cells of the
frozen ``PATHS`` = 8 netlist the core is 253.044 by 194.400 um (49,191.8 um2,
720 rows of 4,686 sites, width over height 1.302) and the die 257.364 by
198.720 um (51,143.4 um2). The plan had 9,000 um2 of cells and a core of about
230 by 177 um. Run P2, before the last RTL change, had a core of 252.936 by
194.670 um, and run P1, at ``PATHS`` = 16, one of 264.438 by 203.580 um.

Scan flops, taps, the clock tree and repair come on top of the 53%. The swap
from DFFHQN to SDFH adds 0.073 um2 (a quarter) to each flop, 1,630 um2 in P2,
which reached 58% after placement. The routed layout of run R4 holds 59.3%
(cells 33.6%, macros 25.7%, ``make measure``).

Pool row
--------

The row holds, from west to east, the HopID table (R0, pins west), bank 0 (MY),
channel 0, bank 1 (R0), bank 2 (MY), channel 1 and bank 3 (R0). The fakeram
pins are all on the left edge on M4, so mirroring banks 0 and 2 makes each pair
face its channel. Macro backs without pins stand two halos (2.16 um) apart.

The channel width follows from what it must hold beside the pins of two banks:

* Hold buffers for two banks take about 233 um2 (266 inputs a bank, five
  BUFx2 of 0.0875 um2 each).
* The pair's write register and read register take 187 um2 (512 SDFHx1 of
  0.3645 um2).
* The read multiplexer takes about 22 um2 (256 two-input gates).

That is 442 um2 along 84 um of bank edge, 5.3 um of full rows. At 45% density
and with a 1.08 um halo on each side the channel comes to 14 um, or 14.04 um on
the site grid. The whole row is 173.8 um long and is centred in the core. In P1
this leaves a column of 45.4 um for the ingress logic on the west and 45.3 um
for the egress logic on the east, and bands of 60.5 um below and 59.1 um above
the banks.

Register files
--------------

The four register files sit in facing pairs (link low MY, link high R0, head
MY, tail R0) on the bottom core edge, centred under the four banks. Each has
144 inputs, so two files need about 126 um2 of hold buffers along 33.6 um. At
60% density and with the two halos this gives an 8.64 um channel. Flush with
the core edge, the files leave full rows between them and the pool for the
buffer manager, and no short rows under them.

Macro grid and halos
--------------------

Macros are placed at x on whole sites and at y on multiples of 2.16 um, the
least common multiple of the row height and the M4 pitch, so the M4 pins of
every macro lie on M4 tracks. Each macro carries a 1.08 um halo (four rows,
twenty sites) on every side. Rows are cut at the halo, so no cell can sit in
it, and the router reaches the M4 pins through it. The floorplan script stops
the flow if a macro falls off the grid, outside the core or onto another.

Taps come from the kit's script, which puts a TAPCELL every 25 um and one at
each end of every row piece. The rows in the 14 um and 8.64 um channels are therefore
tapped at both ends. In P1 every cell lies within 30 um of a tap on both of its
wells.

Pins
----

================================= ===== ===== ====== ======= ================
group                             side  count layers spacing order
================================= ===== ===== ====== ======= ================
``A_in_*``                        west  792   M4, M6 0.26 um adapter order
``A_out_*``, ``A_credit_*``       east  828   M4, M6 0.25 um adapter order
AHB, clocks, resets, phases, test north 128   M5     1.24 um AHB, clocks, test
================================= ===== ===== ====== ======= ================

Adapter order is lane0, lane1, lane2, pcie, usb3 and dp from north to south on
both sides. Each side spreads its pins evenly over the core height and
alternates M4 and M6, so each layer has one pin about every half micron. The
north pins take the middle 60% of the north edge, with the clocks, resets,
``sync_strobe`` and the phase outputs at the centre, AHB to the west and the
scan ports to the east. Every pin sits on a track of its layer. The spacings
above are those of P1 and follow the core size.

Power grid
----------

The grid is designed for 1.5% static drop measured from the block's own pins,
half of the 3% limit, because the router top's drop adds to it.

===== ============================== ======== ===============
layer straps                         pitch    share of tracks
===== ============================== ======== ===============
M1    0.018 um rails                 row      rails
M2    0.018 um rails                 row      rails
M5    0.12 um, pairs 0.072 um apart  2.16 um  17%
M6    0.288 um, pairs 0.096 um apart 5.4 um   14%
M7    0.544 um                       10.8 um  11%
M8    1.6 um                         10.8 um  no signals
M9    1.6 um, block pins             10.8 um  no signals
===== ============================== ======== ===============

* The macros' supply pins are M4 bars across their width, every 0.768 um. The
  M5 straps cross them, and a macro grid adds the M4 to M5 vias.
* The vias between M6 and M7 use a 0.078 um cut pitch and those between M8 and
  M9 a 0.114 um cut pitch, since the generated arrays break the V6 spacing
  rule and the GDS wire check.
* M8 and M9 have no resistance in the kit's set-up. The analysis gives them
  the extraction rules' values (8.45 and 8.89 mohm per um at minimum width).

Most of the drop lies between the rails and M5. On the trial layout of run P0,
M5 at the kit's 5.4 um pitch read 2.6% on VDD and at 2.16 um 1.3%, while
denser M6 to M9 straps moved it by 0.2% at most.

The analysis feeds the grid at its M9 straps at the slow corner (0.63 V). The
macros draw the specification's powers (3.0 mW per 256x256, 1.0 mW per
128x64, 0.6 mW for the 256x32, 16.6 mW in all), and the cells what the timer
estimates from its default activity, with ``scan_en`` and ``scan_mode`` at 0.
The timer loses the clocks behind the clock muxes, so the flow gives every net
that clocks registers two transitions a period of its fastest functional
clock. Before the clock tree each of those nets hangs on one cell, which would
carry the whole net's switching, so those cells are left out and the figure
misses the clock wires' own power.

Results
-------

============================ ============== ==========================
target                       limit          run P1
============================ ============== ==========================
utilization at the start     53% +/- 1      53.00%
width over height            1.3            1.299
IR drop, VDD                 1.5%           0.24% (1.5 mV)
IR drop, VSS                 1.5%           0.35% (2.2 mV)
core_clk setup at placement  -50 ps         -28.9 ps
other clocks at placement    0 ps           +525.5 ps worst (prot_clk)
floorplan check              all pass       21 of 21
============================ ============== ==========================

``scripts/check_floorplan.py`` holds the placed DEF and ``flow/config.mk`` to
the utilization at the start, the aspect, the macro arrangement
and orientations, the halos and keep-outs, the taps, the pin sides, layers and
adapter order, the scan flops and their enables, the clock gates, and the
routing layers. ``make check-floorplan-broken`` shows it failing on a small
broken layout.
