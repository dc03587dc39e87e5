Design review
=============

The plan was reviewed before the RTL by working failing cases through it. Each
row gives the case, its severity, the fix now in the specification, and the
testbench run (``+test=NAME`` of the top-level testbench) or flow run that
covers it. Rows P1 to P4 come from a second review of the plan, rows C1 to C3
from the review of the changes that the second review caused, rows M1 to
M4 from the Murphi models (document Models), and rows A1 to A8 from two reviews
of the admission change that the workload trace called for (*Workload
throughput*, Cycle trace of the workload window), the first of the proposal and
the second of the rules as built. Rows E1 to E8 come from the review of the
``POOL_PEAK`` register (interface, POOL_PEAK), which was added as an ECO after
release 1.1, and was given the requirements and the specification with the
change only. Rows G1 to G5 come from the review of the 1.1 GHz speed grade
(*Speed grade at 1.1 GHz*, the run record of the grade), worked at a 909 ps
core period on the figures of release 1.2. Rows L1 to L4 are the findings P1
to P4 of the review of the power recovery at 1.0 GHz (*Power recovery*, the
run record of the low-power layout), and rows L5 to L9 the hazards of its
clock gates, each with the run that covers it. Rows Q1 to Q4 are faults of the
function of release 1.2 found in RTL simulation at the ports, and rows Q5 to
Q11 come from the review of their repair (specification, Admission and
Credits), which was given the requirements and the specification with the
repair only. Row Q12 is the lost write that remained after that repair, row
Q15 what its repair left, and rows Q13 and Q14 come from the review of that
repair (lookup-time admission, specification Admission), which was given the
project's documents and the change only. Row Q16 comes from the review of the
repair of Q13 and Q15, which was given the requirements, the specification
and the RTL change.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A core reset that also resets the dividers stops ``lane_clk`` and
       ``prot_clk``. Port flops with synchronous reset then never clear, so
       ``in_ready`` stays high and ``out_valid`` repeats a beat while the
       adapter keeps clocking.
     - serious
     - The dividers are never reset. Port ``ready`` and ``valid`` drop through
       the port domain's own reset register before the core logic resets.
     - ``reset_core``, ``phase``
   * - R2
     - A divider restarted by a reset release lands on an arbitrary core edge,
       so lane edges move against the adapters' dividers and port paths lose
       up to a core cycle.
     - serious
     - Only ``sync_strobe`` sets the phase. ``lane_phase`` and ``prot_phase``
       show it at the boundary.
     - ``phase``
   * - R3
     - Under cut-through, an egress context that picked a nine-cell packet
       waits for cells that can no longer be written once other ingress units
       fill the pool, and the switch stops. Early ``eop`` leaves a picked
       packet short forever.
     - serious
     - Admission reserves all of a packet's cells at its first cell. Early
       ``eop`` pads to Length, late ``eop`` truncates. A per-queue cell limit
       bounds a queue without credits.
     - ``incast``
   * - R4
     - The index ``{adapter, HopID[4:0]}`` sends HopID 40 to the entry of
       HopID 8.
     - serious
     - A HopID of 32 or more is dropped and counted.
     - ``route``
   * - R5
     - The table has no reset, so a packet before software writes its entry
       reads random contents that may name a queue beyond the last.
     - serious
     - 192 valid flops cleared by ``core_rst_n``. Entries naming adapter 6 or
       7 or a path of ``PATHS`` or more are dropped.
     - ``route``, ``reset_both``
   * - R6
     - One egress context serializes pick, head read and header read, and
       one-cell packets then reach about 0.8 cells a cycle.
     - serious
     - Two contexts per egress unit.
     - ``short``
   * - R7
     - A never-used queue's head descriptor is read before it was ever written.
     - serious
     - Every queue starts drained. The first cell into a drained queue writes
       the head, and a queue is picked only after its head write is done, so
       no walk is needed.
     - ``reset_both``, ``random``
   * - R8
     - Two egress adapters picking in one cycle both need the single head read
       port.
     - minor
     - Round-robin head read arbiter. A losing pick holds with its credit
       taken. Head writes are queued.
     - ``credits``
   * - R9
     - With only ``core_clk`` at the boundary the hand-off views tie the
       protocol ports to a 1 ns check against a 2 ns budget, and the top
       cannot tell prot edges.
     - serious
     - ``lane_phase`` and ``prot_phase`` outputs, and integration notes on
       timing the divided ports.
     - ``phase``; ``make check-views-timing`` (the hand-off SDC and Liberty
       read at a scratch top, every port timed against its budget; one
       scan output misses its half-period budget, and the Liberty's output
       arcs are shorter than flat timing, both open)
   * - R10
     - With the divider balanced inside the core tree, lane port registers lag
       the core crossing registers by at least 135 ps against 80 ps.
     - serious
     - Dividers on an early branch of ``core_clk``. Core-side phase enables
       from a copy of the counter on the balanced tree.
     - ``make measure`` on run R4: at SS the lane and prot registers lag
       the core crossing registers by 52.2 and 89.7 ps (prot misses the
       limit, listed in ``signoff/pending``), at FF by 25.8 and 53.2 ps; the
       divider registers sit at 81 ps against 323 to 340 ps at the core
       registers
   * - R11
     - The router top's IR drop adds to the block's.
     - minor
     - Grid designed for 1.5% from the block's pins, limit 3%.
     - sign-off ``ir`` on runs R2 to R4, fed at the block's M9 pins
   * - P1
     - Both egress contexts pick one path with two packets and two credits and
       read the same head, so one packet is sent twice and its rows are freed
       twice.
     - serious
     - A queue is not eligible from its pick until the last cell is granted
       and any head write for it has been done.
     - ``latency``, ``random``
   * - P2
     - An asynchronous reset gate drops ``ready`` and ``valid`` up to a port
       period before the adapter samples them, so adapter registers can
       disagree or go metastable.
     - serious
     - Reset assertion is synchronized into each port domain. ``ready`` and
       ``valid`` fall at a port edge, and the core logic resets only twelve
       core cycles later.
     - ``reset_core``
   * - P3
     - After ``core_rst_n`` alone the switch restarts with full credits while
       the adapter still holds packets, and overruns it.
     - serious
     - Software writes a path's limit only after the adapter has emptied that
       path's buffers and returned its credits. The write loads the count and
       returns beyond the limit are capped.
     - ``credits``, ``reset_core``
   * - P4
     - With each queue's next bank fixed by striping, a write idles in about 1
       of 4,096 cycles when every candidate lies in the bank being read, and
       the write rate falls below one cell a cycle.
     - serious
     - The write takes a free row in any bank other than the read's. Links hold
       bank and row, in two register files, and free rows are a flop bitmap.
     - ``workload``
   * - C1
     - With no pre-allocated slot, a queue's tail cell could be freed while a
       later first cell still has to write its link.
     - serious
     - A cell that is not the last of its packet is read only once its link is
       written, and a queue's last cell is freed only by setting ``drained``,
       after which the next first cell writes no link.
     - ``random``, ``incast``
   * - C2
     - The rule above delays the first cell of a multi-cell packet until its
       second cell is written, which adds a lane cell time to the first-beat
       latency.
     - minor
     - Measured against the 20-cycle limit.
     - ``latency``
   * - C3
     - Synchronized reset assertion means ``core_rst_n`` must be long enough
       for every port domain to see it.
     - minor
     - Minimum length of 8 core cycles in the specification.
     - ``reset_core``, ``reset_both``
   * - M1
     - A PATH write that loads the full limit while a picked packet has not yet
       reached the adapter lets one packet too many through.
     - serious
     - A PATH write moves the count by the change of the limit, so credits
       already taken stay taken.
     - ``credit_loop`` model; ``latency`` (the model's trace: a limit
       rewritten while a picked packet waits at a held port; it fails with a
       credit overrun on a copy of the scheduler that loads the limit),
       ``credits``
   * - M2
     - A first cell written in the cycle that reads its queue's last unread
       cell links from a freed cell and queues no head write, so the packet
       is lost.
     - serious
     - The write treats the queue as drained and queues its own head.
     - ``buffer_pipeline`` model; reached at random in ``random`` and
       ``incast``, no directed case
   * - M3
     - A ``queue_ready`` loaded from the flags before a pick's edge lets the
       next cycle pick the same queue again.
     - serious
     - ``queue_ready`` is loaded from the flags after the edge.
     - ``buffer_pipeline`` model; ``latency`` (two packets, two credits)
   * - M4
     - The head write queue takes up to two entries a cycle and writes one,
       so bursts of one-cell packets overflow four entries.
     - serious
     - A last cell that may queue a head write waits while the queue is
       nearly full.
     - ``buffer_pipeline`` model; ``short``
   * - A1
     - A next packet admitted early moves its queue's tail into ``previous``
       while the current packet's last cell still waits in the write bus
       register, so that cell links from the other queue's tail and two
       queues are cross-linked.
     - serious
     - The next packet's tail is parked in ``next_previous`` and moves over
       only when the last cell ahead of it is written.
     - ``admission`` (two queues, write port busy, gaps 0 to 4); RTL
       assertions ``tail_parked_once``, ``parked_before_last`` and
       ``tail_apart_from_write``; ``workload``, ``short``
   * - A2
     - The next packet's commit lands at or after the edge that takes the last
       cell, so ``admitted_next`` is set with no current packet left to
       promote it, and the unit stops.
     - serious
     - A commit after the last cell was taken sets ``admitted`` at once.
     - ``admission`` (gap sweep), ``workload`` and ``short`` on twelve seeds
       (no directed sweep of the take onto the commit edge)
   * - A3
     - A next packet for an open queue is refused at every check and takes
       check slots from units that wait.
     - minor
     - Next packets of the current packet's queue are not offered. Units with
       a complete first cell and no admitted packet are checked first.
     - ``workload`` (writes in every cycle of the window)
   * - A4
     - The proposal defined ``next_early`` on a beat FIFO and a cell register
       that the units document did not show, and left its ports out.
     - minor
     - The rule is written on the unit's stored head fields, and the ports are
       in the units document.
     - documents
   * - A5
     - A packet chained onto its own unit's queue could be counted against the
       cell limit before the last cell ahead of it.
     - minor
     - Not a fault of the design as built, because ``unread`` rises at the
       edge of the write, one edge before the tail write in which the chained
       check is made. The specification now says so.
     - ``admission`` (cell limit 4, two packets that do not fit)
   * - A6
     - The own-queue rule, read literally against the other rules, never
       applies, or applies to a write that is not a last cell.
     - minor
     - The specification states the one case: the check made in the cycle
       that writes the tail of the unit's last cell on that queue.
     - ``admission`` (one queue), ``workload``
   * - A7
     - The three RTL assertions look at one unit each, so a change that lets
       another unit into the queue in the cycle it is cleared would cut two
       packets into each other unseen by them.
     - minor
     - The reference model checks every packet whole and in order per source.
       Queue-level assertions were not added.
     - ``admission`` (second unit at offsets 0 to 8). Not seen failing on a
       copy with that fault: not run.
   * - A8
     - The parked tail and the write's own address could load ``previous``
       at one edge.
     - minor
     - The parked tail takes precedence at the last cell's write.
     - ``admission``, RTL assertion ``tail_apart_from_write``
   * - E1
     - A core reset against an AHB access in flight: the specification's
       Resets section says an access that has reached the core completes,
       the interface table says it completes with an error, and a SNAPSHOT
       whose request is still crossing when a short reset ends could latch a
       nonzero peak after the master saw the write end with an error.
     - serious
     - The RTL of release 1.1 is frozen, and the specification (Resets) and
       the interface (Where requests meet, POOL_PEAK) now follow it. An
       access in flight gets the core's response only if it reaches the AHB
       slave before the reset flag, and an error otherwise, and the core
       ignores a request still high when its logic leaves reset, so a
       SNAPSHOT ended with an error leaves nothing latched.
     - ``reset_core`` (SNAPSHOT inside a long core reset), ``reset_handshake``
       (a register read and a table write cut in each core cycle); a
       SNAPSHOT write cut by a core reset, and the crossing case of a SNAPSHOT
       request at the end of a short reset, are not tested
   * - E2
     - The rules at the snapshot boundary (the snapshot cycle in both
       intervals, no transient value) cannot be seen at the ports, and the
       relation to ``CELLS_WRITTEN - CELLS_READ`` holds only in quiet
       cycles, so two implementations that differ by one cycle at the
       boundary read alike in every port-level test.
     - serious
     - The counters' count points are not changed by the ECO. The interface
       now says that every read frees its row and that the relation is taken
       modulo 2^32. The boundary rules are checked only by the equivalence
       and RTL proofs of the ECO netlist against the patched RTL, not by a
       test. This weakness is listed.
     - ``pool_peak`` (quiet snapshots, exact values), ``workload`` (bounds)
   * - E3
     - The documents do not say which domain holds the response register or
       how a core reset meets a response that the AHB side is sampling.
     - minor
     - Not changed by the ECO: ``POOL_PEAK`` uses the qualified crossing of
       the other core registers (``u_config_regs.rsp_rdata``, held without
       reset). The AHB section has not been extended yet.
     - sign-off crossings check (qualified ``rsp_rdata``), ``reset_handshake``
   * - E4
     - ``hresetn`` during a SNAPSHOT write followed at once by a read of
       0x034: the order of the two is not stated.
     - minor
     - Not resolved by the ECO (release 1.1 AHB behaviour). Listed as open.
     - ``reset_ahb`` covers a write in flight at ``hresetn``; the read of
       0x034 right after it is not tested
   * - E5
     - "Some hclk cycles after its data phase" left the snapshot cycle
       unbounded.
     - minor
     - The interface now bounds it by the edge that samples ``ahb_hwdata``
       and the rise of ``ahb_hreadyout``.
     - ``pool_peak`` (read of 0x034 during the SNAPSHOT's wait states)
   * - E6
     - A peak of 1,024 does not fit the 10-bit ``cell_limit`` that firmware is
       told to set from it.
     - minor
     - The interface now says that ``cell_limit`` holds at most 1,023.
     - ``pool_peak`` (full pool of 1,024 cells)
   * - E7
     - "The tail cell of a queue that is not drained is never freed" read
       literally contradicts the same-cycle rule and would leak a row.
     - minor
     - The specification now says that every read frees its row at the edge
       after its grant, and why the tail case is safe.
     - ``pool_peak`` (drain to zero), ``workload``
   * - E8
     - A SNAPSHOT write with ``ahb_hsize`` other than 2 gets an error, and the
       documents do not say whether it still latches.
     - minor
     - Not changed by the ECO (release 1.1 decode). Listed as open.
     - ``route`` (size errors); a SNAPSHOT with a wrong size is not tested
   * - G1
     - ``hclk`` at 5.0 ns has no common period with a 909 ps core clock, so
       the nearest edges lie 1 ps apart and the scan paths between ``hclk``
       and core registers in func mode would be timed against them.
     - serious
     - Bounding every path between ``hclk`` and the core clocks to one core
       period was tried first, on release 1.2's database at the grade's
       periods, and the timer still warned twice that it found no common
       period. The grade now defines ``hclk`` at five core periods (4,545 ps,
       tighter than 5.0 ns) in the period table, and the table refuses a
       grade whose ``hclk`` period is not a multiple of its core period.
     - Timing of release 1.2 at the grade's periods (two warnings, then the
       change); the grade's sign-off, runs R16b and R16; ``check-periods-broken``
       in CI (a 5.0 ns ``hclk`` in the grade must stop the constraints)
   * - G2
     - The limiting paths at 909 ps are ``weight_word``, ``credit_path`` and
       ``owed`` to ``u_scheduler.nonzero``, ``head_select`` to the ingress
       checks and the free-row cache, not the buses.
     - serious
     - The grade is synthesized at its own period, so those cones are mapped
       for delay, and the layout's repair swaps Vt where they still miss. No
       useful skew was needed. The go or no-go figure at global route was
       met in both attempts (+21.8 ps after the repair in R16b).
     - Release 1.2 at the grade's periods: -56.9 ps, 252 endpoints. Grade
       R16b: +39.4 ps at SS, with ``credit_path`` to ``nonzero`` at +40.6 ps
   * - G3
     - An SLVT swap on the ``credit_path`` flops takes 9 to 10 ps off the
       +9.8 ps FF hold path into ``path_cell_limit[7][5]/SI``.
     - serious
     - The flow repairs hold at SS and FF with a 10 ps margin in the tree's
       repair, after global route and in the routed ECO, so every swap made
       there is followed by hold repair at FF.
     - Grade R16b: FF hold +9.2 ps (into a register file's address, a
       typical-only view), 6,091 hold buffers. Grade R17a and R17, with the
       core clock's port buffer and mux swapped to SLVT before the tree's
       repair: FF hold +9.6 ps, 5,330 hold buffers
   * - G4
     - The AHB handshake and reset bounds of 1,000 ps are 1.1 core periods
       at the grade.
     - minor
     - Every crossing bound is the core period of the period table, 909 ps
       in the grade, and the grade's limits set ``max_delay_ns = 0.909``.
     - Sign-off ``sdc`` and ``constrained`` in R16b
   * - G5
     - The own budgets of 0.5 ns for ``sync_strobe``, ``*_phase`` and
       ``scan_*`` were half a core period.
     - minor
     - They are half the core period of the period table, 454.5 ps in the
       grade, in the constraints, in the grade's ``[[timing.port]]`` rows and
       in its hand-off SDC.
     - Sign-off ``sdc`` and ``slack`` in R16b and R16; ``scan_out[0]`` has
       +152.6 ps at SS in the grade's class report (``make grade-classes``
       on R16b, the router's SPEF), and the port class +88.2 ps
   * - L1
     - A lower hold repair margin saves no buffer without giving up the FF
       hold target: SS decided none of release 1.2's hold buffers, and at FF
       the worst hold (+9.8 ps) is set by the 10 ps margin itself.
     - serious
     - The margin stays at 10 ps. Hold buffers are counted by endpoint class
       and by the corner and mode that needs them, and are cut only at a cause.
     - Hold buffers of R15 and of the low-power layout by class
       (``scripts/hold_classes.tcl``), in the power record.
   * - L2
     - 89.0 mW was out of reach of the first plan's levers, with the goal set
       before the breakdown.
     - serious
     - The breakdown of R15 came first. It shows that the macros' clock pins
       draw 35.0 mW of Liberty clock energy beside the 16.6 mW of the
       specification, in every cycle, while their enables are high in 8% to
       32% of the workload's cycles. The main lever is therefore a clock gate
       on each of the 13 macro clock pins, enabled by the port's existing
       access enable, with the test enable on ``scan_en``.
     - Sign-off ``power`` of R18a: 71.73 mW against 99.08 mW in R15.
   * - L3
     - Sizing recovery checked at FF would break setup, slew and capacitance
       at SS, and a resized clock cell would move insertion and crossing skew.
     - serious
     - No sizing recovery stage was needed, since the gates meet the goal.
       If one is added it leaves clock cells out and checks setup in both
       modes with slew and capacitance at SS, and hold at FF, after each step.
     - Not run: no recovery stage exists.
   * - L4
     - The baselines mixed R14 and R15, and the skew baseline had no FF
       figure.
     - minor
     - Every baseline is R15's (R17 rebuilt its layout byte for byte), with
       the FF crossing skew and the corner and mode of the worst hold.
     - The power record's R15 column.
   * - L5
     - The kit's integrated clock gate has conditional falling arcs beside
       its rising arc. In shift mode ``scan_en`` is a constant 1, and the
       timer then drops the rising arc, so every gated pin would be
       unclocked in shift.
     - serious
     - The wrapper's kit-cell form is a latch open while the clock is low and
       an AND gate, whose arcs have no condition. The RTL form is the same
       latch and gate in behaviour.
     - Timer on a three-cell netlist (integrated gate with ``scan_en`` at 1:
       "No paths found"; latch and AND: clocked in both modes); sign-off
       ``clocks`` and ``slack`` of R18a in both modes.
   * - L6
     - A gate adds a cell of delay ahead of its leaves, against 330.0 of
       350 ps of core insertion at SS.
     - serious
     - No register is gated. Each gate takes the place of the macro's clock
       buffer as its clock driver, on the input net of the nearest leaf, so
       no stage is added. The lane and prot crossing registers stay ungated.
     - ``make measure`` on R18a: the 13 macro clock pins arrive at 329.2 to
       340.4 ps at SS, inside the registers' 323.0 to 344.9 ps.
   * - L7
     - The gate's latch starts unknown, so a gated clock is unknown until
       its enable is known.
     - minor
     - Each enable must be known in the first cycle after reset. The enables
       are decodes of the units' requests and valid flags, which the core
       reset clears.
     - Four-state reset run on the synthesized netlist of the trial (HopID
       table gated) and ``reset-x`` on the low-power netlist.
   * - L8
     - A mutant that holds a gate's enable high changes only the power, so
       it can survive the testbench.
     - minor
     - Such a survivor is listed with that reason. The draw is not changed.
     - Sign-off ``mutants`` of the low-power layout.
   * - L9
     - A gated macro clock could change a cycle if a macro acted on an edge
       whose enable was low.
     - serious
     - Every macro model and Liberty view acts only in a cycle with its
       enable high (``ce_in``, ``ren_in``, ``wen_in``), which is the gate's
       enable, so the gated clock removes only edges on which nothing
       happens.
     - Testbench 17 of 17 on the patched RTL with the same figures as release
       1.2 (read 252.95 Gb/s), sign-off ``rtl`` and ``equiv`` of R18a.
   * - Q1
     - ``lane0`` sends one-beat packets to a queue without a gap, and a
       ``lane1`` packet for the same queue comes 200 cycles later. Each time
       the queue closes, ``lane0``'s next packet passes by the own-queue rule
       or by being checked first when the queue, its room or the rows come
       free, so ``lane1`` waits until ``lane0`` stops (9,826 cycles with the
       queue at its cell limit, 4,294 without).
     - serious
     - Claims: a refused packet claims its queue and its rows, and no packet
       of another unit refused or first checked later is admitted ahead of
       it. The own-queue rule yields to an older claim.
     - ``+test=incast`` (order cases, queue limits 64 and 1,023), which fails
       on release 1.2's RTL.
   * - Q2
     - A nine-cell packet waits for pool rows while another unit's one-cell
       packets take each freed row, for as long as that unit sends (no
       admission within 4,000 cycles).
     - serious
     - The claim on rows: other units are admitted only when the unreserved
       rows cover their cells plus those of every older claim.
     - ``+test=incast`` (order case at a full pool).
   * - Q3
     - A path with 11 credits outstanding gets a limit of 2. The limit write
       clamped the count owed to 2, so 11 packets stay outstanding for as
       long as packets wait.
     - serious
     - The scheduler keeps the credits owed across a limit write, and picks
       only while they are below the limit. The credits field reads zero
       while more is owed than the limit.
     - ``+test=credits`` (lowered limit case).
   * - Q4
     - Saturated ports with packets of 1 to 8 cells and a path of its own for
       each ingress unit: two lane units turn to new packets while admission
       checks protocol units whose first cells are far from complete, and a
       cycle in about 8,340 has no pool write.
     - serious
     - The check order puts lane units with half a first cell ahead of the
       other incomplete candidates.
     - ``+test=short,mixed``: a write in every cycle of the window.
   * - Q5
     - Claims on rows compared one at a time: with two older claims of nine
       cells, a one-cell packet needs 10 free rows and the second claimant 18,
       so one-cell packets pass it.
     - serious
     - The rows left must cover the sum of every older claim, as built.
     - None beyond the order case at a full pool, which has one claimant of
       nine cells.
   * - Q6
     - A claimant whose queue never drains (a path without credits at its cell
       limit) is checked in every round-robin turn. It takes checks from the
       other units (0.875 down to 0.79 cells a cycle with one-cell packets),
       and while it is the only complete candidate no other class is checked,
       which can add a cycle to a first beat.
     - minor
     - None. The retry order is that of release 1.2, and a queue that
       receives packets with no credits is a fault of the configuration.
     - None.
   * - Q7
     - One-cell packets on queues shared between units: every refusal for an
       open queue costs a check, so the write rate falls below one a cycle
       (about 7% of first checks with paths chosen at random at ``PATHS`` 8).
     - minor
     - None. Units that share a queue wait for one another (interface, Where
       requests meet). The write figure of Sustained rates holds for
       workloads with a path of its own for each unit.
     - None.
   * - Q8
     - An egress adapter resets alone and drops packets whose credits it
       never returns, so the path owes them for good and a limit write no
       longer reloads it.
     - serious
     - Integration notes, Credit limits: after a reset of the adapter alone it
       returns one credit for each of its buffers on every path, and returns
       beyond the credits owed are ignored.
     - None; the testbench has no reset of an adapter alone.
   * - Q9
     - Claims by refusal reason: a packet refused only because of another's
       claim set no claim, and a packet refused only for rows could be passed
       on its queue by a later packet.
     - minor
     - A claim covers the queue and the rows from the first refusal, whatever
       its reason, and a refusal caused by a claim makes a younger claim.
     - ``+test=incast`` (order cases).
   * - Q10
     - The interface bound "until the open packet and one more per waiting
       unit are written" does not hold for a refusal for the cell limit or
       for rows.
     - minor
     - The bound is stated per resource in the specification (Admission), and
       the interface refers to it.
     - ``+test=incast`` (order case at the cell limit).
   * - Q11
     - A claim keeps its rows while its packet waits only for its queue, so a
       packet whose queue never drains keeps up to nine rows from every other
       unit.
     - minor
     - None. This is the cost of one claim for both resources, and the
       specification (Admission) states it.
     - None.

   * - Q12
     - Saturated ports with packets of 1 to 8 cells, a path of its own for
       each ingress unit and groups drawn at random: a routed first cell is
       offered to the admission one cycle after its lookup response, and
       protocol lookups can take the table ahead of lane units whose first
       cells are complete. 14 of 480 windows of 8,000 cycles lose one write.
     - serious
     - A first cell or next packet is a candidate in the cycle of its lookup
       response, with the response's queue, and lane lookups go first (a
       protocol request that lost a cycle joins them).
     - ``make mixed-seeds``: 2 of 2,400 windows (seeds 1 to 200) lose a
       write (Q15).
   * - Q13
     - A first cell that is complete when its lookup response arrives is
       ranked with the half cells, not with the complete ones, in its
       response cycle, so a lane unit with a half cell can be checked first
       and the complete cell written a cycle later.
     - minor
     - Such a cell ranks with the complete first cells in its response cycle
       (``cell_routed_full``, specification Admission).
     - ``+test=short,mixed +mixed_seed=1 +mixed_windows=10`` and ``make
       mixed-seeds``, as Q15.
   * - Q14
     - The wait of a protocol lookup is bounded only by the round robin that
       a request joins after losing cycles. No test holds the lane units'
       lookups busy in every cycle (one-beat packets on all three lane
       ports), so a mutant that removes that rule may survive.
     - minor
     - The specification (Admission) states the bound of the wait under that
       load.
     - ``+test=phase,lookup_busy``: on a copy in which protocol requests
       never join, every protocol port stops after one packet and the run
       fails.
   * - Q15
     - Four units start packets within four cycles (seed 1, window 10 of the
       mixed test): the last lane unit's lookup comes two cycles late, its
       first cell is checked as it completes, and no admitted unit holds a
       cell in that cycle, so one write is lost.
     - serious
     - A protocol lookup joins the lane requests only after losing two
       cycles, so lane units that turn to new packets together get their
       lookups first, and Q13's ranking.
     - ``+test=short,mixed +mixed_seed=1 +mixed_windows=10`` passes, and
       ``make mixed-seeds`` (seeds 1 to 200, 12 windows each) writes in every cycle
       of the 2,400 windows.
   * - Q16
     - Three protocol units start one-cell packets and a lane unit's packet
       follows four or six cycles later: the lane packet's first beat takes
       22 core cycles, because the protocol cells are written first. The same
       case gave 22 cycles before the change of Q15.
     - minor
     - None. The limit of 20 cycles holds without contention, and this case
       has contention at the lookup and the write port.
     - None in the project's testbench. Seen with a probe test in a copy of
       the testbench.
