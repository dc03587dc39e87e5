Huasco-SW
=========

Huasco-SW is the transport-layer packet switch of a USB4 dock router. Three
USB4 lane adapters and the PCIe, USB3 and DisplayPort protocol adapters send
128-bit packet streams in on the west edge. The switch cuts them into 32-byte
cells, looks up each packet's path in a HopID table, keeps the cells in a
shared pool of 1,024 cells, schedules them per egress adapter against link
credits, and sends them out on the east edge. The block is one flat level in
ASAP7, `huasco_sw`, with nine SRAM macros, at a 1.0 GHz core clock.

![Routed huasco_sw, cell density: the pool row of four banks across the middle, the HopID table at its west end, the four register files below it, ingress pins west, egress pins east, AHB, clocks and test north](doc/images/huasco_sw_routed.png)

The picture is the cell density of the routed layout of run R4 (commit
217ae10).

Status
------

The design is **not signed off**. It is routed and streamed to GDS, and the
whole sign-off (run R4, commit 217ae10, `signoff run
signoff/huasco_sw.toml`) passes every check of both modes at the SS, TT and
FF corners except those listed as open below.

The RTL is frozen at commit c7a1d5a. The outline that the floorplan fixes from
53% utilization of that netlist is a die of 257.364 x 198.720 um
(51,143.4 um2) and a core of 253.044 x 194.400 um (49,191.8 um2).

Closed:

* Specification, interface, unit contracts and design review (`doc/`), and
  Murphi models of the credit loop and the buffer-manager pipeline
  (`make model`, outside CI).
* RTL of every unit at full size, `PATHS` = 8, with the nine macros behind
  wrappers and our own macro models.
* Layout to GDS (`make final`): floorplan, pins, power grid, scan swap and 16
  chains stitched by location with lockup latches, placement, our own clock
  tree hooks (the divider on an early branch, the macros on the register
  tree), routing on M2 to M7 with no router marker, and the GDS.
* Sign-off on run R4: lock, design, bench, coverage, mutants, size,
  structure, crossings, equiv, rtl, placement, macros, grid, routing, power,
  IR drop, DRC, LVS, corners, parasitics, setup and hold in both modes,
  clocks, electrical, sdc, constrained and exceptions.
* The project's own checks on the routed design (`make own-checks`): scan
  shift through every chain, the four-state reset run, both fixed latencies
  on the netlist, utilization and SLVT share.

Open (each with its figure in `signoff/pending`):

* Throughput: the workload gives 255.71 Gb/s written and 253.89 Gb/s read in
  run R4, and 255.81 and 252.97 Gb/s with the testbench change above, against
  256 each. Three changes were tried for the read side, and one was
  kept (`runs/throughput.rst`).
* Gate-level simulation failed in run R4, because the testbench's adapter
  models took beats that the netlist shows from a random start before the
  first reset reaches a port. The testbench now holds its adapters idle until
  then (interface document, Resets). With the committed testbench the
  sign-off's gatesim check passed in a run of its own (24 of 24 items, on the
  R4 netlists), and coverage (99.8% and 98.6%) and mutants (27 of 30, 20 of
  20) passed again. The bench change had let two mutants survive by a shift of
  the random sequence, so the incast run gained two cases that catch them.
* Clock insertion and skew at the slow corner: `core_clk` reaches 359.7 ps at
  a register file's clock pin against 350 (the registers stay at or under
  339.7 ps), and the prot ports lag the core crossing registers by 89.7 ps
  against 80 (`runs/clock_tree.rst`).
* The first-beat latency meets its limit of 20 core cycles with no margin.
* Not done yet: the hand-off views (LEF, Liberty per corner, SDC for the
  router top) and the read of those views at a scratch top.

Targets
-------

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz | +32.4 ps at SS, worst of both modes | R4 sign-off |
| hold | 0 ps | +7.1 ps at FF | R4 sign-off |
| write throughput | 256 Gb/s | 255.71 Gb/s | R4 sign-off bench, `workload` |
| read throughput | 256 Gb/s | 253.89 Gb/s | R4 sign-off bench, `workload` |
| first-beat latency, lane to lane | 20 core cycles | 20, on the RTL and on the routed netlist | R4 sign-off bench; `make latency-netlist` |
| pick and credit decrement | one core cycle | one cycle on the RTL (`latency`, `credits`); on the netlist only through the credit counts | R4 |
| insertion delay, `core_clk` | 350 ps | 359.7 ps at SS (macro pin), 214.2 ps at FF | `make measure`, R4 |
| insertion delay, `lane_clk` / `prot_clk` | 420 ps | 381.6 / 413.2 ps at SS, 224.3 / 248.4 ps at FF | `make measure`, R4 |
| skew within a domain | 80 ps | 36.4 ps at SS (core) | `make measure`, R4 |
| skew at crossing registers, lane / prot | 80 ps | 52.2 / 89.7 ps at SS, 25.8 / 53.2 ps at FF | `make measure`, R4 |
| line and branch coverage | 90% | 99.8% and 98.6% | R4 sign-off |
| mutants caught | 85% of 30, 70% of 20 | 90% and 100% | R4 sign-off |
| standard cells | 50,000 planned | 95,005 after synthesis, 111,847 routed | R4 |
| utilization | 53% at the floorplan | 53.00% at the floorplan, 59.3% routed | R4 |
| SLVT share | 28% | 2.71% of cells | `make measure`, R4 |
| static IR drop | 3% (1.5% from the block's pins) | 0.88% | R4 sign-off (estimate: macros by the specification's power) |
| power, workload | | 99.2 mW | R4 sign-off (estimate) |

Figures that touch a macro rest on its typical-only Liberty and are estimates.

Building and testing
--------------------

The test command, which continuous integration runs, is

    bash .ci/run

It calls `make ci`: the sign-off's lock, design, testbench, coverage and
mutation checks, then synthesis, placement with the scan chains, the floorplan
and flow checks with their failure cases, equivalence of the placed netlist
with the RTL (and of a broken netlist, which must fail), and the early
sign-off on the placed DEF. It passed in a clean clone at 217ae10 in 16
minutes.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off and then the project's own checks (`make own-checks`), and
fails if any of them does. It runs outside CI. From a clean clone at 61e37ea it rebuilt the layout to GDS in about 10 minutes and then ran the sign-off, whose checks passed as in R4 as far as it was followed; its end and the own-check step were not seen.
Other targets: `make synth`, `make place`, `make cts`, `make final`,
`make final-picture`, `make equivalence`, `make measure`, `make scan-shift`,
`make reset-x`, `make latency-netlist`, the failure cases of each own check
(`make measure-broken`, `scan-shift-broken`, `reset-x-broken`,
`latency-netlist-broken`, `check-floorplan-broken`, `check-flow-broken`,
`equivalence-broken`), and `make model`.

The project needs the installed `signoff` command, which judges every result;
only its SIGNOFF PASS is a sign-off. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are in
`tools/README.rst`. `build/` holds every result and is not committed.

Layout
------

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `macros/` | simulation models of the three macro types |
| `tb/` | top-level testbench and reference model; `tb/gate/` the gate-level runs |
| `model/` | Murphi models |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and measurement scripts |
| `scripts/` | the floorplan check and the layout measurements |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, units, floorplan, models, design review |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool-specific scripts and notes |
| `tests/` | test inputs and generators of broken inputs for the project's own checks |
