Register matching
=================

The sign-off's RTL check compares the routed netlist with the RTL register by
register. Until now it passed only with a ``[[retimed]]`` entry that took 254
buffer-manager registers out of the comparison (the channel write registers,
the bank preferences, the free-row counters and rows fetched ahead, the
previous and tail write addresses, the link head and the queued head writes).

Probe
-----

We ran the RTL check alone (``--only rtl``) on the routed netlist of run R4
with the entry removed. It failed in 1,318 s::

    fail registers: 254 of 22332 registers' next states differ from the RTL:
        u_buffer_manager.prefer[0][1], u_buffer_manager.prefer[0][2], ... and 249 more
    fail macros: 40 of 1695 macro inputs differ from the RTL:
        u_buffer_manager.u_bank3.u_macro/addr_in[0], ... and 35 more

Only the twelve ``prefer`` registers were found to differ. The other 242
registers and the 40 bank address, enable and write pins were left unmatched,
and every one of them lies behind the bank choice that ``prefer`` feeds. The
preference was kept in both orders, ``prefer[b][a]`` and ``prefer[a][b]``, and
the two are complements from reset on. Synthesis read one register through the
inverse of the other, which the register matching cannot follow. The second
copy served no timing purpose, since both registers sit in the same bank-choice
logic.

Fix
---

The buffer manager now keeps one preference register for each pair of banks
(``prefer[b][a]`` for b < a, bank b having at least as many free rows as bank
a, ties to the lower bank) and reads the other order as its complement. The
function is unchanged: the bench check gave the same figures (write 255.81,
read 252.97, first beat 20) and passed all 17 items. The ``[[retimed]]`` entry
is removed.

Result
------

The RTL check alone on the routed netlist of run R7 (the admission change
included) took 1,441 s::

    fail registers: 1 of 22451 registers' next states differ from the RTL:
        u_buffer_manager.prefer[1][2]
    pass macros: 1695 of 1695 macro inputs proved equal to the RTL

Every other register and every bank pin now match. The one preference that
still differs was then taken to be built by synthesis from the other
preferences, while the project's equivalence check proves the placed netlist
of R7 equal to the RTL with registers free. The trace below (run R14) showed
that reading to be wrong.

A ``[[retimed]]`` entry naming that register alone made things worse: the
check then takes the register as free, and 191 registers behind it (the
channel write registers and the free-row counters) and the 40 bank pins could
no longer be proved (run of the RTL check on R7 with that entry, 963 s). The
entry is therefore left out, and the one register stands in the pending list
with this cause.

============================================ =========== ===========
figure                                       R4 netlist  R7 netlist
============================================ =========== ===========
registers left to the random runs            254         1
macro inputs not matched                     40          0
============================================ =========== ===========

Preferences as one vector (run R14)
-----------------------------------

The RTL check of the clean run R13 listed ``u_buffer_manager.prefer[1][2]``
as different and 95 other registers (header checks, admission flags, path
registers of the egress units, configuration read data) as undecided, left to
the random runs.

Trace. The input cone of the ``D`` pin of ``prefer[1][2]`` was taken from the
synthesized netlist and from the routed netlist of R13 by a script that walks
back to register outputs and ports. It holds 24 cells (30 routed) and reads
only the two free-row counts of banks 1 and 2, the core reset and
``scan_mode``. Evaluated over all 512 x 512 values of the two 9-bit counts,
with reset released and ``scan_mode`` at 0, the cone equals ``bank_free[1] >=
bank_free[2]`` in every case, in both netlists. Synthesis therefore does not
build the register from the other preferences, as the record above had
assumed.

The RTL side differs instead. Read by Yosys's SystemVerilog front end, the
RTL's ``logic prefer [BANKS][BANKS]`` came out as a memory of four words of
four bits, written element by element through six write ports, with the
lower triangle never written. The other preferences happened to map onto
their registers, ``prefer[1][2]`` did not.

Fix. The six preferences are now one packed vector, ``logic [PAIRS-1:0]
prefer``, with bit ``pair(b, a)`` for banks b < a. The function is unchanged.
The sign-off's bench check gave the same figures (write 256.00, read 251.18,
first beat 20), coverage and mutants passed with the same three survivors,
and the RTL check alone on the routed netlist of this RTL took 236 s::

    FAIL  rtl          6 of 7 items passed, 236 s
        fail pending/registers: nothing fails under the pending row huasco_sw:rtl:registers: remove the row

Every register is now proved, none is left to the random runs, and the only
points the check lists are the four scan lockup latches that only the
netlist has. The pending row is removed.

=================================== =========== =========== =========== ===========
figure                              R4 netlist  R7 netlist  R13 netlist R14 netlist
=================================== =========== =========== =========== ===========
registers found different           12          1           1           0
registers left to the random runs   254         1           95          0
macro inputs not matched            40          0           0           0
time of the RTL check               1,318 s     1,441 s     3,203 s     236 s
=================================== =========== =========== =========== ===========

R4, R7 and R14 are runs of the RTL check alone; R13's time is from the whole
sign-off, with other checks beside it. In the whole sign-off of the clean run
R14 the RTL check passed 6 of 6 items in 837 s (``runs/signoff.rst``, R14).
