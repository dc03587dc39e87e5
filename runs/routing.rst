Routing runs
============

Each run goes through ``make final``: clock tree, global and detailed routing
on M2 to M7, fill, the flow's final report and the GDS.

R1: pins of a mirrored register file
------------------------------------

Global routing ended with 1 overflowing track and setup at +38 ps after repair,
but detailed routing stopped at 316 markers after four rounds, all in one
column along the pins of ``u_link_low`` (mirrored, pins on its east edge):

.. code-block:: text

   Violations left: 105 Lef58SpacingEndOfLine on M4, 105 Metal Spacing on M4,
   53 Corner Spacing on M4, 51 Lef58EolKeepOut on M4, 2 Cut Spacing on V4.
   19 at ( 115.93 15.94 ) - ( 115.96 17.26 ): pins or wires hemmed in by
   obstructions or supply wires

The macro pins are M4 shapes 24 nm wide on the macro edge. At that place an
M5 track crossed the pin column 2 nm inside the edge, and the router reached
the pins from M5 through V4 vias whose M4 enclosure ran into the macro's own
supply shapes. ``u_head_desc``, mirrored the same way but at another offset
from the track grid, had no M5 track over its pins and no markers.

Fix: after the floorplan each macro moves by up to three sites until an M3
track and no M5 track cross its pin column (``flow/macro_access.tcl``). Seven
of the nine macros moved, by two or three sites.

R2: six markers on one net
--------------------------

============================ ========== ==========
figure                       R1         R2
============================ ========== ==========
router markers               316        6
global route overflow        1          4 tracks, all edges with free tracks
setup, flow's final report   not run    +46.9 ps, TNS 0
============================ ========== ==========

The six markers were on one net, a write-data bit that drives four pins of
``u_link_high`` (the same link bit of the four links in a word). A script on
the routed database then took that net's wires away and routed it again with
the global route of every other net kept: one round left no marker. That
script is now the flow's stage after detailed routing
(``flow/route_repair.tcl``), for up to three rounds.
