Physical views
==============

The router top takes Huasco-SW as a hard macro. ``make views-physical`` writes
its physical views from the routed DEF of ``make final`` into ``build/views``,
and never reruns the flow. The figures below are from the routed layout of run
R4 (die 257.364 by 198.720 um).

================================ ========= ====================================================
view                             committed content
================================ ========= ====================================================
``huasco_sw.gds``                no        the flow's GDS, cells merged, macros empty
``huasco_sw.lef``                yes       abstract: outline, pins, obstructions
``huasco_sw_pins.csv``           yes       every signal port with edge, order, layer and centre
``huasco_sw.v``                  no        netlist without fillers, decaps and taps
``huasco_sw_physical.v``         no        netlist with them and with VDD and VSS
``huasco_sw_slow.spef``          no        parasitics for the slow corner (nominal rules)
``huasco_sw_fast.spef``          no        parasitics for the fast corner (nominal rules)
================================ ========= ====================================================

``make update-views-physical`` copies the built abstract and pin order over the
committed ones in ``views/``. The check compares the two, so a stale committed
copy fails it.

Layout
------

The flow's ``6_final.gds`` already is the merge of the routed block with the
kit's LVT, RVT and SLVT cell layouts, so the view is a copy of it. The kit has
no layout for any of the three macros: ``fakeram7_256x256``, ``fakeram7_256x32``
and ``fakeregfile_128x64`` all match ``GDS_ALLOW_EMPTY = fake.*``, and the
merge step reports each as ignored. They stay empty cells under their own names
in the GDS, so the top must supply their layouts, or none exist for
manufacturing.

Abstract
--------

