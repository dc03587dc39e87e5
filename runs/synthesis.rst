Synthesis runs
==============

We synthesized the integrated RTL at the slow corner (SS) with the LVT, RVT and
SLVT libraries and the macros' typical views, against ``constraints/func.sdc``.
Registers keep their names and polarity, flops without a scan twin and the
small xp cells are barred, and no clock gates are inferred. Every run used 4
threads and the same RTL: commit 680ae5c with the working tree's changes to the
buffer manager, admission control, ingress unit and top level (SHA-256 of
``cat rtl/*.sv`` begins 0274c6dd62a0). A copy of those sources is kept in each
run's ``sources`` folder.

Cell count and PATHS
--------------------

``PATHS`` was overridden for synthesis only (``make synth PATHS=N
SYNTH_DIR=build/synth/pathsN``). Cells leave out the nine macros, and logic
cells also leave out buffers and ties. Slack and TNS are from the timing report
(ideal clocks, wires by fan-out, before repair).

===== ======= =========== ====== ====== ============= ========== ======== =====
PATHS cells   logic cells flops  SLVT   std cell area core WNS   TNS      time
===== ======= =========== ====== ====== ============= ========== ======== =====
8     93,453  93,353      22,342 2.6 %  13,266 um2    -82 ps     -8.5 ns  16 s
12    103,841 103,615     23,762 2.4 %  14,560 um2    -64 ps     -6.0 ns  20 s
16    113,626 113,413     25,182 3.0 %  15,797 um2    -81 ps     -27.3 ns 21 s
20    123,039 122,855     26,602 3.4 %  17,037 um2    -109 ps    -33.0 ns 22 s
===== ======= =========== ====== ====== ============= ========== ======== =====

Each path of each egress adapter adds about 2,400 cells and 355 flops, and the
design without paths would hold about 74,000 cells. No value from 8 to 20
comes near the planned 50,000 cells. PATHS = 8 comes nearest, at 93,453 cells,
so we recommend 8 as the RTL default. That is still 1.9 times the plan. The
floorplan is sized from the netlist's cell area, so the core grows with it. The
specification's size limit of 100,000 cells, with half as much again allowed in
the synthesized netlist, admits all four values.

Most cells are register bits. The kit has no flop with an enable, and the
flops that have a scan twin have only an inverting output, so a held bit costs
a flop, an inverter and an AND-OR gate.
At PATHS = 16 the netlist holds 25,180 DFFHQNx1, 28,113 INVx1 and 22,102 AO32x1
cells. Flops by unit at PATHS = 8 and 16:

==================== ======== =========
unit                 PATHS 8  PATHS 16
==================== ======== =========
egress units (6)     6,546    6,546
ingress units (6)    6,387    6,387
buffer manager       4,899    6,291
config registers     1,863    2,783
schedulers (6)       600      1,128
port registers (12)  1,584    1,584
others               463      463
==================== ======== =========

One trial on earlier RTL (about 04:59 of the same day) inferred clock gates
for enabled registers. It removed about 13,000 cells at both PATHS = 8 and 16 (1,473 gates),
so it does not reach 50,000 either. We left inference off, because every such
gate would need its test enable wired to ``scan_en`` after synthesis, and
because gated branches make the skew between core and port registers at the
crossings harder to hold.

Timing
------

The synthesis estimate, which adds wires, the clock tree and port buffers,
meets 1,000 ps at every PATHS value with 2 to 8 ps to spare. The timing report
with ideal clocks and wires by fan-out misses it. At PATHS = 8, 50 core_clk
endpoints miss. The worst paths, one line for each start and end register:

======================================================== ============================================================== =======
start                                                    end                                                            slack
======================================================== ============================================================== =======
u_buffer_manager.gen_free_rows[2].u_free_rows.next_valid u_buffer_manager.gen_free_rows[2].u_free_rows.next_word[7]     -82 ps
g_egress[5].u_egress_unit.send_ptr                       u_buffer_manager.gen_queue[7].u_queue.has_one                  -78 ps
g_egress[5].u_egress_unit.send_ptr                       u_buffer_manager.gen_queue[7].u_queue.has_two                  -69 ps
u_buffer_manager.gen_free_rows[2].u_free_rows.next_valid u_buffer_manager.gen_free_rows[2].u_free_rows.current_word[12] -65 ps
g_egress[2].u_credit_capture.credit_path[4]              g_egress[2].u_scheduler.nonzero[7]                             -65 ps
g_egress[0].u_credit_capture.credit_valid                g_egress[0].u_scheduler.nonzero[4]                             -63 ps
======================================================== ============================================================== =======

At PATHS = 16 the worst are ``u_config_regs.weight_word[5][13]`` to
``g_egress[5].u_scheduler.after_last[27]`` (-81 ps),
``g_egress[0].u_egress_unit.send_ptr`` to ``g_egress[5].u_egress_unit.state``
(-80 ps) and ``g_egress[2].u_credit_capture.credit_path[3]`` to
``g_egress[2].u_scheduler.nonzero[8]`` (-78 ps). The read request from an
egress unit through the buffer manager's grant into the queue state runs about
20 gates deep and grows with the number of queues. These paths need work in
the RTL, since layout repair only resizes and buffers them.

Synthesis does not time hold, so no hold figure comes from these runs.

Constraints
-----------

The netlist of PATHS = 8 was read with the constraints of all three modes in
the static timer. Its setup check listed no port without a delay, no
unconstrained endpoint and no unclocked register in ``func`` and ``shift``. In
``flow`` it lists ``scan_mode`` without an input delay, which is intended, and
every register with two clocks behind the clock muxes.

The copy of ``constraints/flow.sdc`` that ``make synth`` writes for layout held
none of the sourced files at first, because the copy step read the wrong field
of each ``source`` line and took the missing file for an empty one. The step
now stops on a file that it cannot read, and the static timer gives the same
report for the copy as for ``constraints/flow.sdc``.

The early sign-off run (``--early``, in a copy of the project) on the same
netlist passed ``constrained`` and ``exceptions``. ``sdc`` failed, because the
limits give no driver, no load and no budget for ``sync_strobe``, the phase
outputs, the scan ports, or any port in mode ``shift``. With these entries added
to ``signoff/huasco_sw.toml`` of that copy, all three passed:

.. code-block:: toml

   [[timing.port]]
   name = "sync_strobe"
   modes = ["func"]
   input_ns = [0.05, 0.5]

   [[timing.port]]
   name = "*_phase"
   modes = ["func"]
   output_ns = [0.0, 0.5]

   [[timing.port]]
   name = "scan_*"
   modes = ["func"]
   input_ns = [0.5, 0.5]
   output_ns = [0.0, 0.5]

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [5.0, 5.0]
   output_ns = [0.0, 5.0]

   [[timing.port]]
   name = "*"
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 4

Equivalence
-----------

``make equivalence`` passed on the netlists of PATHS = 8 and 16 in 33 and 36 s. It
runs three proofs: the clock unit's own netlist against the clock unit with the
behavioural wrappers and with the kit cells, and the whole netlist against the
RTL with the kit cells. The whole-netlist proof holds from any power-up of the
netlist, with the RTL's x values (past the end of ``slot`` in the egress units,
and a constant) free to take any value.

The first attempts read the behavioural wrappers into the reference. The stage
files of synthesis then did not match the reference, the proof went on without
them, and it ended with no answer after 17 and 15 minutes. A third attempt
compared a netlist with a reference written after the RTL had changed, and
reported differences in the free-row map. Synthesis now keeps a copy of its
sources and writes the reference from them, and the wrappers are proved on
their own.

``make equivalence-broken`` turns the inverter in front of ``ahb_hrdata[2]`` into a
buffer. The check reported the output as different (not equivalent) in 108 s.
A first version of the test inverted a gate inside the egress unit's
``remain`` counter instead. That check named the changed gate as the suspect,
but found no trace in 14 minutes and ended with no answer (exit 2). The target
fails then, as it must, but a deep change can leave the check without a
counterexample.

Not checked
-----------

* The placed netlist. The only one so far (``build/place``, from an earlier
  synthesis) has open scan inputs, which the check refuses, and it was built
  from older RTL.
* Inferred clock gates in layout, and the effect of the larger cell count on
  the floorplan.
* Hold, and timing with real wires.
