Huasco-SW
=========

Huasco-SW is the transport-layer packet switch of a USB4 dock router. Three
USB4 lane adapters and the PCIe, USB3 and DisplayPort protocol adapters send
128-bit packet streams in on the west edge. The switch cuts them into 32-byte
cells, looks up each packet's path in a HopID table, keeps the cells in a
shared pool of 1,024 cells, schedules them per egress adapter against link
credits, and sends them out on the east edge. The block is one flat level in
ASAP7, `huasco_sw`, with nine SRAM macros, at a 1.0 GHz core clock.

![Routed huasco_sw, cell density: the pool row of four banks across the middle, the HopID table at its west end, the four register files below it, ingress pins west, egress pins east, AHB, clocks and test north](doc/images/huasco_sw_1g1_routed.png)

The picture is the cell density of the routed layout of the 1.1 GHz grade
(in-tree run R17a, whose routed DEF the clean run R17 at commit 53cb509
rebuilt byte for byte). Release 1.2's ECO layout is
`doc/images/huasco_sw_routed.png`.

Status
------

Release 1.4 is commit 53cb509, built by the clean-checkout run R17 (release
1.3 was f75fbec, 1.2 a16da9d, 1.1 bbceab4, 1.0 6eb39e9). Release 1.3 added a
1.1 GHz speed grade, `huasco_sw_1g1`: the function of release 1.2 implemented
a second time from synthesis to GDS at a 909 ps core period, for the same slot
(same outline, pins, pin order and abstract). Release 1.4 changes only the
grade's layout: the core clock's port buffer and clock mux are SLVT cells,
which takes the grade's `core_clk` insertion delay at SS from 349.4 ps (R16)
to 316.6 ps of 350 (`runs/speed_grade.rst`, section Clock root at SLVT: R17a).
Release 1.2 at 1.0 GHz stays as it was and keeps building. Neither is
**signed off**: in R17 both sign-offs end in SIGNOFF OPEN with one item open
each, the read throughput goal, as in every release so far. Figures below are
from R17 unless a row says otherwise.

R17 ran `make signoff SIGNOFF_ARGS=--record` in a fresh clone of 53cb509
with an empty environment:

| chain | sign-off | checks passing | open | own checks |
|---|---|---|---|---|
| grade, 1.1 GHz (`signoff/huasco_sw_1g1.toml`) | SIGNOFF OPEN | 28 | read goal, 253.96 Gb/s | all pass (`make grade-own-checks`) |
| release 1.2, 1.0 GHz (`signoff/huasco_sw_eco.toml`) | SIGNOFF OPEN | 29 | read goal, 252.95 Gb/s | all pass (`make eco-own-checks`) |

The grade's layout closes at its own period: setup +38.6 ps and hold +9.6 ps
at FF in the sign-off, with 3.52% SLVT. Its routed DEF equals the in-tree
build of run R17a byte for byte, and its four Liberty files the committed
`views/1g1/`. `signoff run --release` on the grade gave SIGNOFF FAIL on
the read goal alone, with 29 checks passing and `record` 20 of 20, since the
release bars allow no open item (`runs/release.rst`). The ECO's figures in
R17 equal R15's and R16's (bench 17 of 17, read 252.95 Gb/s, coverage 99.9%
of lines and 99.2% of branches, mutants 90% and 100%), and its routed DEF and
release 1.1's are byte for byte those of R16.

The grade reads its periods from one table, `constraints/periods.sdc`, and
its layout settings from `flow/grade_1g1.mk`; `make GRADE=1g1 ...` builds it
in `build/1g1` (`runs/speed_grade.rst`). Its SDC defines `hclk` at five core
periods (4.545 ns, tighter than 5.0), since at 5.0 ns the timer found no common
period with the 909 ps core clock (design review G1). The 1.0 GHz build is
unchanged by this: its constraints read identically, and R17 rebuilt release
1.1's routed DEF and release 1.2's ECO DEF byte for byte.

