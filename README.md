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

The picture is the routed 1.0 GHz layout of the clean run R19.

Status
------

No configuration is signed off: the read throughput goal is open in each
(`signoff/pending`). Release 1.6 is commit e39facb, built by the clean run
R19 (`make signoff` from a clean checkout of e39facb). R19 laid out the
repaired RTL three times from synthesis to GDS and signed off each layout. The
kernel killed its grade sign-off for lack of memory, and that sign-off was run
again alone on R19's build (`runs/release.rst`).

| configuration | sign-off configuration | result in R19 |
|---|---|---|
| 1.0 GHz layout | `signoff/huasco_sw.toml` | SIGNOFF OPEN, 27 checks pass, only the read goal open |
| 1.1 GHz grade | `signoff/huasco_sw_1g1.toml` | SIGNOFF OPEN, 27 checks pass, only the read goal open (run again alone) |
| low-power layout, 1.0 GHz | `signoff/huasco_sw_lp.toml` | SIGNOFF OPEN, 27 checks pass, only the read goal open |

Release 1.6 repairs the admission and credit rules of release 1.2. A packet
that is refused admission now claims its queue and its rows, so another unit
that keeps sending can no longer hold it back for good. The check order puts
lane units with half a first cell ahead of the other incomplete candidates,
so the pool writes a cell in every cycle with packets of 1 to 8 cells. A
lowered credit limit now holds, since the credits owed are kept across a
limit write (`runs/admission.rst`). The 1.0 GHz hand-off is again a full
layout of `rtl/`, as in release 1.1, and all three layouts keep release 1.1's
outline, pins, pin order and abstract. The ECO of release 1.2 (`flow/eco.mk`,
`eco/`, `signoff/huasco_sw_eco.toml` and the ECO scripts in `flow/` and
`scripts/`) is no longer built; it runs at release-1.5 (61f3f10). Release
history: `runs/release.rst`.

Closed:

