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

All 41 items and the test top passed on R4, and all 41 items and the test top
again on run R11b (112,212 logical and 262,906 physical instances, the
committed abstract and pin order unchanged by the port buffers). Lines of R4:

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
views-timing`` writes the Liberty from the routed DEF
(``build/final/huasco_sw.def``) into ``build/views``. The copies in ``views/``
are committed, the sign-off's ``[[rebuilt]]`` entries compare them with the
built ones, and ``make update-views-timing`` replaces them. The hand-off SDC is
written by hand.

============================= ========================= ======= =======
view                          corner                    mode    size
============================= ========================= ======= =======
``huasco_sw_ss.lib``          SS, 0.63 V, 100 C         func    1.5 MB
``huasco_sw_ff.lib``          FF, 0.77 V, 0 C           func    1.5 MB
``huasco_sw_ss_shift.lib``    SS                        shift   1.5 MB
``huasco_sw_ff_shift.lib``    FF                        shift   1.5 MB
``huasco_sw_func.sdc``        both                      func    6 kB
``huasco_sw_shift.sdc``       both                      shift   2 kB
============================= ========================= ======= =======

The two modes differ in their clocks (``core_clk``, ``hclk`` and the divided
clocks against ``scan_clk`` alone), so each mode has a Liberty of its own.

Liberty
-------

``flow/timing_model.tcl`` runs in one openroad session per corner and mode,
since with several corners loaded the fast view takes the slow
clock-to-output. It reads the kit's Liberty of that corner, the DEF and the
router's ``6_final.spef`` at both corners (``VIEW_SPEF_SLOW`` and
``VIEW_SPEF_FAST``). The mode's own constraints are read with
``set_driving_cell`` turned off, because ``write_timing_model`` would count
the driving cell into every arc, and the SPEF is read after them.
``write_timing_model`` then gives setup and hold at the inputs and the
insertion delay of each clock pin. It sets derates and port delays aside, so
the arcs carry no derate and no uncertainty.

The script measures the rest in the same session, without derates and
uncertainty, against the edge of each port's reference clock at its pin
(``core_clk`` for the lane, protocol, strobe, phase and scan ports in mode
``func``, ``hclk`` for the AHB ports, ``scan_clk`` for every port in mode
``shift``):

* setup and hold of the 829 lane and protocol inputs in mode ``func``, which
  ``write_timing_model`` leaves bare because their registers are on the
  generated ``lane_clk`` and ``prot_clk``. Setup is 1000 ps less the slack
  against a zero input delay on ``core_clk``, and hold is the negative of the
  hold slack;
* clock-to-output of all 844 outputs in both modes, as the clock's period less
  the worst slack against a zero output delay, at each load of the table
  (1.44 to 92.16 fF), with the SPEF read again after each load (a load set
  later is timed wrongly until then);
* the output transition, as the port's slew at each load.

Every rising edge of the divided clocks is a rising edge of ``core_clk``, so
the divided arcs include the divider and the lane or protocol tree. At SS, for
example, ``lane0_in_data[0]`` has a setup of -214.0 ps and a hold of 273.1 ps
against the ``core_clk`` pin (run R11b).

Ports without any arc are the supplies, the clock and test-mode ports held by
case analysis in the mode, and ``ahb_htrans[0]``, which the slave never reads.

A comment line in each Liberty gives the mean clock arrival at the block's
registers of each clock, measured as the constraints measure it, with their
derates:

========== ======= ======= ======== ======== ========
corner     core    lane    prot     hclk     scan
========== ======= ======= ======== ======== ========
SS         301.9   316.0   344.5    221.0    299.6
FF         186.0   191.0   212.1    136.5    183.8
========== ======= ======= ======== ======== ========

(ps from the clock pin, run R11b, router's SPEF). The macros have a typical
view only, which stands in at both corners, so every figure of the views that
runs through a macro, and the insertion delays and mean arrivals that include
a macro pin, are estimates at SS and FF.

Output arcs and port buffers (runs R4 to R11b)
-----------------------------------------------

On run R4 the clock-to-output arcs of ``write_timing_model`` were up to
65.4 ps shorter than flat timing of the same layout (``scan_out[0]`` in mode
``shift``), and up to 62 ps on R7, while every input arc agreed within
0.001 ps. A session on R7's layout that timed ``scan_out[0]`` before and
after writing the model gave the same flat path both times::

   g_egress[1].u_egress_port.out_data[26]$_DFFE_PP_/QN   323.073
   load_slew12596/Y (BUFx4_ASAP7_75t_R)    slew 158.8    410.903
   scan_out[0] (out)                       slew 226.0    466.858

The model's table gave 415.9 ps at 2.88 fF with a transition of 22.5 ps, so
it had left out the 150 um wire between the last buffer and the pin. That
buffer stood at (249.2, 41.6) um, near the south-east corner, and the pin is
on the north edge. Placement had moved the flow's port buffers inland, and the
post-tree hook accepted any lone buffer as a port's buffer. A query of the
routed DEF found 172 inputs and 116 outputs whose buffer stood more than
15 um from the pin (118 um at ``dp_credit_path[0]``).

Fixes, in order:

* R11: the post-tree hook now accepts a port buffer only within 10 um of its
  pin and adds a held ``BUFx4`` at the pin otherwise (380 buffers, none left
  beyond 15 um). The output arcs then missed flat timing by at most 3.0 ps
  (``usb3_in_ready``, SS, shift), the stub between the port buffer and the
  pin. The longer chain end at ``scan_out[0]`` (now repaired as three
  ``BUFx2`` stages to the port buffer, 644.6 ps in mode ``shift``) missed its
  functional half-period budget at the scratch top by 5.9 ps, because the
  flow timed the scan ports only on ``scan_clk``.
* R11b: the flow's constraints keep the functional scan budgets beside the
  shift ones, and the model script measures every output arc itself.

===================== ======== ======== ======== ========
item                  SS func  SS shift FF func  FF shift
===================== ======== ======== ======== ========
R4, output arcs       -43.3    -65.4    -20.9    -33.6
R11, output arcs      -2.6     -3.0     -1.3     n/a
R11b, output arcs     -0.077   -0.077   -0.024   -0.024
R11b, input arcs      -0.001   -0.001   -0.001   -0.001
===================== ======== ======== ======== ========

(worst model minus flat in ps, over 88 output and 268 input arcs at the
sample ports. The R11 FF shift figure was not taken, since the run was stopped when the layout
under it was rebuilt.)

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
edge. All three clocks then reach the block's clock pin, and each port is also
checked against the two others.

Until run R11b those pairs were declared false at the ports, which the
requirements do not allow among ``core_clk``, ``lane_clk`` and ``prot_clk``.
They are now multicycle paths that give each pair the port's own period (the
table in the integration notes, section Timing the adapter ports). A pair
also takes the capturing clock's uncertainty, so a lane input checked at a
``prot_clk`` edge would carry 120 ps and a ``core_clk`` input at a
``lane_clk`` or ``prot_clk`` edge 60 or 120 ps. Two clock-pair uncertainties
give those pairs the launching clock's figure. The outputs that the same pairs
launch are also checked on their own clock, which then binds.

