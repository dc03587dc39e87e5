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

The picture is the cell density of the routed layout of run R14 (commit
bbceab4).

Status
------

Release 1.1 is commit bbceab4 (release 1.0 was 6eb39e9). The design is **not
signed off**: the whole sign-off of the clean-checkout run R14 (`make signoff`
at bbceab4) ended in SIGNOFF OPEN, with one item open, the read throughput
goal, and release 1.1 is made from that run's routed database.
`signoff run --release` on the same build gave SIGNOFF FAIL on that goal
alone, since the release bars allow no open item (`runs/release.rst`). All
figures below are from R14 unless a row says otherwise.

The RTL is frozen at commit c7a1d5a, with the later changes that
`runs/register_matching.rst` and `runs/throughput.rst` give with their causes.
The outline is fixed: a die of 257.364 x 198.720 um (51,143.4 um2) and a core
of 253.044 x 194.400 um (49,191.8 um2), derived in `doc/floorplan.rst`.

Closed:

* Specification, interface, unit contracts and design review (`doc/`), and
  Murphi models of the credit loop and the buffer-manager pipeline
  (`make model`, outside CI).
* RTL of every unit at full size, `PATHS` = 8, with the nine macros behind
  wrappers and our own macro models.
* Layout to GDS (`make final`): floorplan, pins, power grid, scan swap and 16
  chains stitched by location with lockup latches, placement, our own clock
  tree hooks, a held buffer at every port, routing on M2 to M7, a timing ECO
  stage on the routed database, and the GDS.
* Every check of the sign-off in run R14 except the read goal: lock, rebuilt,
  design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl,
  crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
  parasitics, slack, clocks, electrical, sdc, constrained and exceptions. The
  RTL check proves all 22,419 registers against the RTL since the bank
  preferences became one packed vector (`runs/register_matching.rst`).
* The project's own checks on the routed design of R14 (`make own-checks`):
  floorplan and flow settings, utilization, SLVT share, clock insertion and
  skew at both corners, scan shift through every chain, the four-state reset
  run, first-beat latency, pick and credit decrement on the netlist with the
  timer's report of that path, and both checks of the hand-off views.
* Hand-off views (`make views`, below), each with its check.

Open (each with its figure and cause in `signoff/pending`):

* Read throughput: 251.18 Gb/s against 256 in the sign-off's workload run.
  A read is lost in each cycle in which every adapter with cells in the pool
  has a full egress FIFO, and each loss stays lost while writes run at one a
  cycle. A read in every cycle needs about 100 to 200 cells of egress storage
  per adapter, which the frozen outline does not hold. The cause was traced
  cycle by cycle, and six changes to the read side were tried (one kept) and
  are recorded with their figures. The admission change that came from the same
  trace brought the write side to 256 Gb/s (`runs/throughput.rst`,
  specification section Sustained rates).
* The slow and fast SPEF views carry the nominal extraction, because the kit
  has no rule set for maximum or minimum RC (`runs/views.rst`). This is an own
  item, which the sign-off does not judge.

Thin margins, all passing: the `core_clk` to `prot_clk` crossing skew is
78.2 ps at SS against 80 (its worst pair ends at the HopID table's clock pin,
an estimate), and the hold margin is +9.7 ps at FF.

No locked limit was found to misstate the requirements.

