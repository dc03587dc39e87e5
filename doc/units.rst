Huasco-SW units
===============

This note fixes the ports and timing between the units inside ``huasco_sw``.
All core-side signals are on ``core_clk`` and reset synchronously by
``rst_n`` (low active), the core logic reset from ``clock_unit``. Port-side
registers reset synchronously by ``lane_rst_n`` or ``prot_rst_n``. A "pulse" is
high for one core cycle. "Comb" means the signal answers within the cycle of
its request. A cycle is named by the edge that ends it, so a response "at T+2"
is high during the second cycle after the one in which the grant was high.

Sizes come from ``huasco_pkg``: ``NQ = 6 * PATHS`` queues, ``CELL_ADDR_W = 10``,
``QUEUE_W = 7``, ``NCELLS_W = 4``. Vectors over adapters or queues are packed,
adapter or queue 0 in the low bits.

clock_unit
----------

================== ===== ===========================================================
port               dir   function
================== ===== ===========================================================
``core_clk``       in    clock pin
``hclk``           in    clock pin
``scan_clk``       in    clock pin
``scan_mode``      in    1 in test: every clock output is ``scan_clk``, resets released
``core_rst_n``     in    raw reset pin
``hresetn``        in    raw reset pin
``sync_strobe``    in    divider restart
``core_clock``     out   clock of all core registers (scan mux of ``core_clk``)
``lane_clock``     out   ``lane_clk`` after buffer and scan mux
``prot_clock``     out   ``prot_clk`` after buffer and scan mux
``ahb_clock``      out   scan mux of ``hclk``
``lane_end``       out   comb from core-tree phase flops: cycle ends at a lane edge
``prot_end``       out   cycle ends at a prot edge
``lane_first``     out   cycle begins at a lane edge (``lane_end`` one cycle later)
``prot_first``     out   cycle begins at a prot edge
``lane_phase``     out   registered copy of ``lane_end`` for the pin
``prot_phase``     out   registered copy of ``prot_end`` for the pin
``rst_n``          out   core logic reset (core clock)
``lane_rst_n``     out   lane port reset (lane clock)
``prot_rst_n``     out   prot port reset (prot clock)
``core_in_reset``  out   core clock: 1 while the core logic is in reset
``ahb_rst_n``      out   AHB domain reset (ahb clock)
================== ===== ===========================================================

The divider counter sits in ``clock_unit`` and its outputs feed ``clock_buffer``
wrapper instances ``u_lane_buffer`` and ``u_prot_buffer``, then ``clock_mux``
wrappers ``u_lane_mux``, ``u_prot_mux``, ``u_core_mux``, ``u_ahb_mux``. The
generated clocks are defined on the buffers' outputs. A kit clock gate with its
enable tied high would serve as well in layout, but the timer then passes no
rising edge through it, so the divided clocks would lose their source latency.

ingress_port (lane or prot clock)
---------------------------------

=================== ===== ==================================================
port                dir   function
=================== ===== ==================================================
``port_clock``      in
``port_rst_n``      in
``in_data[127:0]``  in    pins
``in_valid``        in
``in_sop``          in
``in_eop``          in
``in_ready``        out   pin, a register: D is ``space``
``space``           in    core register: the core can take a beat at the next edge
``beat_valid``      out   register: a beat was taken at the last port edge
``beat_data``       out
``beat_sop``        out
``beat_eop``        out
=================== ===== ==================================================

``in_ready`` is low while ``port_rst_n`` is low. The core side captures
``beat_*`` in the ``first`` cycle of its port clock.

ingress_unit (core, one per adapter, parameter ``ADAPTER``)
-----------------------------------------------------------