We ran the scratch top on the Liberty of run R7 with each form. Without the
two pair uncertainties, lane inputs lost 60 ps and ``sync_strobe`` 90 ps
against the false-path form (SS, func). With them, all 76 items of SS and FF
gave exactly the same slack in both forms.

At the router top the generated clocks stand on the adapters' own dividers.
They rise at the block's port edges only if both dividers restart on the same
``sync_strobe``, and ``lane_phase`` and ``prot_phase`` show at the boundary
which core cycles end with such an edge.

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

Results on run R11b (router's SPEF at both corners), every item passing:

===================== ======== ======== ======== ========
item                  SS func  SS shift FF func  FF shift
===================== ======== ======== ======== ========
scratch items failed  0 of 38  0 of 38  0 of 38  0 of 38
worst input setup     180.3    3954.3   256.9    4332.5
worst input hold      74.3     5017.4   53.0     5002.8
worst output setup    135.4    4315.3   293.0    4519.0
worst output hold     121.0    5041.7   51.1     5003.0
flat, input arcs      -0.001   -0.001   -0.001   -0.001
flat, output arcs     -0.077   -0.077   -0.024   -0.024
===================== ======== ======== ======== ========

(slack in ps at the scratch top, raw resets left out; worst model minus flat
in ps). Some lines of the run:

.. code-block:: text

   Timing views scratch check: 0 of 152 failed
   PASS SS func model against flat outputs: 88 arcs, 0 beyond 1.0 ps; worst -0.077 ps at lane2_out_data[127] fall rising_edge (model 567.409, flat 567.486)
   PASS SS shift model against flat outputs: 88 arcs, 0 beyond 1.0 ps; worst -0.077 ps at lane2_out_data[127] fall rising_edge (model 462.771, flat 462.848)
   PASS FF func model against flat inputs: 268 arcs, 0 beyond 1.0 ps; worst -0.001 ps at dp_credit_path[0] rise setup_rising (model -113.422, flat -113.421)
   Timing views flat check: 0 of 8 failed

On run R13, whose output ports keep their own nets (runs/signoff.rst, R12),
both checks passed again: 0 of 152 scratch items and 0 of 8 flat items failed,
with input arcs within 0.001 ps and output arcs within 0.068 ps of flat
timing (``lane2_out_data[127]``, SS), and ``make check-views-physical``
passed all 41 items and the test top.

``make check-views-timing-broken`` makes three broken copies with
``tests/break_timing_views.py``. Each check failed on its copy with exit
status 1, as the target requires:

.. code-block:: text

   FAIL SS func model against flat inputs: 268 arcs, 2 beyond 1.0 ps; worst +200.000 ps at lane1_in_valid rise setup_rising (model 175.220, flat -24.780)
   FAIL SS func constraints: build/timingviews/broken/unknown_port.sdc read with 1 warnings or errors, first: Warning 366: unknown_port.sdc line 108, port 'sync_strobe_late' not found.
   FAIL SS func budgets: 1741 ports with a budget in the limits, 2 differ in build/timingviews/broken/dropped_port.sdc, such as sync_strobe input -max missing against 500.0; sync_strobe input -min missing against 50.0
   FAIL SS func unconstrained ports: 1 ports with arcs but no path at the scratch top, such as sync_strobe

(run on R11b's views)

A missing Liberty gave exit status 2.

Not checked
-----------

* The views carry a single clock-to-output arc, the longest path. The
  shortest is up to 85.1 ps earlier at SS (``ahb_hresp``), which hold checks
  at the top do not see.
* Output transitions are the port's slew property and are not compared.
* Input arcs are scalar, for an ideal input edge. A real driver's slew moves
  them by a few ps.
* The raw resets are bounded by ``set_max_delay`` and are not compared with
  the flat timing.
* The views were written from the router's SPEF at both corners, not from the
  physical views' slow and fast SPEF.
* Other sessions of R4's layout had given other clock-to-output figures for
  one port (``lane1_out_data[127]`` in shift: 395.8, 579.6 and 592.7 ps).
  With the outputs measured in the model's session this has not been seen
  again, and its cause was not found.
* The generated clocks of the hand-off SDC were read at the scratch top only.
  That the top's dividers rise at the block's port edges rests on the
  ``sync_strobe`` rule and on ``lane_phase`` and ``prot_phase``, and no top
  testbench checks it.