Targets
-------

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup, both modes | 1.0 GHz at SS, 5% OCV | +38.3 ps (func, SS); shift +591.9 ps | R14 sign-off |
| hold, both modes | 0 ps at SS and FF | +28.3 ps at SS, +9.7 ps at FF | R14 sign-off |
| write throughput | 256 Gb/s | 256.00 Gb/s | R14 sign-off bench, `workload` |
| read throughput | 256 Gb/s | **251.18 Gb/s, open** | R14 sign-off bench, `workload` |
| first-beat latency, lane to lane | 20 core cycles | 20 on the RTL and on the routed netlist | R14 sign-off bench; `make latency-netlist` |
| pick and credit decrement | one core cycle | one cycle on the routed netlist (36 picks); path slack +109.9 and +34.9 ps at SS, no multicycle | R14 `make pick-credit`, `make pick-credit-path` |
| insertion delay, `core_clk` | 350 ps | 329.7 ps at SS, 201.5 ps at FF | R14 `make measure` |
| insertion delay, `lane_clk` / `prot_clk` | 420 ps | 346.9 / 387.7 ps at SS, 207.8 / 237.1 ps at FF | R14 `make measure` |
| skew within a domain | 80 ps | 25.7 ps at SS, 18.7 ps at FF (core) | R14 `make measure` |
| skew at crossing registers, lane / prot | 80 ps | 34.0 / 78.2 ps at SS, 17.2 / 49.1 ps at FF | R14 `make measure` |
| false paths among core, lane, prot | none | none in `constraints/` or the hand-off SDC; each of the 14 exceptions has a reason | `constraints/`, `views/`; R14 sign-off `exceptions` |
| SLVT share | 28% | 2.56% of cells | R14 `make measure` |
| static IR drop | 3% (1.5% from the block's pins) | 0.87% (6.1 mV) | R14 sign-off (estimate: macros by the specification's power) |
| DRC, LVS | no error beyond a stock block's | 0 markers judged; LVS 7 of 7 | R14 sign-off |
| line and branch coverage | 90% | 99.8% and 98.6% | R14 sign-off |
| mutants caught | 85% of 30, 70% of 20 | 90% and 100% | R14 sign-off |
| die area | 51,143.4 um2 (frozen outline) | 51,143.4 um2 | R14 sign-off |
| standard cells | 50,000 planned | 95,258 after synthesis, 111,202 routed | R14 sign-off |
| utilization | 53% at the floorplan | 53.12% at the floorplan (the outline was fixed at 53.00% of the frozen netlist), 59.20% routed | R14 `make check-floorplan`, `make measure` |
| power, workload | | 99.0 mW | R14 sign-off (estimate) |

Figures that touch a macro rest on its typical-only Liberty and are
estimates, and so are power and IR drop, which take the macros' power from the
specification.

Hand-off views
--------------

`make views` builds them from the routed layout into `build/views`. The
abstract, the pin order and the Liberty files are committed in `views/` with
the hand-off SDC, and the sign-off's `[[rebuilt]]` entries compare the
committed abstract, pin order and Liberty with the rebuilt ones.

| view | file | check |
|---|---|---|
| GDS | `build/views/huasco_sw.gds` (the kit has no layout for the three macro types) | sign-off `drc`, `lvs`; `make check-views-physical` |
| LEF | `views/huasco_sw.lef` | `make check-views-physical` (pins, outline and obstructions against the DEF, a test top routed to it) |
| Liberty | `views/huasco_sw_{ss,ff}.lib`, `_shift` for mode `shift` | `make check-views-timing` (scratch top; arcs against flat timing within 1 ps) |
| netlist | `build/views/huasco_sw.v`, `huasco_sw_physical.v` | `make check-views-physical` |
| SPEF | `build/views/huasco_sw_{slow,fast}.spef` | `make check-views-physical` |
| SDC | `views/huasco_sw_func.sdc`, `views/huasco_sw_shift.sdc` | `make check-views-timing` (no unconstrained port, budgets equal to the limits) |
| pin order | `views/huasco_sw_pins.csv` | `make check-views-physical` (against DEF and LEF) |

`doc/integration.rst` says what the router top must do and may assume.

Building and testing
--------------------

The test command, which continuous integration runs, is

    bash .ci/run

It calls `make ci`: the sign-off's lock, design, testbench, coverage and
mutation checks, then synthesis, placement with the scan chains, the floorplan
and flow checks with their failure cases, equivalence of the placed netlist
with the RTL (and of a broken netlist, which must fail), and the early
sign-off on the placed DEF. It passed in a clean clone at 6eb39e9 in 20
minutes, with an empty HOME, in CI at 1c0d3d3 in 22 minutes, and in a clean
clone of 75e34d1 (the code of release 1.1) in 19 minutes.

`make signoff` rebuilds everything from a clean checkout to GDS, builds the
hand-off views, runs the whole sign-off and then the project's own checks
(`make own-checks`), and fails if any of them does. It runs outside CI. Run
R14 took 119 minutes with `THREADS=4` (the sign-off 62 of them) and exited
with status 0.

Other targets: `make synth`, `make place`, `make cts`, `make final`,
`make final-picture`, `make views`, `make update-views-physical`,
`make update-views-timing`, `make equivalence`, `make measure`,
`make scan-shift`, `make reset-x`, `make latency-netlist`, `make pick-credit`,
`make pick-credit-path`, the failure cases of each own check (`make
measure-broken`, `scan-shift-broken`, `reset-x-broken`,
`latency-netlist-broken`, `check-floorplan-broken`, `check-flow-broken`,
`check-views-physical-broken`, `check-views-timing-broken`,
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
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO, views and measurement scripts |
| `scripts/` | the floorplan check, the layout measurements and the view checks |
| `views/` | committed hand-off views |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, units, floorplan, models, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool-specific scripts and notes |
| `tests/` | test inputs and generators of broken inputs for the project's own checks |
