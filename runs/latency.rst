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
