Huasco-SW
=========

Huasco-SW is the transport-layer packet switch of a USB4 dock router. Three
USB4 lane adapters and the PCIe, USB3 and DisplayPort protocol adapters send
128-bit packet streams in on the west edge. The switch cuts them into 32-byte
cells, looks up each packet's path in a HopID table, keeps the cells in a
shared pool of 1,024 cells, schedules them per egress adapter against link
credits, and sends them out on the east edge. The block is one flat level in
ASAP7, `huasco_sw`, with nine SRAM macros, at a 1.0 GHz core clock.

![Routed 1.0 GHz layout of huasco_sw, cell density: the pool row of four banks across the middle, the HopID table at its west end, the four register files below it, ingress pins west, egress pins east, AHB, clocks and test north](doc/images/huasco_sw_routed.png)

The picture is the routed 1.0 GHz layout of run R20.

Status
------

No configuration is signed off. In each, the read throughput goal is open,
and the sign-off's run of packets of 1 to 8 cells loses one pool write in one
of its ten windows (`signoff/pending`). The figures below are from runs R20:
the RTL of commit 14739fa laid out in the working tree in all three
configurations, from synthesis to GDS, with the flow of commit b099571, and
each layout signed off on its own (`runs/release.rst`). This state is not a
release. Release 1.6 is commit e39facb, built by the clean run R19.

| configuration | sign-off configuration | result in R20 |
|---|---|---|
| 1.0 GHz layout | `signoff/huasco_sw.toml` | SIGNOFF OPEN, 24 checks pass; open: the mixed run (bench, its netlist runs, coverage, mutants) and the read goal |
| 1.1 GHz grade | `signoff/huasco_sw_1g1.toml` | not run (layout, views and own checks of R20b pass) |
| low-power layout, 1.0 GHz | `signoff/huasco_sw_lp.toml` | SIGNOFF FAIL on bench and coverage, from two pending rows that were wrong, corrected since (with them, `--only bench,coverage` leaves both open); 24 checks pass |

Since release 1.6, an ingress unit offers a first cell or next packet to the
admission in the cycle of its lookup response, and the HopID table serves the
lane units' lookups ahead of the protocol units'. On release 1.6 the pool lost
a write in 14 of 480 windows with packets of 1 to 8 cells, and now in 2 of
2,400 (`runs/admission.rst`). The grade's route repair computes the pin access
points again before each round from the second (`runs/routing.rst`). The ECO
of release 1.2 (`flow/eco.mk`, `eco/`, `signoff/huasco_sw_eco.toml` and the
ECO scripts in `flow/` and `scripts/`) is not built; it runs at release-1.5
(61f3f10). Release history: `runs/release.rst`.

Closed:

* Every sign-off check except the read goal and the mixed run's lost write
  (with its netlist runs, coverage and the mutant draw), in the 1.0 GHz and
  low-power layouts (R20).
