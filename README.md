Huasco-SW
=========

Huasco-SW is the transport-layer packet switch of a USB4 dock router. Three
USB4 lane adapters and the PCIe, USB3 and DisplayPort protocol adapters send
128-bit packet streams in on the west edge. The switch cuts them into 32-byte
cells, looks up each packet's path in a HopID table, keeps the cells in a
shared pool of 1,024 cells, schedules them per egress adapter against link
credits, and sends them out on the east edge. The block is one flat level in
ASAP7, `huasco_sw`, with nine SRAM macros, at a 1.0 GHz core clock.

![Routed low-power layout of huasco_sw, cell density: the pool row of four banks across the middle, the HopID table at its west end, the four register files below it, ingress pins west, egress pins east, AHB, clocks and test north](doc/images/huasco_sw_lp_routed.png)

The picture is the routed low-power layout of the in-tree run R18c, which
the clean run R18 rebuilt byte for byte.

Status
------

No configuration is signed off: the read throughput goal is open in each
(`signoff/pending`). The clean run R18 at 61f3f10 rebuilt all four layouts,
the first three byte for byte as in R17. Its ECO and grade sign-offs were
killed when the machine ran out of memory, so their figures are R17's, on the
same DEFs.

| configuration | sign-off configuration | commit, run | result |
|---|---|---|---|
| release 1.2, 1.0 GHz, ECO layout | `signoff/huasco_sw_eco.toml` | a16da9d, R15 (repeated by R16 and R17) | SIGNOFF OPEN, 29 checks pass |
| 1.1 GHz grade, release 1.4 | `signoff/huasco_sw_1g1.toml` | 53cb509, R17 | SIGNOFF OPEN, 28 checks pass |
| low-power layout, 1.0 GHz | `signoff/huasco_sw_lp.toml` | 61f3f10, R18 | SIGNOFF OPEN, 27 checks pass |

Release 1.2 adds the register `POOL_PEAK` (0x034) as an ECO on release 1.1's
routed database. The grade lays that function out again at a 909 ps core
period, and the low-power layout at 1.0 GHz with a clock gate on each of the
13 macro clock pins (`runs/power.rst`). Both fit release 1.1's slot (outline,
pins, pin order and abstract). Release 1.5 is commit 61f3f10, run R18, which
adds the low-power layout. Release 1.2 stays the 1.0 GHz hand-off, since
neither is signed off. Release history: `runs/release.rst`.

Closed:

* Every sign-off check except the read goal, in the three configurations
  (R17 for release 1.2 and the grade, R18 for the low-power layout).
