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

The picture is the cell density of the routed layout of release 1.2 (the ECO
database of run R15, commit a16da9d).

Status
------

Release 1.2 is commit a16da9d (release 1.1 was bbceab4, release 1.0 6eb39e9).
It adds one read-only register, `POOL_PEAK` at 0x034, the most pool cells in
use in one core cycle of each snapshot interval (`doc/interface.rst`,
POOL_PEAK), as a functional ECO on the routed database of release 1.1. The
design is **not signed off**: the whole sign-off of the ECO in the
clean-checkout run R15 (`make signoff` at a16da9d) ended in SIGNOFF OPEN, 29 checks passing, with
one item open, the read throughput goal, as in release 1.1.
`signoff run --release` on the ECO gave SIGNOFF FAIL on that goal alone, with 30 checks passing, since the release bars allow no open item (`runs/release.rst`). All
figures below are from R15 unless a row says otherwise. After the release the ECO's testbench patch was refined (commit 664ca0b); it passed the sign-off's bench, coverage and mutants in-tree with the same figures but has not had a clean run (`runs/eco_pool_peak.rst`).

The ECO keeps the frozen design as it is: `rtl/` (locked), `tb/`,
`constraints/`, the flow scripts and `signoff/huasco_sw.toml` are those of
release 1.1, and `make final` still rebuilds release 1.1's routed database,
byte for byte the same DEF in R15. The RTL and testbench changes are patches
in `eco/`, which make applies to a copy under `build/eco/src`. The layout
change is a scripted stage on the routed database (`flow/eco.tcl`,
`make eco-final`): the cones of the changed and new registers are taken from
the patched netlist into the database, the dead gates of the old cones are
removed, only the new cells are placed, the new registers join the nearest
`core_clk` leaf buffers and the nearest scan chains, and the changed nets are
routed again. There is no new placement, clock tree or full route
(`runs/eco_pool_peak.rst`). The ECO is signed off by its own configuration,
`signoff/huasco_sw_eco.toml`, with the same locked limits, a `[frozen]` table
that starts from release 1.1's routed DEF, and its own goals.

| frozen check (R15) | figure |
|---|---|
| `cells_added` | 677 (goal at most 930, 1.5 times the estimate of 620) |
| `cells_removed` | 310 (the old cones, each named in the `[frozen]` exceptions) |
| `cells_resized` | 0 |
| `cells_moved` | 0 (goal 0) |
| `nets_rerouted` | 2,246 |
| ports, pins, pin order, outline, placement | unchanged (`frozen` 6 of 6) |

The new registers are 56 scan flops: the occupancy in two register stages,
the running and the latched peak, the read decode and a two-cycle snapshot
strobe. Twelve frozen registers change their next state (`access_error` and
`rsp_rdata[10:0]`).

Closed:

* Specification, interface, unit contracts and design review (`doc/`), with
  the review of `POOL_PEAK` (rows E1 to E8), and Murphi models of the credit
  loop and the buffer-manager pipeline (`make model`, outside CI).
* RTL of every unit at full size, `PATHS` = 8, with the nine macros behind
  wrappers and our own macro models; the ECO's RTL as `eco/rtl.patch`.
* Layout to GDS of the frozen design (`make final`), and the ECO on its
  routed database (`make eco-final`).
* Every check of the ECO's sign-off in run R15 except the read goal: lock, rebuilt, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions. The RTL check proves all 22,475 registers of the ECO netlist against the patched RTL, and equivalence proves it against the resynthesized patched netlist.
* The project's own checks on the ECO database (`make eco-own-checks`):
  utilization, SLVT share, clock insertion and skew at both corners, scan
  shift through every chain with the new lengths, the four-state reset run,
  first-beat latency and pick and credit decrement on the ECO netlist with the
  timer's report of that path, and both checks of the hand-off views.
* Hand-off views of the ECO (`make eco-views`, below), each with its check.
  The abstract and pin order are those of release 1.1, byte for byte.

Open (each with its figure and cause in `signoff/pending`):