The abstract is OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` with
its obstructions rewritten by ``scripts/finish_lef.py``.

===== ============================================== ==========================
layer pins                                           obstruction
===== ============================================== ==========================
M1-M3 none                                           whole die
M4    810 signal pins, west and east, 0.084 x 0.024   whole die
M5    128 signal pins, north, 0.024 x 0.084           whole die
M6    810 signal pins, west and east, 0.070 x 0.032   whole die
M7    none                                           whole die
M8    none                                           whole die
M9    VDD (23 straps) and VSS (24 straps), 1.6 um     whole die
===== ============================================== ==========================

The supply straps run from y = 2.151 to 196.569 um, 10.8 um apart for each
net. The writer's own obstruction is a box over the occupied area (y from
1.844 um, not 0) on the implant layers and on M1 to M9, with the pins inside
it. We keep the metal layers, drop the implants and widen each box to the die.

We tried cutting the obstructions back around the pins instead. A test top
(below) routed to the block through each variant, and the GDS showed what the
freed area holds:

========================== ============================== =================================
obstruction                test top route                 block metal in the freed area
========================== ============================== =================================
writer's box               clean                          none freed
cut one pitch round pins   DRT-0073, no access to         60 shapes on M4, 7 on M6
                           ``ahb_hsel`` (M5)
cut two pitches round pins clean                          174 on M4, 10 on M5, 27 on M6
whole die, pins inside     clean                          none freed
========================== ============================== =================================

With two pitches a top wire fits beside a pin, where the block may have a
wire of its own, so the abstract covers the pins as the writer does.

Note that the top must place the block at a multiple of 2.88 um in x and y
(the least common multiple of the 36, 48, 64 and 80 nm track pitches), so that
the pins lie on the top's tracks. At an offset of 21.6 um the M6 pins fell off
the track grid and the router found no access point for ``dp_out_eop``.

Pin order
---------

``scripts/pin_order.py`` reads the pins from the DEF. The west and east rows
run from north to south and the north rows from west to east, which is the
adapter order of the floorplan (lane0, lane1, lane2, pcie, usb3, dp). The
coordinate is the centre of the pin shape. The supply pins are not on an edge
and are left out.

===== ===== ======= ==========================
edge  count layers  first row
===== ===== ======= ==========================
west  792   M4, M6  ``lane0_in_valid``, M4
east  828   M4, M6  ``lane0_out_valid``, M4
north 128   M5      ``ahb_haddr[0]``, M5
===== ===== ======= ==========================

Netlists
--------

The netlist without physical cells leaves out every master of class CORE
SPACER, CORE WELLTAP, CORE ANTENNACELL or ENDCAP. It holds 111,856 instances;
the physical netlist holds all 261,401 components of the DEF, 149,545 of them
fillers, decaps (class CORE SPACER in the kit) and taps.

Parasitics
----------

OpenRCX extracts the DEF with the platform's ``rcx_patterns.rules``, the
kit's only rule set, which is nominal. The cuts take the via resistances of
the platform's RC script (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6
and V7, 6.3 for V8), since neither the LEF nor the rules give any.
The kit has no rule set for maximum or minimum RC, and the sign-off reads the
nominal one at both corners. The slow and fast views therefore keep the
nominal figures (``scripts/scale_spef.py`` with a factor of 1.0, set in
``flow/views.mk``). A slow view with maximum RC and a fast one with minimum RC
cannot be made from the kit's data, and this stays open.

=============== ============ ============== ===========
SPEF            nets         capacitance    resistance
=============== ============ ============== ===========
nominal         114,178      131,369 fF     37,702 kohm
router's (flow) 114,179      143,589 fF     not summed
=============== ============ ============== ===========

The router's own ``6_final.spef`` reads 9.3% more capacitance than OpenRCX on
the same layout. We have not found the cause.

Checks
------

``make check-views-physical`` runs ``scripts/check_views.py`` and the test top
``flow/route_abstract.tcl``. The script prints one line per item and exits 1
on a failure and 2 on a file that it cannot read. It holds the abstract to the
DEF (design name, class, size and origin, every pin with its layer,
rectangles, direction and use, the obstructions), the pin order to the DEF and
the abstract and to the adapter order, the committed copies to the built ones,
the GDS to the DEF (top cell, outline, macro count, empty cells), the netlists
to the DEF (instances, ports, no physical cell in the logical netlist) and the
slow and fast SPEF to the nominal one. The test top places the block 25.92 um
inside a larger die and routes ten nets to the first and last pin of each edge
and layer.

All 41 items and the test top passed on R4:

.. code-block:: text

   PASS lef pin shapes: 0 pins differ in layer or rectangle from the DEF
   PASS lef obstruction M9: 1 rectangles, 0 beyond the die, 0.0000 um2 of the die open
   PASS pins adapter order: west 792, east 828, north 128
   PASS gds cells with layout: 265 cells with shapes; no layout in the kit: fakeram7_256x256, fakeram7_256x32, fakeregfile_128x64
   PASS physical netlist instances: 261401 against 261401 components in the DEF, 149545 of them physical
   PASS spef slow: 114178 nets, 144506.2 fF and 41472.7 kohm in all, x1.1000 and x1.1000 of nominal against x1.1

(This line is from a first build with factors of 1.10 and 0.90, since
replaced by 1.0.)
   PASS abstract route: 10 nets routed from a test top to lane0_in_valid, dp_in_data[1], ... no markers

``make check-views-physical-broken`` runs ``tests/break_views.py``, which moves
``lane0_in_valid`` 1 um into the block, removes ``ahb_hsel`` from the abstract
and swaps the rows of ``lane2_in_data[5]`` and ``lane2_in_data[4]`` in the pin
order. Both checks failed, as the target requires:

.. code-block:: text

   FAIL lef pins present: 1749 of 1750 DEF ports, missing ahb_hsel
   FAIL lef pin shapes: 1 pins differ in layer or rectangle from the DEF: lane0_in_valid
   FAIL pins against lef: 2 rows differ from the LEF in layer or place: ahb_hsel, lane0_in_valid
   FAIL pins order: west orders not 1 to 792 in file order; west rows not in place order
   FAIL pins adapter order: west from row 391 (lane2_in_data[4], expected lane2_in_data[5])
   FAIL abstract route: the router stopped: GRT-0116

A missing file, a cut DEF, a pin order row with too few columns and a cut LEF
each gave exit status 2.

Not checked
-----------

* The pin order's rows are compared with the DEF through the same ordering
  code that writes them. The comparisons with the abstract and with the
  adapter order are independent of it.
* The test top reaches 10 of the 1,748 signal pins, with OpenROAD's router
  only. That a router accepts a pin inside its own macro's obstruction was
  seen there and nowhere else.
* No DRC or LVS was run on the GDS view, and the supply pins were not joined
  to a top grid.
* The 9.3% gap to the router's extraction is open.
* The kit has no antenna rules, so the abstract carries no antenna figures.

Timing views
============

The router top times Huasco-SW from a Liberty model of the routed block for
each corner and mode, and from a hand-off SDC for each mode. ``make
views-timing`` writes the Liberty from the routed DEF of run R4
(``build/final/huasco_sw.def``) into ``build/views`` and copies it into
``views/``. The hand-off SDC is written by hand.

============================= ========================= ======= =======
view                          corner                    mode    size
============================= ========================= ======= =======
``huasco_sw_ss.lib``          SS, 0.63 V, 100 C         func    1.5 MB
``huasco_sw_ff.lib``          FF, 0.77 V, 0 C           func    1.5 MB
``huasco_sw_ss_shift.lib``    SS                        shift   1.5 MB
``huasco_sw_ff_shift.lib``    FF                        shift   1.5 MB
``huasco_sw_func.sdc``        both                      func    5 kB
``huasco_sw_shift.sdc``       both                      shift   2 kB
============================= ========================= ======= =======

The two modes differ in their clocks (``core_clk``, ``hclk`` and the divided
clocks against ``scan_clk`` alone), so each mode has a Liberty of its own.

Liberty
-------

``flow/timing_model.tcl`` runs in one openroad session per corner and mode.
It reads the kit's Liberty of that corner, the DEF and, until the physical
views' SPEF of each corner is made the default, the router's
``6_final.spef`` at both corners (``VIEW_SPEF_SLOW`` and ``VIEW_SPEF_FAST``).
The mode's own constraints are read with ``set_driving_cell`` turned off,
because ``write_timing_model`` would count the driving cell into every arc,
and the SPEF is read after them. ``write_timing_model`` then gives setup and
hold at the inputs, clock-to-output tables over loads of 1.44 to 92.16 fF at
the outputs, and the insertion delay of each clock pin. It sets derates and
port delays aside, so the arcs carry no derate and no uncertainty.

``write_timing_model`` makes arcs only for clocks that are defined on a port.
In mode ``func`` it left the 1,622 lane, protocol and scan ports bare, since
their registers are on ``lane_clk`` and ``prot_clk``, which are generated
inside. The script measures these in the same session, against the
``core_clk`` edge at its port, without derates and uncertainty:

* setup is 1000 ps less the slack against a zero input delay on
  ``core_clk``, and hold is the negative of the hold slack;
* clock-to-output is 1000 ps less the worst slack against a zero output delay
  on ``core_clk``, at each load of the table, with the SPEF read again after
  each load (a load set later is timed wrongly until then);
* the output transition is the port's slew at each load.

Every rising edge of the divided clocks is a rising edge of ``core_clk``, so
these arcs include the divider and the lane or protocol tree. At SS, for
example, ``lane0_in_data[0]`` has a setup of -302.5 ps and a hold of
342.9 ps against the ``core_clk`` pin.

Ports without any arc are the supplies, the clock and test-mode ports held by
case analysis in the mode, and ``ahb_htrans[0]``, which the slave never reads.

A comment line in each Liberty gives the mean clock arrival at the block's
registers of each clock, measured as the constraints measure it, with their
derates:

========== ======= ======= ======== ======== ========
corner     core    lane    prot     hclk     scan
========== ======= ======= ======== ======== ========
SS         296.1   340.3   352.3    210.2    293.6
FF         182.1   205.5   216.4    130.2    180.0
========== ======= ======= ======== ======== ========

(ps from the clock pin, run R4, router's SPEF). The macros have a typical view
only, which stands in at both corners, so every figure of the views that runs
through a macro, and the insertion delays and mean arrivals that include a
macro pin, are estimates at SS and FF. The views follow the order that the
sign-off notes give, constraints before SPEF. A session that read the SPEF
first gave means up to 32 ps apart (prot at SS: 383.9 ps) and input arcs up
to 55 ps apart (``lane0_in_data[0]``: -248.2 and 286.9 ps), which we have not
explained.

Hand-off SDC
------------

The hand-off SDC states the block's clocks at its ports, the budgets of
``constraints/ports.sdc`` as numbers, the block's uncertainties and 5%
derates, the mode's case analysis, a load of 4 fF and the constraints of the
raw resets. It names no file and sources nothing. ``set_driving_cell`` is
left out, since the arcs assume an ideal input edge and the top times its own
drivers.

Every budget counts from the mean clock arrival at the block's registers of
that clock, as in ``constraints/ports.sdc``. A top whose tree clocks the
adapter registers at the block's clock pin plus that mean arrival sees the
budgets as the block was closed against them.

Divided ports at the top
------------------------

Only ``core_clk`` enters the block, so every arc of a lane or protocol port
refers to the ``core_clk`` pin (design review, R9). The hand-off SDC
generates ``lane_clk`` (divide by 2) and ``prot_clk`` (divide by 4) on
``core_clk`` and puts each port's budget on its own clock, so the top checks a
lane port over 2 ns and a protocol port over 4 ns, with hold at the launching
edge. All three clocks then reach the block's clock pin, so the pairs between
a port's own clock and the other two are declared false at that port, with
the reason beside them. At the router top the generated clocks stand on the
adapters' own dividers. They rise at the block's port edges only if both
dividers restart on the same ``sync_strobe``, and ``lane_phase`` and
``prot_phase`` show at the boundary which core cycles end with such an edge.
The integration notes describe the same checks as multicycle paths of 2 and 4
core cycles, which give the same setup and hold edges.

Checks
------

``make check-views-timing`` runs ``scripts/check_timing_views.py`` twice.
Each run prints one line per item and exits 1 on a failure and 2 on a file or
line that it cannot read.

The scratch top is a Verilog module with the block's ports, written into
``build/timingviews``, that instantiates ``huasco_sw`` as a macro. It reads
the tech LEF and ``views/huasco_sw.lef``, each Liberty and its mode's
hand-off SDC. The run holds every budget of the hand-off SDC to the limits of
the specification (equal, for every port that has one), requires a clean read
of both files, a clean ``check_setup -unconstrained_endpoints``, a path at
every port that has an arc, and no budget at a port without one. It then
times every port with clocks propagated and every budget moved by the mean
arrival of its clock, which is an ideal top balanced as the budgets assume.

The flat run times the routed block in the session of the view writer's own
loading script, without derates and uncertainty, at 113 sample ports (every
port that is not a bus, and the first and last bit of every bus), and
compares each setup, hold and clock-to-output arc with ``report_checks``
against a zero port delay on the arc's clock.

The tolerance is 1 ps. Both sides come from one timer on one SPEF, so inputs
can differ only by rounding (1e-5 ps in the Liberty, 1e-4 ps in the reports),
and outputs also by the linear interpolation of the load table at 4 fF
between 2.88 and 5.76 fF. From the tables' second differences that error is
at most 0.4 ps, and the tolerance is twice that, rounded up.

Results on run R4 (router's SPEF at both corners):

===================== ======== ======== ======== ========
item                  SS func  SS shift FF func  FF shift
===================== ======== ======== ======== ========
scratch, 38 items     1 fails  pass     pass     pass
worst input setup     188.9    3970.7   262.3    4344.0
worst input hold      68.6     5012.5   52.4     4998.9
worst output setup    -32.5    4298.1   163.1    4529.5
worst output hold     117.4    5050.5   50.1     5009.5
flat, input arcs      0.001    0.001    0.001    0.001
flat, output arcs     -43.3    -65.4    -20.9    -33.6
outputs beyond 1 ps   13 of 88 80 of 88 8 of 88  55 of 88
===================== ======== ======== ======== ========

(slack in ps at the scratch top, raw resets left out; worst model minus flat
in ps). Some lines of the run:

.. code-block:: text

   FAIL SS func scan outputs setup: worst slack -32.5 ps at scan_out[0] over 16 ports
   PASS SS func model against flat inputs: 268 arcs, 0 beyond 1.0 ps; worst -0.001 ps at pcie_credit_valid rise setup_rising (model -250.748, flat -250.747)
   FAIL SS func model against flat outputs: 88 arcs, 13 beyond 1.0 ps; worst -43.340 ps at scan_out[15] rise rising_edge (model 465.237, flat 508.576)
   FAIL SS shift model against flat outputs: 88 arcs, 80 beyond 1.0 ps; worst -65.431 ps at scan_out[0] rise rising_edge (model 437.397, flat 502.827)

Every input arc agrees within 0.001 ps, those of ``write_timing_model`` and
those measured on the divided clocks alike. The output arcs do not: every
miss is a model shorter than the flat path, which is optimistic for setup at
the top. In mode ``shift`` all output arcs are ``write_timing_model``'s, and
in mode ``func`` the misses are at ports measured here (scan outputs and a
few adapter outputs). Other sessions on the same layout gave other
clock-to-output figures for one port (``lane1_out_data[127]`` in shift: 395.8,
579.6 and 592.7 ps), so the timer's output timing depends on something in the
session that we have not found. SS ``scan_out[0]`` misses its tie-only budget
of half a core period at the scratch top, and by the flat figure it would
miss by more.

``make check-views-timing-broken`` makes three broken copies with
``tests/break_timing_views.py``. Each check failed on its copy with exit
status 1, as the target requires:

.. code-block:: text

   FAIL SS func model against flat inputs: 268 arcs, 2 beyond 1.0 ps; worst +200.000 ps at lane1_in_valid fall setup_rising (model 90.596, flat -109.404)
   FAIL SS func constraints: build/timingviews/broken/unknown_port.sdc read with 1 warnings or errors, first: Warning 366: unknown_port.sdc line 86, port 'sync_strobe_late' not found.
   FAIL SS func budgets: 1741 ports with a budget in the limits, 2 differ in build/timingviews/broken/dropped_port.sdc, such as sync_strobe input -max missing against 500.0; sync_strobe input -min missing against 50.0
   FAIL SS func unconstrained ports: 1 ports with arcs but no path at the scratch top, such as sync_strobe

A missing Liberty gave exit status 2.

Not checked
-----------

* The output arcs miss the flat timing by up to 65 ps, and the cause is open.
* The views carry a single clock-to-output arc, the longest path. The
  shortest is up to 85.6 ps earlier at SS (``ahb_hresp``), which hold checks
  at the top do not see.
* Output transitions of the ports measured here come from the port's slew
  property and are not compared.
* Input arcs are scalar, for an ideal input edge. A real driver's slew moves
  them by a few ps.
* The raw resets are bounded by ``set_max_delay`` and are not compared with
  the flat timing.
* The views were written from the router's SPEF at both corners, not from the
  physical views' slow and fast SPEF.
* The generated clocks of the hand-off SDC were read at the scratch top only.
  That the top's dividers rise at the block's port edges rests on the
  ``sync_strobe`` rule and on ``lane_phase`` and ``prot_phase``, and no top
  testbench checks it.