* The project's own checks on the three layouts (`make own-checks`, `make
  grade-own-checks`, `make lp-own-checks` in R20), and the hand-off views
  with their checks.
* The grade's layout R20b, with its views and own checks. Its whole
  sign-off was not run in this round (open, below).
* A write in every cycle of the workload with 8-cell packets, each ingress
  unit on a path of its own.
* The low-power layout's power goal: 72.14 mW against at most 89.0 mW.
* Specification, interface, unit contracts and design review (`doc/`).

Open:

* The grade's whole sign-off of R20b was not run: the sign-offs run one at a
  time, about an hour each, and the round ended first. R19 signed off the
  grade of release 1.6 (SIGNOFF OPEN, only the read goal open).
* With packets of 1 to 8 cells, a write is lost when four or more units start
  packets within a few cycles (design review Q15): 255.96 Gb/s in window 10
  of the sign-off's mixed run, and 2 of 2,400 windows of `make mixed-seeds`
  over seeds 1 to 200. A copy of the RTL in which a protocol lookup waits two
  cycles before joining the lane requests, and a complete first cell counts
  as complete in its response cycle (review Q13), wrote in every cycle of
  the same 2,400 windows and passed the twelve runs. It is not reviewed,
  timed or laid out.
* Read throughput is below 256 Gb/s: 252.95 Gb/s on the sign-off's run,
  250.07 to 254.65 over the workload's seeds 1 to 12. A read is lost whenever
  every adapter with cells in the pool has a full egress FIFO, and a read in
  every cycle needs about 100 to 200 cells of egress storage per adapter,
  which the fixed outline does not hold (`runs/throughput.rst`).
* The slow and fast SPEF views carry the nominal extraction, because the kit
  has no maximum or minimum RC rules (`runs/views.rst`). The sign-off does not
  judge this item.
* Review findings E3, E4 and E8 on AHB and reset behaviour of release 1.1.
  The SNAPSHOT cases of E1 are not tested.
* From the reviews of the admission repairs (`doc/design_review.rst`): a
  claimant whose queue never drains takes checks from other units (Q6), units
  that share a queue write less than one cell a cycle (Q7, 241.01 to 253.86
  Gb/s with paths chosen at random), a claim keeps its rows while it waits for
  its queue (Q11), and no test keeps the lane lookups busy in every cycle
  (Q14). The testbench has no reset of an adapter alone (Q8) and no two claims
  on rows at once (Q5).
* A seed of the mixed test gives other traffic in a development build of the
  testbench than in the sign-off's Verilator options; the cause is not traced
  (`tb/README.rst`). `make mixed-seeds` builds with the sign-off's options.
* The low-power layout's worst hold at FF is +9.0 ps, below the +9.8 ps that
  its plan asks for. The sign-off's hold check, at 0 ps, passes.
* The low-power layout has 6,614 hold buffers against release 1.2's
  5,014, and the 1.0 GHz layout 6,206. The plan asked for fewer. Its
  register groups are not gated, a further estimated 11 mW (`runs/power.rst`).

The thinnest passing margins are the FF hold slack (+9.8 ps at
1.0 GHz, +9.0 ps in the low-power layout), the `core_clk` insertion at SS
(344.5 ps of 350 at 1.0 GHz) and the `core_clk` to `prot_clk` crossing skew
at SS (64.5 ps at 1.0 GHz against 80).

Targets
-------

All figures are from runs R20 (RTL of 14739fa, flow of b099571).

| target | limit | 1.0 GHz | grade | low-power |
|---|---|---|---|---|
| setup at SS, func / shift | period, 5% OCV | +73.3 / +583.4 ps | not run | +0.0 / +586.6 ps (*) |
| hold, both modes, SS / FF | 0 ps | +27.4 / +9.8 ps | not run | +29.7 / +9.0 ps |
| `core_clk` insertion, SS / FF | 350 ps | 344.5 / 209.5 ps | 312.9 / 198.1 ps | 340.8 / 206.4 ps |
| `lane_clk` insertion, SS / FF | 420 ps | 350.8 / 211.3 ps | 315.6 / 199.0 ps | 354.2 / 213.7 ps |
| `prot_clk` insertion, SS / FF | 420 ps | 388.0 / 237.2 ps | 350.8 / 221.3 ps | 379.6 / 229.3 ps |
| skew within `core_clk`, SS / FF | 80 ps | 26.1 / 16.4 ps | 27.3 / 17.9 ps | 25.5 / 18.2 ps |
| crossing skew to lane, SS / FF | 80 ps | 27.6 / 14.5 ps | 18.3 / 13.4 ps | 33.8 / 21.5 ps |
| crossing skew to prot, SS / FF | 80 ps; 70 ps for the low-power layout | 64.5 / 42.5 ps | 58.2 / 36.8 ps | 59.1 / 36.0 ps |
| port budgets | locked limits | met | not run | met |
| SLVT share | 28% | 4.15% | 4.08% | 2.28% |
| static IR drop | 3% | 0.87% (6.1 mV) | not run | 0.39% (2.7 mV) |
| power on the workload | 89.0 mW for the low-power layout | 99.46 mW | not run | 72.14 mW |
| first-beat latency | 20 core cycles | 20 | not run | 20 |
| pick and credit decrement | one core cycle | one cycle, +126.0 / +119.3 ps | one cycle, +82.2 / +67.0 ps | one cycle, +122.8 / +104.6 ps |
| write throughput | 256 Gb/s | 256.00 Gb/s | not run | 256.00 Gb/s |
| read throughput | 256 Gb/s | **252.95 Gb/s, open** | not run | **252.95 Gb/s, open** |
| utilization, routed | | 59.31% | 59.50% | 59.34% |
| DRC, LVS | no error beyond a stock block's | 0 markers judged, LVS 7 of 7 | not run | 0 markers judged, LVS 7 of 7 |
| line / branch coverage | 90% | open: a run fails | not run | open: a run fails |
| mutants caught | 85% of 30, 70% of 20 | open: a run fails with no mutant | not run | open: a run fails with no mutant |

(*) The 0.0 ps is at the low-power layout's clock-gate latches, which
borrow time, and the gating checks after them pass (`doc/integration.rst`).
The worst setup at the registers alone was not extracted from R20.

Power, IR drop and every figure that touches a macro are estimates, because
the macros have typical-only Liberty views and part of their power comes from
the specification. Slacks, hold buffers, cell counts and views of each release
are in `runs/release.rst` (section Targets by release).

Building and testing
--------------------

The test command, which continuous integration runs, is

    bash .ci/run

It calls `make ci`, which runs four parts side by side (function, layout,
grade and the low-power layout's placement with its early sign-off), each
with its own log in `build/ci`, and fails if any part fails or leaves no exit
status. It passed in a clean clone of 0192cb1 with an empty `HOME` in 27 minutes 28 seconds, beside the 1.0 GHz sign-off of R20.

`make signoff` rebuilds everything from a clean checkout. It builds the
1.0 GHz layout, the grade and the low-power layout side by side, each from
synthesis to GDS with its views, and then runs the three sign-offs, each with
its own checks, one after another, since three sign-offs side by side ran out
of memory in R19. It runs outside CI and took 154 minutes in R19, with the
sign-offs side by side; it has not been run since the sign-offs were put in
sequence. Layout, view and check targets take `GRADE=1g1` for the grade and
`VARIANT=lp` for the low-power layout, and `make help` lists the main targets.
`make mixed-seeds` runs the mixed test over 40 seeds with 12 windows each.

The project needs the installed `signoff` command, which judges every result.
Only its SIGNOFF PASS counts as a sign-off. CI also needs make, Python 3, a
Tcl shell, Verilator, patch, taskset and md5sum, with the layout flow in
`FLOW_HOME` and the PDK in `PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`. Every result goes to `build/`, which is not committed.
