First-beat latency
==================

The latency run of the testbench (``+test=latency``) sends a one-cell and a
nine-cell packet from an idle ``lane0`` port to an idle lane egress and counts
core cycles from the lane edge that accepts beat 0 to the lane edge at which
the adapter sees ``out_valid`` with ``sop``. The limit is 20.

Before
------

At commit 913b964 both packets took 22 core cycles. A trace of the unit
handshakes (core edges from the accepting lane edge at 0) showed:

==== ===========================================
edge event
==== ===========================================
1    beat 0 in the core crossing register
2    lookup request, one cycle after the capture
4    lookup response
7    write grant
9    queue ready, pick
13   read grant
18   read data at the egress unit
19   cell out of the egress FIFO into the beat register
20   lane port register takes beat 0
22   the adapter sees ``out_valid``
==== ===========================================

Fix
---

Commit fc7ef6d removed two cycles:

* The ingress unit passes a captured header straight to the lookup when no
  lookup request waits, so the request goes out in the capture cycle.
* The egress unit offers a cell that reaches an empty FIFO at once, and also
  writes it into its slot for the case that only its even beat leaves.

Both packets then take 20 core cycles, the limit, with no margin. The table in
the specification (Pipeline and latencies) has the steps as they are now.

Pick and credit on the netlist
------------------------------

The specification has a path's pick and its credit decrement complete in one
core cycle, so the next pick of the adapter sees the new count. We measured
this on the routed netlist of run R4 (layout of commit 217ae10,
``build/final/huasco_sw.v``, MD5 ``1a301bf8``) with ``make pick-credit``, and
timed the same registers at SS with ``make pick-credit-path``.

Method
^^^^^^

The pick itself is combinational, so it is seen in the registers it loads.
``tb/gate/pick_credit_probes.py`` finds the registers below by their names as
synthesis kept them and writes one probe per bit for
``tb/gate/pick_credit_tb.sv``. A missing or doubled bit fails the run before
the simulation starts. The scheduler holds the credits owed (limit minus
count), so the bench reads the count as limit minus owed.

================ ===================================================== ======
probe            register in the netlist                               bits
================ ===================================================== ======
``owed``         ``g_egress[a].u_scheduler.g_path[p].owed[b]``         288
``nonzero``      ``g_egress[a].u_scheduler.nonzero[p]``                48
``limit``        ``u_config_regs.path_credit_limit[q][b]``             288
``busy``         ``u_buffer_manager.gen_queue[q].u_queue.busy``        48
``ready``        ``u_buffer_manager.gen_queue[q].u_queue.ready``       48
``pick_ptr``     ``g_egress[a].u_egress_unit.pick_ptr``                6
``context_path`` ``g_egress[a].u_egress_unit.path[c][b]``              60
``return_valid`` ``g_egress[a].u_credit_capture.credit_valid``         6
``return_path``  ``g_egress[a].u_credit_capture.credit_path[b]``       30
================ ===================================================== ======

The bench samples every probe 0.1 ns before each core edge. A pick at edge N is
a toggle of ``pick_ptr`` at N, and the path is the one that the context then
holds. For every path at every edge the count after N must equal the count
before, plus a return in force at N capped at the limit, minus the pick. The
queue's ``busy`` must rise exactly at the pick, the picked queue must have been
ready with its credit flag set, and ``nonzero`` after N must match the count
after N. A pick whose count has not moved by the sample after N is reported as
late or missing. The run fails if no pick is seen, or if it saw no back-to-back
picks, no pick with a return in its cycle, no pick down to zero credits, or
fewer than two adapters with two picked paths.

The traffic goes from ``lane0`` to ``lane1`` paths 0 to 3 (group 3, credit
limits 1, 1, 3 and 3) and from ``usb3`` to ``pcie`` paths 0 to 3 (limit 2).
Group 3 has weight 0 until all four ``lane1`` queues hold two packets, and the
weight write then releases picks in consecutive cycles. In a second phase
``lane1`` returns a credit at every lane edge while 16 more packets pass.

Results
^^^^^^^

=========================================== ====================================
item                                        ``pick-credit`` on the R4 netlist
=========================================== ====================================
picks                                       36 (``lane1`` 24 over 4 paths,
                                            ``pcie`` 12 over 4 paths)
back-to-back picks                          3 pairs (edges 1026 and 1027,
                                            1031 and 1032, 1038 and 1039)
picks with a return on the same adapter     16, 4 of them for the picked path
picks down to zero credits                  20
late, missing or stale counts               0
verdict                                     ``PICK-CREDIT PASS``, exit status 0
=========================================== ====================================

Two lines of the log::

    PICK edge 1031 lane1 path 2 context 0: credits 3 -> 2 after the edge, no return, flag 1
    PICK edge 1175 lane1 path 2 context 0: credits 3 -> 2 after the edge, return path 2, flag 1

The same-path returns all met a count at its limit, so they were capped before
the pick. A return that meets a pick of a path that owes credits (count
unchanged) did not occur in this run and is unchecked.

``make pick-credit-broken`` runs the bench on a copy made by
``tests/delay_credit.py``, with one more flop in front of each of the six bits
of the ``owed`` register of ``lane1`` path 2. It failed as required, with 482
failed checks, the first of them::

    FAIL edge 1031: lane1 path 2 picked, credits 3 -> 3, decrement late or missing

Static timing at SS
^^^^^^^^^^^^^^^^^^^

``scripts/pick_credit_path.tcl`` reads the routed DEF with the platform LEFs,
the SS Liberty of the three threshold flavours, ``constraints/func.sdc`` and
the SPEF of the R4 layout (``6_final.spef``). It takes the worst max path from
the scheduler's state and credit registers, the ready flags and the egress
contexts' ``pick_ptr`` and ``state`` to the D pins of ``owed`` and ``nonzero``.
It fails if the exceptions file holds a multicycle path or names one of these
registers, if the capture edge is not one period after the launch, if a driver
on the path has no parasitics, or if the report cannot be parsed.

============== ================================================ ======== =========
endpoints      worst path                                       cycles   slack
============== ================================================ ======== =========
``owed``       ``g_egress[2].u_scheduler.used[0]`` to           1        113.0 ps
               ``g_egress[2].u_scheduler.g_path[0].owed[2]``
``nonzero``    ``g_egress[1].u_scheduler.g_path[6].owed[4]`` to 1        33.3 ps
               ``g_egress[1].u_scheduler.nonzero[6]``
============== ================================================ ======== =========

The end of the report for the credit flag::

    1000.0 1000.0   clock core_clk (rise edge)
       1.2 1294.4 ^ g_egress[1].u_scheduler.nonzero[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -30.0 1264.4   clock uncertainty
      43.9 1308.3   clock reconvergence pessimism
     -29.4 1278.9   library setup time
           1278.9   data required time
          -1245.6   data arrival time
            33.3   slack (MET)

``constraints/exceptions.sdc`` holds no multicycle path, and its four cell
patterns (the AHB request and response registers and ``core_in_reset``) cover
none of these registers. The SPEF leaves 382 drivers unannotated in the whole
design, none of them on the two paths. Only SS was timed, and hold was not
reported.

Not covered
^^^^^^^^^^^

* The simulation runs in zero delay, so it shows the function of the netlist
  cycle by cycle, and the timing rests on the report above.
* Limit writes during traffic are not exercised, and the bench skips its count
  check for three edges after a limit register changes.
* Only ``lane1`` and ``pcie`` are picked. Groups other than 3 on ``lane1`` and
  weights above 2 are not exercised.
