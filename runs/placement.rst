Placement runs
==============

Each run goes through ``make place`` (floorplan, pins, macros, grid, taps, scan
swap, global and detailed placement) at the slow and fast corners. Timing is
read after detailed placement with ideal clocks and placement parasitics, so
hold figures there say little. Figures rest on the macros' typical-only
Liberty, used at both corners, and are estimates where a path touches a macro.

P0: grid pitch on a stand-in netlist
------------------------------------

The flow scripts were first run on a stand-in netlist with the real top-level
ports, the nine macros under their real instance names, two kit clock gates and
about 37,000 cells (11,200 flops), since the design's own netlist did not exist
yet. It showed that the scripts place all nine macros, 1,748 pins, taps and the
grid, swap every flop, and pass the flow's checks and the floorplan check.

The IR analysis of that layout with the kit's M5 pitch (5.4 um) missed the
1.5% budget. Most of the drop sat in dense logic, between the rails and M5:

.. code-block:: text

   Supply voltage   : 6.30e-01 V
   Worstcase IR drop: 1.63e-02 V
   Percentage drop  : 2.58 %

The grid was rebuilt on the same placement with other pitches for M5, M6, M7,
and M8 with M9. The first column holds ``scan_en`` at the default activity, the
second holds it still, as in mission mode (the flow does the latter).

=========================== ============= =============
pitches (um)                scan_en free  scan_en still
=========================== ============= =============
5.4, 5.4, 10.8, 21.6        3.08%         2.58%
5.4, 5.4, 5.4, 21.6         2.90%         not run
5.4, 5.4, 10.8, 10.8        2.89%         not run
5.4, 5.4, 5.4, 10.8         2.77%         not run
5.4, 2.7, 10.8, 21.6        not run       2.48%
2.7, 5.4, 10.8, 21.6        not run       1.45%
2.7, 2.7, 5.4, 10.8         not run       1.23%
2.16, 5.4, 10.8, 21.6       not run       1.43%
2.16, 5.4, 5.4, 10.8        not run       1.24%
2.16, 5.4, 10.8, 10.8       not run       1.29%
2.16, 2.7, 10.8, 10.8       not run       1.25%
=========================== ============= =============

We kept M5 at 2.16 um, as in the kit's grid for blocks, and M8 and M9 at
10.8 um, which cost no signal tracks. M7 stays at 10.8 um. With the new grid
built by the flow, a fresh placement of the stand-in read 0.95% on VDD and
1.02% on VSS. Its timing (core_clk -16 ps at the slow corner) belongs to the
stand-in's logic and was not used.

Not checked here: routing, the early sign-off run (its constraints name the
real design's pins), and the tap rule by sign-off (the floorplan check found
every cell within 30 um of a tap).

P1: first placement of the design
---------------------------------

The netlist came from the project's synthesis (``make synth`` into the
placement build folder) on the RTL of the working tree, while the shared
synthesis output still held an early netlist without registers. The shared
netlist written a little later is the same file byte for byte, and the run was
repeated from it into ``build/place`` with the same figures.

The SDC that synthesis writes for layout held none of the files that
``flow.sdc`` sources, and does not load signoff's SDC helper, so ``make place``
on it stops at once:

.. code-block:: text

   Error: 1_2_yosys.sdc, 13 invalid command name "at_mean_arrival".

This run therefore read ``flow.sdc`` with those files written in and the
helper sourced first (``PLACE_SDC_IN`` pointed at that file). Nothing else
was changed.

The netlist is more than twice the planned size, 115,016 cells with 25,172
flops (15,887 um2 of cells against the planned 9,000), so the outline grew
with it:

================= ========================= =========================
figure            plan                      P1
================= ========================= =========================
cells             about 50,000              115,016
cell area         9,000 um2                 15,887 um2
core              230 x 177 um              264.438 x 203.580 um
core area         41,000 um2                53,834 um2
utilization       53%                       53.00% (58.3% after place)
================= ========================= =========================

Macro positions (lower left corner, um):

