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
still differs is built by synthesis from the other preferences, which the
matching does not follow, while the project's equivalence check proves the
placed netlist of R7 equal to the RTL with registers free.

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