* Every sign-off check except the read goal, in the three configurations (R19).
* The project's own checks on the three layouts (`make own-checks`, `make
  grade-own-checks`, `make lp-own-checks` in R19), and the hand-off views
  with their checks.
* A write in every cycle of the workload, with 8-cell packets and with
  packets of 1 to 8 cells, each ingress unit on a path of its own.
* The low-power layout's power goal: 71.90 mW against at most 89.0 mW.
* Specification, interface, unit contracts and design review (`doc/`), with
  review rows Q1 to Q11 for the repair.

Open:

* Read throughput is below 256 Gb/s: 252.95 Gb/s on the sign-off's run,
  250.07 to 254.65 over seeds 1 to 12 in our own builds. A read is lost whenever every adapter
  with cells in the pool has a full egress FIFO, and a read in every cycle
  needs about 100 to 200 cells of egress storage per adapter, which the fixed
  outline does not hold (`runs/throughput.rst`).
* The slow and fast SPEF views carry the nominal extraction, because the kit
  has no maximum or minimum RC rules (`runs/views.rst`). The sign-off does not
  judge this item.
* Review findings E3, E4 and E8 on AHB and reset behaviour of release 1.1.
  The SNAPSHOT cases of E1 are not tested.
* From the review of the repair (`doc/design_review.rst`): a claimant whose
  queue never drains takes checks from other units (Q6), units that share a
  queue write less than one cell a cycle (Q7, 244.77 to 252.95 Gb/s with
  paths chosen at random), and a claim keeps its rows while it waits for its
  queue (Q11). The testbench has no reset of an adapter alone (Q8) and no two
  claims on rows at once (Q5).
* The low-power layout's worst hold at FF is +7.6 ps, below the
  +9.8 ps that its plan asks for (release 1.5 reached +10.0 ps). The
  sign-off's hold check, at 0 ps, passes.
* The low-power layout has 6,822 hold buffers (cells named hold in R19's DEF) against release 1.2's
  5,014, and the 1.0 GHz layout 4,979. The plan asked for fewer. Its
  register groups are not gated, a further estimated 11 mW (`runs/power.rst`).

The thinnest passing margins are the FF hold slack (+9.2 ps at
1.0 GHz, +9.2 ps in the grade, +7.6 ps in the low-power layout) and the
`core_clk` to `prot_clk` crossing skew at SS (63.7 ps at 1.0 GHz against 80).

Targets
-------

All figures are from the clean run R19 at e39facb.

| target | limit | 1.0 GHz | grade | low-power |
|---|---|---|---|---|
| setup at SS, func / shift | period, 5% OCV | +28.7 / +595.1 ps | +35.5 / +510.1 ps | 0.0 (*) / +582.1 ps |
| hold, both modes, SS / FF | 0 ps | +28.1 / +9.2 ps | +28.3 / +9.2 ps | +30.0 / +7.6 ps |
| `core_clk` insertion, SS / FF | 350 ps | 336.3 / 205.9 ps | 309.2 / 197.4 ps | 337.3 / 204.0 ps |
| `lane_clk` insertion, SS / FF | 420 ps | 347.1 / 208.0 ps | 318.7 / 197.5 ps | 358.2 / 213.2 ps |
| `prot_clk` insertion, SS / FF | 420 ps | 382.5 / 229.1 ps | 343.1 / 216.1 ps | 384.5 / 236.1 ps |
| skew within `core_clk`, SS / FF | 80 ps | 24.6 / 16.3 ps | 25.6 / 18.7 ps | 18.1 / 15.8 ps |
| crossing skew to lane, SS / FF | 80 ps | 33.4 / 17.4 ps | 31.8 / 16.2 ps | 36.5 / 21.7 ps |
| crossing skew to prot, SS / FF | 80 ps; 70 ps for the low-power layout | 63.7 / 36.5 ps | 56.2 / 36.0 ps | 58.9 / 38.4 ps |
| port budgets | locked limits | met | met | met |
| SLVT share | 28% | 2.73% | 2.93% | 2.59% |
| static IR drop | 3% | 0.88% (6.1 mV) | 0.96% (6.7 mV) | 0.42% (2.9 mV) |
| power on the workload | 89.0 mW for the low-power layout | 99.15 mW | 109.08 mW | 71.90 mW |
| first-beat latency | 20 core cycles | 20 | 20 | 20 |
| pick and credit decrement | one core cycle | one cycle, +142.1 / +120.5 ps | one cycle, +73.9 / +84.5 ps | one cycle, +122.7 / +93.0 ps |
| write throughput | 256 Gb/s | 256.00 Gb/s | 256.00 Gb/s | 256.00 Gb/s |
| read throughput | 256 Gb/s | **252.95 Gb/s, open** | **253.96 Gb/s, open** | **252.95 Gb/s, open** |
| utilization, routed | | 59.21% | 59.30% | 59.33% |
| DRC, LVS | no error beyond a stock block's | 0 markers judged, LVS 7 of 7 | 0 markers judged, LVS 7 of 7 | 0 markers judged, LVS 7 of 7 |
| line / branch coverage | 90% | 99.9% / 98.8% | 99.9% / 99.2% | 99.9% / 98.8% |
| mutants caught | 85% of 30, 70% of 20 | 90% / 100% | 90% / 100% | 90% / 100% |

(*) The timer gives the low-power layout's clock-gate latches a setup slack
of 0.0 ps at their D pins, since they borrow time, and the gating checks
after them pass with +332 ps or more (`doc/integration.rst`). The worst setup
at the registers alone was not extracted from R19.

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
status. It passed in a clean clone of b929a9b with an empty `HOME` in 20 minutes 31 seconds, beside the layouts of R19.

`make signoff` rebuilds everything from a clean checkout in three chains side
by side: the 1.0 GHz layout, the grade and the low-power layout, each from
synthesis to GDS with its views, sign-off and own checks. It runs outside CI
and took 154 minutes in R19. Layout, view and check targets take
`GRADE=1g1` for the grade and `VARIANT=lp` for the low-power layout, and `make
help` lists the main targets. Its three sign-offs take most of the machine's
47 GB of memory, so run nothing else beside it.

The project needs the installed `signoff` command, which judges every result.
Only its SIGNOFF PASS counts as a sign-off. CI also needs make, Python 3, a
Tcl shell, Verilator, patch, taskset and md5sum, with the layout flow in
`FLOW_HOME` and the PDK in `PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`. Every result goes to `build/`, which is not committed.
