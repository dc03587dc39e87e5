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

The picture is the routed 1.0 GHz layout of run R21.

Status
------

No configuration is signed off: in each, the read throughput goal is open
(`signoff/pending`). The figures below are from runs R21: the RTL of commit
e1ed0e1 laid out in the working tree in all three configurations, from
synthesis to GDS, with the flow of commit 7fce940, and each layout signed
off on its own (`runs/release.rst`). This state is not a release. Release 1.6
is commit e39facb, built by the clean run R19.

| configuration | sign-off configuration | result in R21 |
|---|---|---|
| 1.0 GHz layout | `signoff/huasco_sw.toml` | SIGNOFF OPEN, 28 checks pass; open: the read goal |
| 1.1 GHz grade | `signoff/huasco_sw_1g1.toml` | SIGNOFF OPEN, 28 checks pass; open: the read goal |
| low-power layout, 1.0 GHz | `signoff/huasco_sw_lp.toml` | SIGNOFF OPEN, 28 checks pass; open: the read goal. Its function checks had read a copy of the testbench taken during an edit, and `--only bench,gatesim,coverage,mutants` on the current copy passed all four (SIGNOFF PARTIAL) |

Since release 1.6, an ingress unit offers a first cell or next packet to the
admission in the cycle of its lookup response, a first cell that is complete
then ranks with the complete cells, and the HopID table serves the lane units'
lookups ahead of the protocol units', which join them after two lost cycles.
On release 1.6 the pool lost a write in 14 of 480 windows with packets of 1 to
8 cells, and on e1ed0e1 in none of 2,400 (`runs/admission.rst`). The floorplan
blocks V4 at the register files' pin edges, where a via had shorted a pin's
wire to the macro's supply rail (`runs/routing.rst`). The ECO of release 1.2
(`flow/eco.mk`, `eco/`, `signoff/huasco_sw_eco.toml` and the ECO scripts in
`flow/` and `scripts/`) is not built; it runs at release-1.5 (61f3f10).
Release history: `runs/release.rst`.

Closed:

* Every sign-off check except the read goal, in all three layouts (R21).
* The project's own checks on the three layouts (`make own-checks`, `make
  grade-own-checks`, `make lp-own-checks` in R21), and the hand-off views
  with their checks.
* A write in every cycle with 8-cell packets and with packets of 1 to 8
  cells, each ingress unit on a path of its own: the sign-off's mixed run
  (seed 1, ten windows) and `make mixed-seeds` over seeds 1 to 200 with 12
  windows each. This rests on simulation, not on a proof.
* The low-power layout's power goal: 72.18 mW against at most 89.0 mW.
* Specification, interface, unit contracts and design review (`doc/`).

Open:

* Runs R21 were built in the working tree. `make signoff` from a clean
  checkout of this state has not been run. The last clean run is R19, of
  release 1.6.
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
  its queue (Q11), and a lane packet's first beat takes 22 cycles when three
  protocol one-cell packets start just before it (Q16, contention, beyond the
  20-cycle limit's scope). The testbench has no reset of an adapter alone
  (Q8) and no two claims on rows at once (Q5).
* A seed of the mixed test gives other traffic in a development build of the
  testbench than in the sign-off's Verilator options; the cause is not traced
  (`tb/README.rst`). `make mixed-seeds` builds with the sign-off's options.
* The low-power layout's worst hold at FF is +8.5 ps, below the +9.8 ps that
  its plan asks for. The sign-off's hold check, at 0 ps, passes.
* The low-power layout has 6,846 hold buffers against release 1.2's
  5,014, and the 1.0 GHz layout 6,435. The plan asked for fewer. Its
  register groups are not gated, a further estimated 11 mW (`runs/power.rst`).

The thinnest passing margins are the FF hold slack (+10.1 ps at
1.0 GHz, +8.5 ps in the low-power layout), the `core_clk` insertion at SS
(339.9 ps of 350 at 1.0 GHz) and the `core_clk` to `prot_clk` crossing skew
at SS (63.0 ps at 1.0 GHz and 70.1 ps in the grade, against 80).

Targets
-------

All figures are from runs R21 (RTL of e1ed0e1, flow of 7fce940).

| target | limit | 1.0 GHz | grade | low-power |
|---|---|---|---|---|
| setup at SS, func / shift | period, 5% OCV | +43.2 / +596.6 ps | +62.5 / +518.8 ps | +0.0 / +596.2 ps (*) |
| hold, both modes, SS / FF | 0 ps | +25.4 / +10.1 ps | +28.2 / +10.6 ps | +30.2 / +8.5 ps |
| `core_clk` insertion, SS / FF | 350 ps | 339.9 / 207.8 ps | 300.9 / 191.6 ps | 340.8 / 204.6 ps |
| `lane_clk` insertion, SS / FF | 420 ps | 358.2 / 215.2 ps | 321.0 / 201.1 ps | 381.7 / 228.4 ps |
| `prot_clk` insertion, SS / FF | 420 ps | 382.9 / 232.5 ps | 353.8 / 221.1 ps | 376.5 / 225.7 ps |
| skew within `core_clk`, SS / FF | 80 ps | 23.8 / 15.9 ps | 18.8 / 13.7 ps | 19.2 / 13.6 ps |
| crossing skew to lane, SS / FF | 80 ps | 36.5 / 18.5 ps | 33.5 / 15.5 ps | 58.8 / 35.8 ps |
| crossing skew to prot, SS / FF | 80 ps; 70 ps for the low-power layout | 63.0 / 34.7 ps | 70.1 / 38.1 ps | 48.2 / 30.9 ps |
| port budgets | locked limits | met | met | met |
| SLVT share | 28% | 3.21% | 4.47% | 2.68% |
| static IR drop | 3% | 0.87% (6.1 mV) | 0.96% (6.7 mV) | 0.45% (3.1 mV) |
| power on the workload | 89.0 mW for the low-power layout | 99.30 mW | 108.98 mW | 72.18 mW |
| first-beat latency | 20 core cycles | 20 | 20 | 20 |
| pick and credit decrement | one core cycle | one cycle, +111.2 / +105.8 ps | one cycle, +100.0 / +84.1 ps | one cycle, +86.0 / +70.8 ps |
| write throughput | 256 Gb/s | 256.00 Gb/s | 256.00 Gb/s | 256.00 Gb/s |
| read throughput | 256 Gb/s | **252.95 Gb/s, open** | **253.96 Gb/s, open** | **252.95 Gb/s, open** |
| utilization, routed | | 59.38% | 59.34% | 59.48% |
| DRC, LVS | no error beyond a stock block's | 0 markers judged, LVS 7 of 7 | 0 markers judged, LVS 7 of 7 | 0 markers judged, LVS 7 of 7 |
| line / branch coverage | 90% | 99.9% / 99.2% | 99.9% / 99.2% | 99.9% / 99.2% |
| mutants caught | 85% of 30, 70% of 20 | 90% / 100% | 90% / 100% | 90% / 100% (**) |

(*) The 0.0 ps is at the low-power layout's clock-gate latches, which
borrow time, and the gating checks after them pass (`doc/integration.rst`).
The worst setup at the registers alone was not extracted from R21.
(**) From the low-power layout's function checks run again on the current
copy of the testbench. The whole sign-off's draw, on the copy taken during the
edit, caught 87% (26 of 30).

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
status. It passed in a clean clone of 43f8341 with an empty `HOME` in 26 minutes
19 seconds.

`make signoff` rebuilds everything from a clean checkout. It builds the
1.0 GHz layout, the grade and the low-power layout side by side, each from
synthesis to GDS with its views, and then runs the three sign-offs, each with
its own checks, one after another, since three sign-offs side by side ran out
of memory in R19. It runs outside CI and took 154 minutes in R19, with the
sign-offs side by side; it has not been run since the sign-offs were put in
sequence. Layout, view and check targets take `GRADE=1g1` for the grade and
`VARIANT=lp` for the low-power layout, and `make help` lists the main targets.
`make mixed-seeds` runs the mixed test over 40 seeds with 12 windows each
(`MIXED_SEEDS=1-200` for the sweep of the specification's figures).

The project needs the installed `signoff` command, which judges every result.
Only its SIGNOFF PASS counts as a sign-off. CI also needs make, Python 3, a
Tcl shell, Verilator, patch, taskset and md5sum, with the layout flow in
`FLOW_HOME` and the PDK in `PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`. Every result goes to `build/`, which is not committed.