================ ================== ================ ===========
macro            master             x, y             orientation
================ ================== ================ ===========
HopID table      fakeram7_256x32    47.520, 84.240   R0
bank 0           fakeram7_256x256   58.050, 62.640   MY
bank 1           fakeram7_256x256   105.354, 62.640  R0
bank 2           fakeram7_256x256   140.778, 62.640  MY
bank 3           fakeram7_256x256   188.082, 62.640  R0
link low         fakeregfile_128x64 113.292, 2.160   MY
link high        fakeregfile_128x64 130.302, 2.160   R0
head descriptors fakeregfile_128x64 140.832, 2.160   MY
tail descriptors fakeregfile_128x64 157.842, 2.160   R0
================ ================== ================ ===========

All 25,172 flops became SDFH of the same drive (24,896 of them SDFHx1 RVT), and
the two kit clock gates and eight clock-mux gates were held. Placement added
port buffers, repair buffers and 6,602 taps, so the layout holds 131,584 cells
and 18,749 um2 of standard cells. The flow's checks and the floorplan check
passed (21 of 21).

Setup at the slow corner, ideal clocks:

========== ========== =========
clock      worst (ps) TNS (ps)
========== ========== =========
core_clk   -28.9      -205.2
lane_clk   570.8      0
prot_clk   525.5      0
hclk       1801.9     0
scan_clk   3423.2     0
========== ========== =========

The core_clk miss is 2.9% of the period, inside the 5% target. Every one of
the worst ten paths starts at ``u_buffer_manager.u_head_writes.entry_valid[2]``
and ends at ``entry_queue[2][0..5]`` or ``entry_head[2][10..13]`` of the same
slot, through ten cells:

.. code-block:: text

   161.7  161.7 ^ u_buffer_manager.u_head_writes.entry_valid[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   180.7  342.4 v _116962_/SN (FAx1_ASAP7_75t_R)
   137.6  480.0 v _116965_/Y (AO32x1_ASAP7_75t_R)
   ...
    16.6  957.5 ^ _194084_/Y (INVx1_ASAP7_75t_R)
                      -28.9   slack (VIOLATED)

The valid bits of the head-write queue go through an adder (the full adder's
sum output) before they choose the slot that is loaded, so the fix belongs in
the RTL of the head-write queue, for example a one-hot free-slot pointer held
in flops. We did not touch placement settings for it.

Hold before the clock tree reads -6.0 ps at the macros' write-data pins
(fast corner), which hold repair after the tree is for.

The IR analysis read 0.24% on VDD and 0.35% on VSS, with 46.6 mW in the grid
(16.6 mW of macros). The clock roots were left out of it (see the floorplan
notes), so the clock wires' 4.4 mW are not in that figure.

Run times on four threads:

=========================== ========
step                        time (s)
=========================== ========
floorplan, pins, scan swap  6.2
macros (kept), taps, grid   2.8
global placement            23.7
repair                      8.1
detailed placement          9.2
checks, reports, DEF        24
=========================== ========

Not checked here: routing, the early sign-off run (the sign-off set-up has no
``design.json`` yet), and the scan chains (SI stays open, and the timer counts
the 25,172 open SI pins as unconstrained endpoints, which the flow's check
leaves out). ``scan_mode`` has no input delay, so its paths are not timed, and the
check reports it without failing.

P2: the design at PATHS = 8
---------------------------

With ``PATHS`` set to 8 (run S5, 95,089 cells and 22,336 flops) and the scan
inputs tied to their own flop's QN until stitching, the same scripts gave a
core of 252.936 by 194.670 um at 53.0%, and 58% after placement. The RTL had
by then been reworked along the paths above (the head-write queue and the
schedulers' credit counters), and setup met after detailed placement:

.. code-block:: text

   WORST SLACK AND TNS, ALL CORNERS
   worst slack max 0.09
   tns max 0.00
   worst slack min -4.89

The worst ``core_clk`` path ran from the read stage address of the buffer
manager to the admission check (+0.09 ps); ``lane_clk`` and ``prot_clk`` had
about 540 ps to spare and ``hclk`` about 1,770 ps. Hold is read before the
clock tree and says little yet. The floorplan check passed all 21 items, the
placed netlist was proved equal to the RTL with ``scan_en`` held at 0, and the
early sign-off on the placed DEF passed lock, placement, exceptions,
constrained and sdc. The IR analysis was not repeated for this run.

====================== ============== ==============
figure                 P1 (PATHS 16)  P2 (PATHS 8)
====================== ============== ==============
cells in the netlist   115,016        95,089
core (um)              264.4 x 203.6  252.9 x 194.7
worst core_clk setup   -28.9 ps       +0.09 ps
====================== ============== ==============
