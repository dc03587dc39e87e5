Huasco-SW
=========

Huasco-SW is the transport-layer packet switch of a USB4 dock router. Three
USB4 lane adapters and the PCIe, USB3 and DisplayPort protocol adapters send
128-bit packet streams in on the west edge. The switch cuts them into 32-byte
cells, looks up each packet's path in a HopID table, keeps the cells in a
shared pool of 1,024 cells, schedules them per egress adapter against link
credits, and sends them out on the east edge. The block is one flat level in
ASAP7, `huasco_sw`, with nine SRAM macros, at a 1.0 GHz core clock.

![Placed huasco_sw: the pool row of four banks across the middle, the HopID table at its west end, the four register files below it, ingress pins west, egress pins east](doc/images/huasco_sw_placed.png)

The picture is the placement density of run P2 (commit 840e6e0).

Status
------

The design is **not signed off**. It has been synthesized and placed, not
routed. No clock tree, routing, GDS or whole sign-off run exists yet.

Closed:

* Specification, interface, unit contracts and design review (`doc/`).
* Murphi models of the credit loop and the buffer-manager pipeline
  (`make model`, outside CI): all eleven configurations give their expected
  result.
* RTL of every unit at full size, `PATHS` = 8, with the nine macros behind
  wrappers and our own macro models.
* Synthesis, with the cell count at `PATHS` 8, 12, 16 and 20 (runs S1 to S5).
* Floorplan, pins, power grid, scan flop swap and placement, with the flow's
  own checks and the floorplan check, each seen to fail on a bad input.
* Timing at placement: worst `core_clk` setup slack +0.09 ps at the slow
  corner with ideal clocks (run P2).
* Equivalence of the placed netlist with the RTL (scan enable held at 0).
* Early sign-off on the placed DEF: lock, placement, exceptions, constrained
  and sdc pass.
* The testbench: all twelve runs pass the sign-off's bench check, with 99.8%
  line and 98.6% branch coverage, and the mutation draw catches 27 of 30
  mutants over all modules and 20 of 20 in control logic. The three survivors
  are listed in `tb/README.rst`.

Open (each with its figure in `signoff/pending` or `tb/pending`):

* Throughput: the workload gives 255.87 Gb/s written and 249.76 Gb/s read
  against 256 each (`runs/throughput.rst`).
* Clock tree, routing, GDS, the whole sign-off, scan stitching, the scan
  shift and four-state simulations, IR drop at sign-off, crossings, and the
  hand-off views.
* The first-beat latency meets its limit of 20 core cycles with no margin.

Targets
-------

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz | setup +0.09 ps at placement, slow corner, ideal clocks | P2 |
| write throughput | 256 Gb/s | 255.87 Gb/s | sign-off bench check, `workload`, `.ci/run` in a clean clone at 7d1c69d |
| read throughput | 256 Gb/s | 249.76 Gb/s | sign-off bench check, `workload`, `.ci/run` in a clean clone at 7d1c69d |
| first-beat latency, lane to lane | 20 core cycles | 20 | sign-off bench check, `latency`, `.ci/run` in a clean clone at 7d1c69d |
| line and branch coverage | 90% | 99.8% and 98.6% | sign-off coverage check, `.ci/run` in a clean clone at 7d1c69d |
| mutants caught | 85% of 30, 70% of 20 | 90% and 100% | sign-off mutation check, `.ci/run` in a clean clone at 7d1c69d |
| pick and credit decrement | one core cycle | one core cycle by construction | specification, Pipeline |
| standard cells | 50,000 planned | 95,089 at `PATHS` 8 | S5 |
| utilization at the floorplan | 53% | 53.0% | P2 |
| outline | 1.3 : 1 | die 257.256 x 198.990 um, core 252.936 x 194.670 um | P2 |
| SLVT share | 28% | 2.3% of cells | S5 |
| static IR drop | 3% (1.5% from the block's pins) | 0.24% VDD, 0.35% VSS, estimate of the flow at placement | P1 |
| insertion delay, skew | 350 / 420 ps, 80 ps | not measured (no clock tree) | |
| setup and hold at sign-off | 0 ps | not run | |

Building and testing
--------------------

The test command, which continuous integration runs, is

    bash .ci/run

It calls `make ci`: the sign-off's lock, design, testbench, coverage and
mutation checks, then
synthesis, placement, the floorplan and flow checks with their failure cases,
equivalence of the placed netlist with the RTL (and of a broken netlist,
which must fail), and the early sign-off on the placed DEF.

Other targets: `make synth`, `make place`, `make picture`, `make equivalence`,
`make model`.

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
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan swap and placement scripts |
| `scripts/` | the floorplan check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, units, floorplan, models, design review |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool-specific scripts and notes |
| `tests/` | test inputs of the project's own checks |