=========================== ===== ===========================================
port                        dir   function
=========================== ===== ===========================================
``port_first``              in    ``lane_first`` or ``prot_first``
``beat_*``                  in    from ``ingress_port``
``space``                   out   register to ``ingress_port``
``lookup_req``              out   level, held until granted; raised in the capture cycle when no request waits
``lookup_hopid[4:0]``       out
``lookup_grant``            in    comb
``lookup_rsp_valid``        in    pulse at grant + 2
``lookup_rsp_drop``         in    entry invalid or route missing
``lookup_rsp_reason[1:0]``  in    ``DROP_ENTRY_INVALID`` or ``DROP_ROUTE``
``lookup_rsp_hopid[10:0]``  in    output HopID
``lookup_rsp_queue[6:0]``   in    queue number
``cell_valid``              out   a complete cell is offered
``cell_early``              out   a routed first cell is being assembled, so admission may start
``cell_routed``             out   comb: the first cell in the cell register gets its lookup response now
``cell_routed_full``        out   comb: as ``cell_routed``, with the first cell already complete
``cell_data[255:0]``        out
``cell_queue[6:0]``         out
``cell_sop``                out   first cell of its packet
``cell_eop``                out   last cell of its packet
``cell_ncells[3:0]``        out   cells of the packet, on every cell
``cell_take``               in    comb: the cell is taken at this edge
``next_early``              out   the next packet's routed first beat waits behind a last cell
``next_queue[6:0]``         out   its queue
``next_ncells[3:0]``        out   its cells
``next_routed``             out   comb: as ``next_early``, for a first beat whose lookup response arrives now
``drop_event[3:0]``         out   pulse, one bit per drop reason
``pad_event``               out   pulse
``trunc_event``             out   pulse
=========================== ===== ===========================================

hopid_unit (core)
-----------------

=========================== ===== ===========================================
port                        dir   function
=========================== ===== ===========================================
``lookup_req[5:0]``         in
``lookup_hopid[29:0]``      in    five bits per adapter
``lookup_grant[5:0]``       out   comb, at most one a cycle, none while the table serves AHB; lane requests and protocol requests that lost two cycles first
``lookup_rsp_valid[5:0]``   out   one-hot, at grant + 2
``lookup_rsp_drop``         out   shared
``lookup_rsp_reason[1:0]``  out   shared
``lookup_rsp_hopid[10:0]``  out   shared
``lookup_rsp_queue[6:0]``   out   shared
``table_req``               in    level, from ``config_regs``, held until granted
``table_write``             in
``table_index[7:0]``        in
``table_wdata[31:0]``       in
``table_grant``             out   comb; the AHB access wins the cycle
``table_rsp_valid``         out   pulse at grant + 2
``table_rdata[31:0]``       out   bit 31 is the valid flop
=========================== ===== ===========================================

buffer_manager (core)
---------------------

=========================== ===== ===========================================
port                        dir   function
=========================== ===== ===========================================
``cell_valid[5:0]``         in    from the ingress units
``cell_early[5:0]``         in
``cell_routed[5:0]``        in
``cell_routed_full[5:0]``   in
``cell_data[1535:0]``       in
``cell_queue[41:0]``        in
``cell_sop[5:0]``           in
``cell_eop[5:0]``           in
``cell_ncells[23:0]``       in
``cell_take[5:0]``          out   comb
``next_early[5:0]``         in
``next_queue[41:0]``        in
``next_ncells[23:0]``       in
``next_routed[5:0]``        in
``routed_queue[6:0]``       in    ``lookup_rsp_queue`` of the HopID unit
``cell_limit[NQ*10-1:0]``   in    from ``config_regs``
``queue_ready[NQ-1:0]``     out   register loaded from the flags after the edge: ``waiting > 0``, not ``busy``, not ``head_pending``
``pick_valid[5:0]``         in    comb from the schedulers, applied at this edge
``pick_path[29:0]``         in
``head_req[5:0]``           in    level, from the egress units
``head_queue[41:0]``        in
``head_grant[5:0]``         out   comb, one a cycle
``head_rsp_valid[5:0]``     out   one-hot, at grant + 2
``head_rsp_addr[9:0]``      out   shared
``head_rsp_ncells[3:0]``    out   shared
``rd_req[5:0]``             in    level, from the egress units
``rd_addr[59:0]``           in
``rd_queue[41:0]``          in
``rd_last[5:0]``            in    the cell is the last of its packet
``rd_grant[5:0]``           out   comb, one a cycle
``link_rsp_valid[5:0]``     out   one-hot, at grant + 2 (not for a last cell)
``link_rsp_addr[9:0]``      out   shared, comb from the link register file, used by the next request in the same cycle
``data_rsp_valid[5:0]``     out   one-hot, at grant + ``READ_LATENCY``
``data_rsp[255:0]``         out   shared
``cell_written``            out   pulse, statistics
``cell_read``               out   pulse, statistics
=========================== ===== ===========================================

