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
