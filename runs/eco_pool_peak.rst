ECO: pool occupancy peak register
=================================

The ECO adds ``POOL_PEAK`` (0x034) to the routed database of release 1.1. The
RTL and testbench changes are patches in ``eco/``, and the layout change is a
scripted stage on the frozen routed database (``make eco-final``).

Estimate
--------

Written before run R15c, from the cone analysis of the patched netlist
(``scripts/eco_cones.py``, report in ``build/eco/cones/report.txt``):

================================ =====
item                             cells
================================ =====
new registers                    56
combinational cells of the cones 515
buffers and sizing from repair   about 49
total estimate                   620
================================ =====

The new registers are ``free_low`` and ``free_high`` (10 each),
``pool_in_use`` (11), ``pool_peak`` (11), ``pool_peak_snapshot`` (11),
``hit_peak``, ``take_delayed`` and ``peak_take``. Twelve frozen registers change
their next state: ``access_error`` and ``rsp_rdata[10:0]``. The ECO's goal is
therefore at most 930 added cells (1.5 times 620).

Trial R15a
----------

A first patch compared the combinational occupancy (1,024 minus the four
free counts) with the running peak in the same cycle. The cone analysis gave
487 gates and 23 registers, and the ECO stage took it through routing with
0 router violations in about 100 s. Setup missed by 261 ps at SS:

.. code-block:: text

   u_buffer_manager.gen_free_rows[0].u_free_rows.free_count[2]$_DFF_P_ (clock 340.6 ps)
   ... ten full adders of the occupancy sum, compare, select ...
   u_config_regs.pool_peak_snapshot[2]$_DFFE_PP_/D   arrival 1481.2  required 1219.8  slack -261.4

The four-operand sum is a ripple of full adders of about 620 ps before the
compare starts. The occupancy is now registered in the buffer manager, and the
snapshot strobe of the peak is delayed one cycle in step with it, so the read
value and the interval bounds stay as specified. This gives 12 more registers
than the trial.

Trial R15b
----------

With the occupancy registered (35 new registers, 481 cone cells), repair
added 19 cells and the stage ended at -44.3 ps of setup at SS. Three faults of
the stage showed:

* ``rsp_rdata[16]`` and ``rsp_rdata[22]``, whose cones the ECO does not take,
  lost 80 ps. The new cones were joined to the root of each buffered select
  net, so the root drivers carried loads that their buffer trees had been
  built to take off them. New inputs now move to the nearest copy of the net.
* ``pool_in_use[10]`` missed by 33 ps. The free counts drive 15 loads with a
  150 ps slew, and the four-operand sum then ripples through ten full adders.
  The sum now takes two register stages (banks 0 and 1, banks 2 and 3, then the
  total), and the peak's snapshot strobe is delayed two cycles in step.
* ``repair_design`` buffered frozen nets that the ECO did not touch, among them
  the path to ``scan_out[2]``, which broke the chain report. Nets that no new
  cell touches are now marked don't-touch during repair, like the frozen
  cells.