Release 1.2 (commit a16da9d, run R15) added `POOL_PEAK` at 0x034 as a
functional ECO on the routed database of release 1.1: the cones of the changed
and new registers taken from the patched netlist into the database, only the
new cells placed and the changed nets routed again (`runs/eco_pool_peak.rst`,
`signoff/huasco_sw_eco.toml` with a `[frozen]` table on release 1.1's DEF).
Its frozen figures were 677 cells added, 310 removed, none resized or moved,
and 2,246 nets rerouted. The RTL and testbench changes are patches in `eco/`,
which make applies to copies under `build/eco/src` and `build/1g1/eco/src`.

Closed:

* Specification, interface, unit contracts and design review (`doc/`), with
  the reviews of `POOL_PEAK` (rows E1 to E8) and of the speed grade (G1 to
  G5), and Murphi models of the credit loop and the buffer-manager pipeline
  (`make model`, outside CI). E1 is reconciled in the documents.
* RTL of every unit at full size, `PATHS` = 8, with the nine macros behind
  wrappers and our own macro models; the ECO's RTL as `eco/rtl.patch`.
* Layout to GDS of release 1.1 (`make final`), the ECO on its routed database
  (`make eco-final`) and the 1.1 GHz grade (`make grade-final`).
* Every check of both sign-offs in R17 except the read goal.
* The project's own checks on both layouts (`make eco-own-checks`, `make
  grade-own-checks`): utilization, SLVT share, clock insertion and skew at
  both corners, scan shift through every chain, the four-state reset run,
  first-beat latency and pick and credit decrement on each netlist with the
  timer's report of that path, and both checks of the hand-off views.
* Hand-off views of both (below), each with its check. The abstract and pin
  order are release 1.1's, byte for byte.

Open (each with its figure and cause in `signoff/pending`):

* Read throughput, below 256 Gb/s in the sign-off's workload run at both
  grades (table below). The read side is that of release 1.1. A read is lost in
  each cycle in which every adapter with cells in the pool has a full egress
  FIFO, and each loss stays lost while writes run at one a cycle. A read in
  every cycle needs about 100 to 200 cells of egress storage per adapter, which
  the frozen outline does not hold (`runs/throughput.rst`, specification
  section Sustained rates). The grade's figure differs from release 1.2's only
  by the core period, which moves the workload's window in the random stream:
  the same bench binary reads 252.95 Gb/s at 1.0 ns, and its means over seeds 1
  to 12 are 252.26 Gb/s at 0.909 ns and 252.42 Gb/s at 1.0 ns.
* The slow and fast SPEF views carry the nominal extraction, because the kit
  has no rule set for maximum or minimum RC (`runs/views.rst`). This is an own
  item, which the sign-off does not judge.
* Findings E3, E4 and E8 of the review of `POOL_PEAK` concern AHB and reset
  behaviour of release 1.1 and stay open, and the SNAPSHOT cases of E1 are not
  tested, since the testbench is frozen. The rules at the snapshot boundary
  rest on the equivalence and RTL proofs, not on a test (E2).

Thin margins, all passing: the FF hold margin, +9.6 ps in the grade and
+9.8 ps in release 1.2, and release 1.2's `core_clk` to `prot_clk` crossing
skew, 78.0 ps at SS against 80 (54.0 ps in the grade).

No locked limit was found to misstate the requirements.

Targets
-------

Release 1.2 at 1.0 GHz is run R15 at a16da9d (its figures repeated by R16 and
R17), the grade is run R17 at 53cb509.

| target | limit | release 1.2, 1.0 GHz (R15) | grade, 1.1 GHz (R17) | source |
|---|---|---|---|---|
| core clock, setup, both modes | period at SS, 5% OCV | +32.1 ps (func); shift +591.9 ps | +38.6 ps (func); shift +507.3 ps | sign-off |
| hold, both modes | 0 ps at SS and FF | +28.3 ps SS, +9.8 ps FF | +27.6 ps SS, +9.6 ps FF | sign-off |
| write throughput | 256 Gb/s | 256.00 Gb/s | 256.00 Gb/s | sign-off bench, `workload` |
| read throughput | 256 Gb/s | **252.95 Gb/s, open** | **253.96 Gb/s, open** | sign-off bench, `workload` |
| first-beat latency, lane to lane | 20 core cycles | 20 | 20 on the RTL and on the grade's netlist | sign-off bench; `latency-netlist` |
| pick and credit decrement | one core cycle | one cycle (36 picks); +108.5 / +33.4 ps | one cycle (36 picks); +96.9 / +35.4 ps, no multicycle | `pick-credit`, `pick-credit-path` |
| insertion delay, `core_clk` | 350 ps | 330.0 ps SS, 201.7 ps FF | 316.6 ps SS, 200.5 ps FF (R16: 349.4 SS) | `measure` |
| insertion delay, `lane_clk` / `prot_clk` | 420 ps | 347.2 / 387.8 ps SS | 325.1 / 351.6 ps SS, 203.6 / 221.6 ps FF | `measure` |
| skew within a domain | 80 ps | 25.7 ps SS (core) | 22.9 ps SS, 15.3 ps FF (core) | `measure` |
| skew at crossing registers, lane / prot | 80 ps | 34.0 / 78.0 ps SS, 17.1 / 49.0 ps FF | 27.2 / 54.0 ps SS, 13.1 / 33.1 ps FF | `measure` |
| crossing bounds | one core period | 1,000 ps | 909 ps | sign-off `sdc` |
| SLVT share | 28% | 2.58% | 3.52% | `measure` |
| hold buffers | | 5,013 (release 1.1) | 5,330 | layout logs |
| static IR drop | 3% | 0.87% (6.1 mV) | 0.96% (6.7 mV), macro power times 1.1 | sign-off (estimate) |
| DRC, LVS | no error beyond a stock block's | 0 markers judged; LVS 7 of 7 | 0 markers judged; LVS 7 of 7 | sign-off |
| line and branch coverage | 90% | 99.9% and 99.2% | 99.9% and 99.2% | sign-off |
| mutants caught | 85% of 30, 70% of 20 | 90% and 100% | 90% and 100% | sign-off |
| die area | 51,143.4 um2 | 51,143.4 um2 | 51,143.4 um2 | sign-off |
| standard cells | 50,000 planned | 95,616 after synthesis, 111,569 routed | 96,072 after synthesis, 112,397 routed | sign-off |
| utilization, routed | | 59.29% | 59.37% | `measure` |
| power, workload | | 99.1 mW | 108.6 mW | sign-off (estimate) |

Figures that touch a macro rest on its typical-only Liberty and are
estimates, and so are power and IR drop, which take the macros' power from the
specification.

Hand-off views
--------------

Both grades keep release 1.1's abstract and pin order in `views/`, and each
sign-off compares its rebuilt abstract and pin order with them. The Liberty of
each corner and mode is each build's own, committed and compared by the same
`[[rebuilt]]` check: `eco/views/` for release 1.2 and `views/1g1/` for the
grade, which also holds the grade's hand-off SDC of both modes.

| view | release 1.2 (1.0 GHz) | grade (1.1 GHz) | check |
|---|---|---|---|
| GDS | `build/eco/views/huasco_sw.gds` | `build/1g1/views/huasco_sw.gds` | sign-off `drc`, `lvs`; `check-views-physical` |
| LEF | `views/huasco_sw.lef` | `views/huasco_sw.lef` (the same) | `check-views-physical` (pins, outline and obstructions against the DEF, a test top routed to it) |
| Liberty | `eco/views/huasco_sw_{ss,ff}.lib`, `_shift` for mode `shift` | `views/1g1/huasco_sw_{ss,ff}.lib`, `_shift` | `check-views-timing` (scratch top; arcs against flat timing) |
| netlist | `build/eco/views/huasco_sw.v` | `build/1g1/views/huasco_sw.v` | `check-views-physical` |
| SPEF | `build/eco/views/huasco_sw_{slow,fast}.spef` | `build/1g1/views/huasco_sw_{slow,fast}.spef` | `check-views-physical` |
| SDC | `views/huasco_sw_{func,shift}.sdc` | `views/1g1/huasco_sw_{func,shift}.sdc` | `check-views-timing` (no unconstrained port, budgets equal to the limits) |
| pin order | `views/huasco_sw_pins.csv` | the same | `check-views-physical` |

`doc/integration.rst` says what the router top must do and may assume, what
`POOL_PEAK` means for firmware, and what differs at the grade.

Building and testing
--------------------

The test command, which continuous integration runs, is

    bash .ci/run

It calls `make ci`, which runs three parts side by side, each with four
threads and its own log, and fails if any part fails or leaves no exit status:

* function: the sign-off's lock, design, testbench, coverage and mutation
  checks;
* layout: synthesis, placement with the scan chains, the floorplan and flow
  checks with their failure cases, equivalence of the placed netlist with the
  RTL (and of a broken netlist, which must fail), and the early sign-off on the
  placed DEF;
* grade: the check that the period table refuses an `hclk` without a common
  period, the 1.1 GHz grade's placement and its early sign-off (lock,
  constraints, exceptions, taps), then the ECO's testbench on the patched RTL.

It passed in a clean clone of 8dfe7a5 with an empty HOME in 12 minutes 15
seconds, with the machine otherwise nearly idle (a few bench runs of seconds
each), and in a clean clone of 3a7f67b in 11 minutes 44 seconds on seven
cores, beside the release run of the grade. The function part is the longest.
Run one after the other, the same steps took 32 minutes at 19a1b40.

`make signoff` rebuilds everything from a clean checkout, in two chains side by
side on their own cores. One builds release 1.1 to GDS, the ECO (synthesis of
the patched RTL, the cone analysis and the ECO stage), the ECO's hand-off
views, the ECO's whole sign-off and its own checks, with `THREADS=4`. The other
builds the grade from synthesis to GDS with 8 threads, its views, its whole
sign-off and its own checks. It fails if any step does, and runs outside CI.
Run R17 took 104 minutes and exited with status 0.

Release 1.1 stays buildable from this tree: `make signoff-frozen` builds it to
GDS and runs its own sign-off (`signoff/huasco_sw.toml`, with its views in
`views/`) and own checks, as run R14 did. The tags `release-1.1`,
`release-1.2` and `release-1.3` hold the trees as released.

Other targets: `make grade-final`, `make grade-views`, `make
update-grade-views`, `make grade-own-checks`, `make grade-signoff`, `make
grade-plan` and `make grade-classes` (timing by endpoint class), `make
grade-picture`, `make check-periods-broken`, `make eco-sources`, `make
eco-synth`, `make eco-cones`, `make eco-final`, `make eco-views`, `make
update-eco-views`, `make eco-own-checks`, `make synth`, `make place`, `make
cts`, `make final`, `make final-picture`, `make views`, `make
update-views-physical`, `make update-views-timing`, `make equivalence`, `make
measure`, `make scan-shift`, `make reset-x`, `make latency-netlist`, `make
pick-credit`, `make pick-credit-path`, the failure cases of each own check
(`make measure-broken`, `scan-shift-broken`, `reset-x-broken`,
`latency-netlist-broken`, `check-floorplan-broken`, `check-flow-broken`,
`check-views-physical-broken`, `check-views-timing-broken`,
`equivalence-broken`), and `make model`. Any layout, view or check target
takes `GRADE=1g1` for the grade.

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
| `design_1g1.json` | the grade's design file (the patched sources, the 0.909 ns core clock) |
| `model/` | Murphi models |
| `constraints/` | SDC by clock and interface, modes `func` and `shift`, the period table of both grades and the grade's mode files |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO, grade settings, views and measurement scripts |
| `scripts/` | the floorplan check, the layout measurements and the view checks |
| `views/` | committed hand-off views of release 1.1 (abstract, pin order and SDC also of release 1.2; abstract and pin order also of the grade); `views/1g1/` the grade's Liberty and SDC |
| `signoff/` | sign-off configurations of the frozen design, the ECO and the grade, locked limits, pending items |
| `doc/` | specification, interface, units, floorplan, models, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool-specific scripts and notes |
| `tests/` | test inputs and generators of broken inputs for the project's own checks |
