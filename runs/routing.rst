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

R19b: a marker at a register-file pin that rerouting alone kept
---------------------------------------------------------------

The grade's layout of the repaired RTL (R19a) left one net with three markers
after six rounds of the route repair (three after detailed routing, three
after the timing ECO): an end-of-line and two spacing markers on M4 between the
net's access to ``wdata_in[53]`` of ``u_link_high`` and the macro's own
shapes and VDD, at (124.72, 19.40) um. The net's driver sat just outside the
macro halo, 1.2 um from the pin, and each round routed the net alone into the
same access. The sign-off's routing check failed on the three markers.

Fix: from its second round the repair reroutes, with the marker's nets, every
net whose wires come within a micron of a marker (``flow/route_repair.tcl``).

=============================== ========================= =========================
figure                          grade R19a                grade R19b
=============================== ========================= =========================
nets rerouted, rounds 1 / 2     2 / 2                     2 / 49
markers after the repair        3                         0
setup, flow's final report      +26.85 ps                 +26.85 ps
=============================== ========================= =========================

The 1.0 GHz layout also leaves markers on three nets after detailed routing,
which the repair had cleared in three rounds of rerouting them alone. With the
new second round it clears them in two, on a different route, so R19's
1.0 GHz DEF differs from the in-tree R19a build. The low-power layout leaves no
marker, and its route is unchanged.

R20b: pin access points computed again in the repair rounds
------------------------------------------------------------

The grade's layout of the RTL with lookup-time admission (R20a) stopped in
the routing stage. Detailed routing left 16 markers on three nets at the pins
of ``u_link_high``, ``u_link_low`` and ``u_tail_desc`` (two link write-data
bits that drive four pins of each link RAM, and a tie cell at a tail RAM pin).
The repair's rounds went from 6 markers to 12 and then 16, and its last round
left a short between a tail RAM read-data net and VDD, on which the extraction
after the repair stopped (``RCX-0577``). The markers were end-of-line and
spacing markers on M4 between the nets' pin accesses, the macro's own shapes and
VSS, at x = 124.7 um.

The same repair run in a fresh session on a copy of the database saved after
detailed routing cleared every marker in three rounds, while the same rounds
in the session that had routed the design did not. The router keeps the pin
access points that it chose in its first pass, around wires that the repair
then removes. The repair now computes the access points again
(``pin_access``) before each round from the second on.

=============================== ========================= =========================
figure                          grade R20a                grade R20b
=============================== ========================= =========================
markers after detailed routing  16 on 3 nets              16 on 3 nets
markers after rounds 1 / 2 / 3  6 / 12 / 16               6 / 6 / 0
routing stage                   stopped (short, RCX-0577) passed
=============================== ========================= =========================

The 1.0 GHz and low-power layouts of the same RTL left no marker after
detailed routing, so the repair never runs a round on them and their routes
do not change.

R21b: no V4 via at a register file's pin edge
---------------------------------------------

The grade's layout of commit e1ed0e1 (R21a) stopped in the routing stage like
R20a, at the same place. Detailed routing left three markers on one net, the
hold buffer output that drives ``wdata_in[51]`` of ``u_link_high`` and three
more pins of each link RAM, and the repair's three rounds left a short with
VSS, on which extraction stopped::

    violation type: Short
        srcs: net:VSS net:net16060
        bbox = (124.6800, 19.1040) - (124.7160, 19.1280) on Layer M4
    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The pin is a 24 nm square on M4 at the macro's west edge (x = 124.632 um).
The register file's M4 obstruction starts 0.1 um inside its edge, and the
strip in between holds only the macro's VSS rails, one of which lies in line
with this pin 24 nm past its end. The M5 track at x = 124.716 um falls in that
strip, and the router reached the pin through a V4 via there, whose M4 wire
overlapped the rail. The macro placement step already keeps M5 tracks off the
pin column (run R1), but not off the strip beside it. Computing the pin
access points again (R20b) had only moved the failure.

The floorplan now puts a V4 obstruction over that strip in each register file
(0.1 um by the macro's height). The pool banks and the HopID table have their
M4 obstruction up to the edge and get none.

=============================== ========================= =========================
figure                          grade R21a                grade R21b
=============================== ========================= =========================
markers after detailed routing  3 on 1 net                0
repair rounds                   3, 1 net left             none
routing stage                   stopped (short, RCX-0577) passed
=============================== ========================= =========================

The 1.0 GHz and low-power layouts of R21b also end detailed routing without a
marker.