``READ_LATENCY`` is a localparam of ``huasco_pkg``. It contains the pool
macros, their wrappers (``pool_ram``, ``regfile_ram``) and the free-row bitmap.

scheduler (core, one per egress adapter)
----------------------------------------

=============================== ===== =======================================
port                            dir   function
=============================== ===== =======================================
``queue_ready[PATHS-1:0]``      in    this adapter's slice
``ctx_free``                    in    from ``egress_unit``
``pick_valid``                  out   comb
``pick_path[4:0]``              out   comb
``credit_valid``                in    pulse, core side of ``credit_port``
``credit_path[4:0]``            in
``credit_limit[PATHS*6-1:0]``   in    from ``config_regs``
``group[PATHS*2-1:0]``          in
``weights[31:0]``               in
``limit_load[PATHS-1:0]``       in    pulse: apply the change of that path's limit; ``credit_limit`` already shows the new limit
``credits[PATHS*6-1:0]``        out   counts, for register reads
=============================== ===== =======================================

egress_unit (core, one per adapter, parameter ``ADAPTER``)
----------------------------------------------------------

=========================== ===== ===========================================
port                        dir   function
=========================== ===== ===========================================
``port_first``              in
``port_end``                in    a beat that starts while the port is empty is loaded only outside this cycle
``ctx_free``                out
``pick_valid``              in
``pick_path[4:0]``          in
``head_*``, ``rd_*``        out   to ``buffer_manager``
``head_grant`` and the rest in    from ``buffer_manager``, its own bit
``obeat_valid``             out   core register held until taken
``obeat_data[127:0]``       out
``obeat_sop``               out
``obeat_eop``               out
``port_loaded``             in    from ``egress_port``, sampled in ``port_first``
=========================== ===== ===========================================

egress_port and credit_port (lane or prot clock)
------------------------------------------------

``egress_port`` loads ``out_*`` from ``obeat_*`` at a port edge where
``out_valid`` is low or ``out_ready`` is high, and then sets ``port_loaded`` for
one port cycle if it loaded a valid beat. ``out_valid`` is low while
``port_rst_n`` is low. ``credit_port`` registers ``credit_valid`` and
``credit_path`` at every port edge, and ``credit_capture`` on the core side
takes them at the end of the ``first`` cycle and gives the scheduler a
one-cycle pulse in the cycle after.

Every core register that a port register samples changes only at a core edge
that is not a port edge, so the port register always samples a value that was
stable for the whole core cycle before its edge.

ahb_slave (ahb clock) and config_regs (core)
--------------------------------------------

The request crosses as a four-phase handshake. ``ahb_slave`` holds
``req_addr[11:0]``, ``req_write``, ``req_wdata[31:0]`` in registers and then
raises ``req``, two ``hclk`` cycles after it sampled the write data. ``config_regs`` sees ``req`` through ``sync_2ff``, does the access,
holds ``rsp_rdata[31:0]`` and ``rsp_error`` and raises ``ack``. ``ahb_slave``
sees ``ack`` through ``sync_2ff``, completes the AHB transfer, and lowers ``req``;
``config_regs`` then lowers ``ack``. ``core_in_reset`` reaches ``ahb_slave``
through ``sync_2ff``.

``config_regs`` holds the weights, path configuration, statistics counters and
snapshots, drives ``table_*`` to ``hopid_unit``, and sends ``cell_limit``,
``credit_limit``, ``group``, ``weights`` and ``limit_load``.