* Read throughput: 252.95 Gb/s against 256 in the sign-off's workload run
  on the patched testbench (251.18 on release 1.1's). The ECO does not touch
  the read side. A read is lost in each cycle in which every adapter with
  cells in the pool has a full egress FIFO, and each loss stays lost while
  writes run at one a cycle. A read in every cycle needs about 100 to 200
  cells of egress storage per adapter, which the frozen outline does not hold
  (`runs/throughput.rst`, specification section Sustained rates).
* The slow and fast SPEF views carry the nominal extraction, because the kit
  has no rule set for maximum or minimum RC (`runs/views.rst`). This is an own
  item, which the sign-off does not judge.
* Four findings of the review of `POOL_PEAK` concern behaviour of release 1.1
  that the ECO does not change, and stay open (`doc/design_review.rst`, E1,
  E3, E4, E8). The rules at the snapshot boundary cannot be seen at the ports,
  so they rest on the equivalence and RTL proofs of the ECO netlist, not on a
  test (E2).

Thin margins, all passing: the `core_clk` to `prot_clk` crossing skew is
78.0 ps at SS against 80 (its worst pair ends at the HopID table's clock pin,
an estimate), and the hold margin is +9.8 ps at FF.

No locked limit was found to misstate the requirements.

Targets
-------

Before is release 1.1 (run R14), after is release 1.2 (run R15, the ECO).

| target | limit | release 1.1 (R14) | release 1.2 (R15) | source |
|---|---|---|---|---|
| core clock, setup, both modes | 1.0 GHz at SS, 5% OCV | +38.3 ps (func, SS); shift +591.9 ps | +32.1 ps (func, SS); shift +591.9 ps | sign-off |
| hold, both modes | 0 ps at SS and FF | +28.3 ps at SS, +9.7 ps at FF | +28.3 ps at SS, +9.8 ps at FF | sign-off |
| write throughput | 256 Gb/s | 256.00 Gb/s | 256.00 Gb/s | sign-off bench, `workload` |
| read throughput | 256 Gb/s | **251.18 Gb/s, open** | **252.95 Gb/s, open** | sign-off bench, `workload` |
| first-beat latency, lane to lane | 20 core cycles | 20 | 20 on the RTL and on the ECO netlist | sign-off bench; `latency-netlist` |
| pick and credit decrement | one core cycle | one cycle (36 picks); +109.9 / +34.9 ps | one cycle (36 picks); +108.5 / +33.4 ps at SS, no multicycle | `pick-credit`, `pick-credit-path` |
| insertion delay, `core_clk` | 350 ps | 329.7 ps SS, 201.5 ps FF | 330.0 ps SS, 201.7 ps FF | `measure` |
| insertion delay, `lane_clk` / `prot_clk` | 420 ps | 346.9 / 387.7 ps SS, 207.8 / 237.1 ps FF | 347.2 / 387.8 ps SS, 207.9 / 237.2 ps FF | `measure` |
| skew within a domain | 80 ps | 25.7 ps SS, 18.7 ps FF (core) | 25.7 ps SS, 18.7 ps FF (core) | `measure` |
| skew at crossing registers, lane / prot | 80 ps | 34.0 / 78.2 ps SS, 17.2 / 49.1 ps FF | 34.0 / 78.0 ps SS, 17.1 / 49.0 ps FF | `measure` |
| false paths among core, lane, prot | none | none; 14 exceptions, each with a reason | none; the same 14 exceptions | sign-off `exceptions` |
| SLVT share | 28% | 2.56% | 2.58% | `measure` |
| static IR drop | 3% (1.5% from the block's pins) | 0.87% (6.1 mV) | 0.87% (6.1 mV) | sign-off (estimate) |
| DRC, LVS | no error beyond a stock block's | 0 markers judged; LVS 7 of 7 | 0 markers judged; LVS 7 of 7 | sign-off |
| line and branch coverage | 90% | 99.8% and 98.6% | 99.9% and 99.2% | sign-off |
| mutants caught | 85% of 30, 70% of 20 | 90% and 100% | 90% and 100% (the same three survivors) | sign-off |
| die area | 51,143.4 um2 (frozen outline) | 51,143.4 um2 | 51,143.4 um2 | sign-off, `frozen` outline |
| standard cells | 50,000 planned | 95,258 after synthesis, 111,202 routed | 95,616 after synthesis of the patched RTL, 111,569 routed | sign-off, `measure` |
| utilization | 53% at the floorplan | 53.12% at the floorplan, 59.20% routed | 59.29% routed | `measure` |
| power, workload | | 99.0 mW | 99.1 mW | sign-off (estimate) |

Own checks in the table ran as `make own-checks` (R14) and `make
eco-own-checks` (R15). Figures that touch a macro rest on its typical-only
Liberty and are estimates, and so are power and IR drop, which take the
macros' power from the specification.

Hand-off views
--------------

`make eco-views` builds the views of release 1.2 from the ECO's routed layout
into `build/eco/views`. The ECO changes no port, so the abstract, the pin
order and the hand-off SDC are those of release 1.1 in `views/`, and the ECO's
sign-off compares the rebuilt abstract and pin order with them. Only the
Liberty of each corner and mode is new, committed in `eco/views/` and compared
by the same `[[rebuilt]]` check.

| view | file | check |
|---|---|---|
| GDS | `build/eco/views/huasco_sw.gds` (the kit has no layout for the three macro types) | sign-off `drc`, `lvs`; `check-views-physical` |
| LEF | `views/huasco_sw.lef` (unchanged) | `check-views-physical` (pins, outline and obstructions against the DEF, a test top routed to it) |
| Liberty | `eco/views/huasco_sw_{ss,ff}.lib`, `_shift` for mode `shift` | `check-views-timing` (scratch top; arcs against flat timing within 1 ps) |
| netlist | `build/eco/views/huasco_sw.v`, `huasco_sw_physical.v` | `check-views-physical` |
| SPEF | `build/eco/views/huasco_sw_{slow,fast}.spef` | `check-views-physical` |
| SDC | `views/huasco_sw_func.sdc`, `views/huasco_sw_shift.sdc` (unchanged) | `check-views-timing` (no unconstrained port, budgets equal to the limits) |
| pin order | `views/huasco_sw_pins.csv` (unchanged) | `check-views-physical` (against DEF and LEF) |

`make eco-own-checks` runs both view checks on the ECO views.
`doc/integration.rst` says what the router top must do and may assume, and
what the new register means for firmware.

Building and testing
--------------------

The test command, which continuous integration runs, is

    bash .ci/run

It calls `make ci`: the sign-off's lock, design, testbench, coverage and
mutation checks, the ECO's testbench on the patched RTL, then synthesis,
placement with the scan chains, the floorplan and flow checks with their
failure cases, equivalence of the placed netlist with the RTL (and of a broken
netlist, which must fail), and the early sign-off on the placed DEF. It passed
in a clean clone of a16da9d with an empty HOME in 28 minutes, while the clean
run R15 shared the machine (19 minutes for release 1.1 alone), and in a clean clone of f2feaa8, with the refined testbench patch, in 23 minutes.

`make signoff` rebuilds everything from a clean checkout: the frozen design to
GDS, the ECO (synthesis of the patched RTL, the cone analysis and the ECO
stage), the ECO's hand-off views, the ECO's whole sign-off and then the
project's own checks on the ECO database, and fails if any of them does. It
runs outside CI. Run R15 took 109 minutes with `THREADS=4` (the ECO's sign-off 74 of them) and exited with status 0.

Release 1.1 stays buildable from this tree: `make signoff-frozen` builds it to
GDS and runs its own sign-off (`signoff/huasco_sw.toml`, with its views in
`views/`) and own checks, as run R14 did. The tag `release-1.1` holds the tree
as it was released.

Other targets: `make eco-sources`, `make eco-synth`, `make eco-cones`,
`make eco-final`, `make eco-views`, `make update-eco-views`,
`make eco-own-checks`, `make synth`, `make place`, `make cts`, `make final`,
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
| `eco/` | the ECO's RTL and testbench patches, its changed registers, design file and Liberty views |
| `model/` | Murphi models |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO, views and measurement scripts |
| `scripts/` | the floorplan check, the layout measurements and the view checks |
| `views/` | committed hand-off views of release 1.1 (abstract, pin order and SDC also of release 1.2) |
| `signoff/` | sign-off configurations of the frozen design and the ECO, locked limits, pending items |
| `doc/` | specification, interface, units, floorplan, models, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool-specific scripts and notes |
| `tests/` | test inputs and generators of broken inputs for the project's own checks |