* The project's own checks on the three layouts (`make eco-own-checks`, `make
  grade-own-checks`, `make lp-own-checks` in R18), and the hand-off views
  with their checks.
* The low-power layout's power goal: 71.77 mW against at most 89.0 mW.
* Specification, interface, unit contracts and design review (`doc/`), with
  review rows E1 to E8 for `POOL_PEAK`, G1 to G5 for the grade and L1 to L9
  for the power recovery.

Open:

* Read throughput is below 256 Gb/s. A read is lost whenever every adapter
  with cells in the pool has a full egress FIFO, and a read in every cycle
  needs about 100 to 200 cells of egress storage per adapter, which the
  frozen outline does not hold (`runs/throughput.rst`).
* The slow and fast SPEF views carry the nominal extraction, because the kit
  has no maximum or minimum RC rules (`runs/views.rst`). The sign-off does not
  judge this item.
* Review findings E3, E4 and E8 on AHB and reset behaviour of release 1.1.
  The SNAPSHOT cases of E1 are not tested, since the testbench is frozen.
* The low-power layout has 7,319 hold buffers against release 1.2's 5,014,
  most of them on lane and prot paths into the core that shift mode needs.
  The plan asked for fewer. Its register groups are not gated, a further
  estimated 11 mW (`runs/power.rst`).

The thinnest passing margins are the FF hold slack (+9.8 ps in release 1.2,
+9.6 ps in the grade, +10.0 ps in the low-power layout), release 1.2's
`core_clk` to `prot_clk` crossing skew, 78.0 ps at SS against 80, and the
low-power layout's `core_clk` insertion, 344.9 ps at SS against 350.

Targets
-------

| target | limit | release 1.2 (R15) | grade (R17) | low-power (R18) |
|---|---|---|---|---|
| setup at SS, func / shift | period, 5% OCV | +32.1 / +591.9 ps | +38.6 / +507.3 ps | +39.9 / +585.7 ps (*) |
| hold, both modes, SS / FF | 0 ps | +28.3 / +9.8 ps | +27.6 / +9.6 ps | +29.7 / +10.0 ps |
| `core_clk` insertion, SS / FF | 350 ps | 330.0 / 201.7 ps | 316.6 / 200.5 ps | 344.9 / 207.7 ps |
| `lane_clk` insertion, SS / FF | 420 ps | 347.2 / 207.9 ps | 325.1 / 203.6 ps | 363.3 / 217.9 ps |
| `prot_clk` insertion, SS / FF | 420 ps | 387.8 / 237.2 ps | 351.6 / 221.6 ps | 382.7 / 233.3 ps |
| skew within `core_clk`, SS / FF | 80 ps | 25.7 / 18.7 ps | 22.9 / 15.3 ps | 22.0 / 14.8 ps |
| crossing skew to lane, SS / FF | 80 ps | 34.0 / 17.1 ps | 27.2 / 13.1 ps | 35.0 / 20.6 ps |
| crossing skew to prot, SS / FF | 80 ps; 70 ps for the low-power layout | 78.0 / 49.0 ps | 54.0 / 33.1 ps | 53.3 / 35.1 ps |
| port budgets | locked limits | met | met | met |
| SLVT share | 28% | 2.58% | 3.52% | 1.91% |
| static IR drop | 3% | 0.87% (6.1 mV) | 0.96% (6.7 mV) | 0.36% (2.5 mV) |
| power on the workload | 89.0 mW for the low-power layout | 99.08 mW | 108.64 mW | 71.77 mW |
| first-beat latency | 20 core cycles | 20 | 20 | 20 |
| pick and credit decrement | one core cycle | one cycle, +108.5 / +33.4 ps | one cycle, +96.9 / +35.4 ps | one cycle, +114.4 / +49.9 ps |
| write throughput | 256 Gb/s | 256.00 Gb/s | 256.00 Gb/s | 256.00 Gb/s |
| read throughput | 256 Gb/s | **252.95 Gb/s, open** | **253.96 Gb/s, open** | **252.95 Gb/s, open** |
| utilization, routed | | 59.29% | 59.37% | 59.56% |
| DRC, LVS | no error beyond a stock block's | 0 markers judged, LVS 7 of 7 | 0 markers judged, LVS 7 of 7 | 0 markers judged, LVS 7 of 7 |
| line / branch coverage | 90% | 99.9% / 99.2% | 99.9% / 99.2% | 99.9% / 99.2% |
| mutants caught | 85% of 30, 70% of 20 | 90% / 100% | 90% / 100% | 90% / 100% |

(*) At the registers. The timer gives the low-power layout's clock-gate
latches a setup slack of 0.0 ps at their D pins, since they borrow time, and
the gating checks after them pass with +300 ps or more (`doc/integration.rst`).
The low-power figures are those of R18, whose layout equals the in-tree build
R18c byte for byte.

Power, IR drop and every figure that touches a macro are estimates, because
the macros have typical-only Liberty views and part of their power comes from
the specification.
Slacks, hold buffers, cell counts and views of each release are in
`runs/release.rst` (section Targets by release).

Building and testing
--------------------

The test command, which continuous integration runs, is

    bash .ci/run

It calls `make ci`, which runs four parts side by side (function, layout,
grade and the low-power layout's placement with its early sign-off), each
with its own log in `build/ci`, and fails if any part fails or leaves no exit
status. It passed in a clean clone of 61f3f10 with an empty `HOME` in
20 minutes 28 seconds, beside the clean run R18 and a release run.

`make signoff` rebuilds everything from a clean checkout in three chains side
by side. One builds release 1.1 to GDS, then the ECO with its views, sign-off
and own checks. The others build the grade and the low-power layout from
synthesis to GDS with their views, sign-offs and own checks. It runs outside
CI and took 121 minutes in R18. `make signoff-frozen` builds and signs off
release 1.1 alone. Layout, view and check targets take `GRADE=1g1` for the
grade and `VARIANT=lp` for the low-power layout, and `make help` lists the
main targets. Its three sign-offs take most of the machine's 47 GB of
memory, so run nothing else beside it.

The project needs the installed `signoff` command, which judges every result.
Only its SIGNOFF PASS counts as a sign-off. CI also needs make, Python 3, a
Tcl shell, Verilator, patch, taskset and md5sum, with the layout flow in
`FLOW_HOME` and the PDK in `PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`. Every result goes to `build/`, which is not committed.
