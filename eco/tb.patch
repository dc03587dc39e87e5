diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,6 +29,14 @@
 issues it, so tests change a limit only while no clamped write or return can
 meet a pick in flight.
 
+The pool occupancy of a core cycle cannot be seen at the ports, so the model
+keeps bounds on POOL_PEAK instead of one value (see Readings of the documents).
+Every SNAPSHOT write of the bench is followed by a read of POOL_PEAK against
+them. Where the bench knows that no cell can move, the bounds meet and the
+check is exact. The AHB master can drive the address phase of the next
+transfer in the data phase of a transfer, so that a read or a second SNAPSHOT
+can be issued in the wait states of a SNAPSHOT write.
+
 The files are compiled in this order, after ``rtl/huasco_pkg.sv``, the RTL and
 the macro models:
 
@@ -38,10 +46,10 @@
 ``tb/bench_pkg.sv``         register map, header and divider functions, failure reporting
 ``tb/packet.sv``            one packet and its expected egress beats
 ``tb/ahb_request.sv``       one register access
-``tb/ref_model.sv``         routes, drops, rewrite, padding, queues, credits
+``tb/ref_model.sv``         routes, drops, rewrite, padding, queues, credits, pool occupancy bounds
 ``tb/adapter_source.sv``    ingress adapter model
 ``tb/adapter_sink.sv``      egress adapter model and credit returns
-``tb/ahb_master.sv``        AHB-Lite master on ``hclk``
+``tb/ahb_master.sv``        AHB-Lite master on ``hclk``, with pipelined address phases
 ``tb/huasco_sw_tb.sv``      clocks, port checks, reset monitor and the runs
 =========================== ==============================================
 
@@ -49,7 +57,9 @@
 ----
 
 Every run takes ``+period_ns`` for ``core_clk``. ``hclk`` runs at 5 ns from
-0.37 ns, ``scan_clk`` at 10 ns.
+0.37 ns, ``scan_clk`` at 10 ns. A ``+test`` may name several tests, separated
+by commas, which run in turn. The sign-off allows twelve runs, so the pool_peak
+test follows the route test in the run ``+test=route,pool_peak``.
 
 ========================= =======================================================
 plusargs                  content
@@ -61,11 +71,12 @@
 ``+test=reset_ahb``       ``hresetn`` alone in traffic and in each cycle of a write, access in the first cycle the slave allows after it
 ``+test=reset_both``      both resets at minimum length after random inputs, strobes and AHB traffic
 ``+test=reset_handshake`` ``core_rst_n`` in each core cycle of a register read and of a table write
-``+test=route``           HopIDs 32, 40 and 2047, entries before any write, adapters 6 and 7, paths 8, 15 and 31, bad HEC, ``pcie`` drops of every reason and ending each followed at once by a good packet of every ending, register map errors
+``+test=route``           HopIDs 32, 40 and 2047, entries before any write, adapters 6 and 7, paths 8, 15 and 31, bad HEC, ``pcie`` drops of every reason and ending each followed at once by a good packet of every ending, register map errors, a write to POOL_PEAK that must leave it unchanged, 0x038 as the hole after it
 ``+test=incast``          5-to-1 into ``dp`` with the pool full, cell limits on ``dp`` path 4 and ``lane1`` path 0, a packet held open on ``dp`` path 1 while other queues admit, early and late ``eop``, a cell limit of 10 on every queue, one-beat packets queued behind each port while it waits for admission and the other ports send drops to an unwritten entry
 ``+test=admission``       back-to-back packets of one, two and three cells on one and two queues of ``lane2`` with the write port busy and idle at gaps of 0 to 4 cycles, a ``lane1`` packet meeting ``lane0``'s packets on one queue at offsets of 0 to 8 cycles, a cell limit of 4 with two packets that do not fit and the port stopping, a core reset in the traffic; the sign-off runs it after the incast cases in the ``incast`` run, since it allows twelve runs
 ``+test=credits``         returns on all six adapters at one edge, returns for paths 8 and up, PATH writes in traffic that keep, raise and lower the limit, weighted round robin
 ``+test=phase``           strobes at each divider phase and of random length, core reset released at each phase
+``+test=pool_peak``       POOL_PEAK read before any SNAPSHOT, a peak of 60 cells held at the snapshot and then drained, a peak of 90 cells reached and drained inside one interval, snapshots in traffic, the pool filled with 1,024 one-cell packets on six queues with no credits and cell limits of 512, a write to POOL_PEAK, two SNAPSHOT writes back to back (pipelined and one after the other), reads issued 0, 2 and 4 ``hclk`` cycles into the wait states of a SNAPSHOT write, a core reset in mid-interval with a read in it, ``hresetn`` alone
 ``+test=random +seed=1``  mixed traffic, random ``out_ready`` and credits, register traffic that keeps routes stable
 ========================= =======================================================
 
@@ -107,6 +118,27 @@
   to be counted for them, since these are counted only for forwarded packets.
 * A register access cut by ``core_rst_n`` may end OKAY with correct data or
   ERROR, and a table write it cut never leaves the entry valid.
+* The occupancy of a core cycle is at most the cells that have come in (a cell
+  counts from its first beat, or from the ``eop`` that pads it) less the cells
+  whose first beat has gone out, and at most 1,024. The snapshot cycle falls
+  between the issue of the SNAPSHOT write and its response, so the latched
+  peak must lie between the lower bound of the running peak at the issue and
+  the largest upper bound up to the response.
+* The peak of an interval is at least CELLS_WRITTEN - CELLS_READ of the
+  snapshot that ends it, less 5. A read returns its row at the edge after its
+  grant and is counted no earlier and, by the rule for quiet cycles, within
+  four cycles. A write is counted no earlier than its row is taken, except
+  while it waits for a bank, and we take the one write in the write bus
+  register as the only one that can wait. The interface document does not say
+  in which cycle the counters count, so the margin of 5 is our reading.
+* The bench treats the pool as settled when no beat has come in for 100 core
+  cycles and no queue that holds cells has a credit, or when every packet is
+  out and every source idle. CELLS_WRITTEN - CELLS_READ must then equal the
+  cells held, and POOL_PEAK must read exactly the peak that the interface
+  document gives. In traffic the bounds were 33 to 57 cells apart in the
+  workload and route,pool_peak runs of the sign-off's bench check on the ECO
+  sources, since the ports do not show the cells in the ingress and egress
+  stages.
 
 Mutants
 -------
@@ -127,6 +159,14 @@
 These are readings, not proofs. The route run sends drops of every reason and
 ending on ``pcie`` for the first one, and it still survives.
 
+On the ECO sources with POOL_PEAK the draw is the same, with the same result
+and the same three survivors. No drawn mutant lies in the POOL_PEAK logic, as
+far as the signal names in the sign-off's mutant list show. A second draw
+(``--seed 2``), run once as a probe and not a sign-off figure, caught 25 of 30
+and 18 of 20. Its seven survivors lie in ``egress_port``, ``head_write_queue``,
+the read arbiter, ``free_row_map``, ``ingress_unit`` and the head read request,
+none in the POOL_PEAK logic, and they have no better test yet.
+
 Debugging
 ---------
 
diff -ruN a/tb/adapter_sink.sv b/tb/adapter_sink.sv
--- a/tb/adapter_sink.sv
+++ b/tb/adapter_sink.sv
@@ -192,6 +192,10 @@
       beats.push_back(data);
     end
 
+    // Beats 2k and 2k + 1 carry cell k, whose row is free before beat 2k leaves.
+    if (beats.size() % 2 == 1)
+      model.cell_sent();
+
     if (beats.size() == beats_expected && !eop)
       fail($sformatf("%s egress beat %0d of %0d has no eop", adapter_name(index), beats.size(),
                      beats_expected));
diff -ruN a/tb/ahb_master.sv b/tb/ahb_master.sv
--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -98,30 +98,27 @@
       while (pending.size() == 0)
         @(request_posted);
       request = pending.pop_front();
-      access(request.write, request.address, request.write_data, request.size, request.read_data,
-             request.status);
-      request.done = 1;
-      -> request_done;
+      access(request);
     end
   end
 
   // TRANSFER
-  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
-                        input logic [2:0] size, output logic [31:0] read_data, output int status);
-    bit ready;
-    bit response;
-    bit error_first;
-    int waits;
+  // A follower's address phase is driven during the data phase of the
+  // transfer before it, so the slave takes it at the edge that ends that one.
+  task automatic access(ahb_request request);
+    ahb_request current;
+    ahb_request next;
+    bit address_done;
+    bit finished;
+    int status;
 
     busy = 1;
-    read_data = '0;
-    status = AHB_TIMEOUT;
     if ($realtime < drive_point - 1ps || $realtime > drive_point + 1ps) begin
       @(posedge hclk);
       #(DRIVE_DELAY);
     end
     if (!hresetn) begin
-      abort_transfer(status);
+      abort_from(request, AHB_ABORTED);
       return;
     end
 
@@ -130,36 +127,69 @@
       @(posedge hclk);
       #(DRIVE_DELAY);
       if (!hresetn) begin
-        abort_transfer(status);
+        abort_from(request, AHB_ABORTED);
+        return;
+      end
+    end
+
+    current = request;
+    address_done = 0;
+    while (current != null) begin
+      current.read_data = '0;
+      current.status = AHB_TIMEOUT;
+      if (!address_done) begin
+        drive_address(current);
+        address_phase(current, finished, status);
+        if (!finished) begin
+          abort_from(current, status);
+          return;
+        end
+        #(DRIVE_DELAY);
+      end
+      data_phase(current, address_done, finished, status);
+      if (!finished) begin
+        abort_from(current, status);
         return;
       end
+      next = current.follower;
+      if (next == null)
+        busy = 0;
+      #(DRIVE_DELAY);
+      current.done = 1;
+      -> request_done;
+      current = next;
     end
+  endtask
 
-    // address phase
+  function automatic void drive_address(ahb_request request);
     hsel = 1;
-    haddr = address;
+    haddr = request.address;
     htrans = 2'b10;
-    hwrite = write;
-    hsize = size;
+    hwrite = request.write;
+    hsize = request.size;
+  endfunction
+
+  // ADDRESS PHASE
+  // Returns at the edge that takes the address.
+  task automatic address_phase(ahb_request request, output bit finished, output int status);
+    bit ready;
+    int waits;
+    finished = 0;
+    status = AHB_ABORTED;
     waits = 0;
     forever begin
       #(SAMPLE_DELAY);
-      if (!hresetn) begin
-        abort_transfer(status);
+      if (!hresetn)
         return;
-      end
       ready = hreadyout;
       @(posedge hclk);
-      if (!hresetn) begin
-        abort_transfer(status);
+      if (!hresetn)
         return;
-      end
       if (ready)
         break;
       waits++;
       if (waits > TIMEOUT_CYCLES) begin
-        fail($sformatf("AHB address phase at 0x%03h never accepted", address));
-        abort_transfer(status);
+        fail($sformatf("AHB address phase at 0x%03h never accepted", request.address));
         status = AHB_TIMEOUT;
         return;
       end
@@ -167,68 +197,92 @@
     end
     address_edge_time = $realtime;
     -> address_taken;
-    #(DRIVE_DELAY);
+    finished = 1;
+  endtask
 
-    // data phase
+  // DATA PHASE
+  // Starts at a drive point and returns at the edge that ends the transfer.
+  task automatic data_phase(ahb_request request, output bit follower_taken, output bit finished,
+                            output int status);
+    bit ready;
+    bit response;
+    bit error_first;
+    int waits;
+
+    finished = 0;
+    follower_taken = 0;
+    status = AHB_ABORTED;
     hsel = 0;
     htrans = 2'b00;
     hwrite = 0;
-    hwdata = write ? write_data : $urandom;
+    hwdata = request.write ? request.write_data : $urandom;
     waits = 0;
     error_first = 0;
     forever begin
+      if (request.follower != null && waits == request.follower_delay)
+        drive_address(request.follower);
       #(SAMPLE_DELAY);
-      if (!hresetn) begin
-        abort_transfer(status);
+      if (!hresetn)
         return;
-      end
       ready = hreadyout;
       response = hresp;
-      read_data = hrdata;
+      request.read_data = hrdata;
       last_data_time = $realtime;
       if (ready === 1'bx || response === 1'bx)
-        fail($sformatf("AHB response to 0x%03h is unknown", address));
+        fail($sformatf("AHB response to 0x%03h is unknown", request.address));
       if (response && !ready) begin
         if (error_first)
-          fail($sformatf("AHB error response to 0x%03h holds hreadyout low for more than one cycle", address));
+          fail($sformatf("AHB error response to 0x%03h holds hreadyout low for more than one cycle", request.address));
         error_first = 1;
       end else if (response && ready) begin
         if (!error_first)
-          fail($sformatf("AHB error response to 0x%03h without its first cycle", address));
-        status = AHB_ERROR;
+          fail($sformatf("AHB error response to 0x%03h without its first cycle", request.address));
+        request.status = AHB_ERROR;
       end else if (ready) begin
         if (error_first)
-          fail($sformatf("AHB error response to 0x%03h dropped hresp in its second cycle", address));
-        status = AHB_OKAY;
+          fail($sformatf("AHB error response to 0x%03h dropped hresp in its second cycle", request.address));
+        request.status = AHB_OKAY;
       end else if (error_first) begin
-        fail($sformatf("AHB error response to 0x%03h dropped hresp in its second cycle", address));
+        fail($sformatf("AHB error response to 0x%03h dropped hresp in its second cycle", request.address));
         error_first = 0;
       end
       @(posedge hclk);
-      if (!hresetn) begin
-        abort_transfer(status);
+      if (!hresetn)
         return;
-      end
       if (ready)
         break;
       waits++;
       if (waits > TIMEOUT_CYCLES) begin
-        fail($sformatf("AHB transfer to 0x%03h got no response in %0d cycles", address, TIMEOUT_CYCLES));
-        abort_transfer(status);
+        fail($sformatf("AHB transfer to 0x%03h got no response in %0d cycles", request.address, TIMEOUT_CYCLES));
         status = AHB_TIMEOUT;
         return;
       end
       #(DRIVE_DELAY);
     end
     last_wait_cycles = waits;
-    busy = 0;
-    #(DRIVE_DELAY);
+    request.wait_cycles = waits;
+    if (request.follower != null && request.follower_delay <= waits) begin
+      follower_taken = 1;
+      address_edge_time = $realtime;
+      -> address_taken;
+    end
+    finished = 1;
   endtask
 
-  task automatic abort_transfer(output int status);
+  // A transfer cut short ends every follower behind it.
+  task automatic abort_from(ahb_request request, int status);
+    ahb_request rest;
     go_idle();
-    status = AHB_ABORTED;
     busy = 0;
+    request.status = status;
+    request.done = 1;
+    rest = request.follower;
+    while (rest != null) begin
+      rest.status = AHB_ABORTED;
+      rest.done = 1;
+      rest = rest.follower;
+    end
+    -> request_done;
   endtask
 
 endmodule
diff -ruN a/tb/ahb_request.sv b/tb/ahb_request.sv
--- a/tb/ahb_request.sv
+++ b/tb/ahb_request.sv
@@ -9,6 +9,9 @@
   logic [31:0] read_data;
   int status;
   bit done;
+  int wait_cycles;               // data-phase cycles with hreadyout low
+  ahb_request follower;          // address phase driven in this transfer's data phase
+  int follower_delay;            // data-phase cycles before that address phase
 
   function new(bit is_write, logic [11:0] target, logic [31:0] data, logic [2:0] transfer_size);
     write = is_write;
@@ -18,6 +21,9 @@
     read_data = '0;
     status = AHB_TIMEOUT;
     done = 0;
+    wait_cycles = 0;
+    follower = null;
+    follower_delay = 0;
   endfunction
 
 endclass
diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -19,6 +19,7 @@
   localparam logic [11:0] REG_DROP_ROUTE = 12'h028;
   localparam logic [11:0] REG_PADDED = 12'h02C;
   localparam logic [11:0] REG_TRUNCATED = 12'h030;
+  localparam logic [11:0] REG_POOL_PEAK = 12'h034;
 
   localparam logic [31:0] ID_VALUE = 32'h4853_5701;
   localparam logic [31:0] WEIGHTS_RESET = 32'h0101_0101;
diff -ruN a/tb/huasco_sw_tb.sv b/tb/huasco_sw_tb.sv
--- a/tb/huasco_sw_tb.sv
+++ b/tb/huasco_sw_tb.sv
@@ -541,6 +541,11 @@
 
   task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
     logic [31:0] value;
+    read_check(address, expected, mask, what, value);
+  endtask
+
+  task automatic read_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what,
+                            output logic [31:0] value);
     int status;
     ahb_transfer(0, address, 32'h0, 3'd2, value, status);
     if (status != AHB_OKAY)
@@ -596,6 +601,7 @@
   task automatic set_weights(int egress, logic [31:0] word);
     write_ok(weights_address(egress), word);
     model.weights[egress] = word;
+    model.pool_moved();
   endtask
 
   // Source s reaches egress e by HopID e + 1, on path s of that egress.
@@ -680,30 +686,55 @@
   endtask
 
   // STATISTICS
+  task automatic take_snapshot();
+    model.snapshot_issued();
+    write_ok(REG_SNAPSHOT, 32'h0);
+    model.snapshot_done();
+  endtask
+
+  task automatic check_pool_peak(string what);
+    logic [31:0] value;
+    int status;
+    ahb_transfer(0, REG_POOL_PEAK, 32'h0, 3'd2, value, status);
+    if (status != AHB_OKAY)
+      fail($sformatf("AHB read of POOL_PEAK %s: %s", what, status_name(status)));
+    else
+      model.check_pool_peak(value, what);
+  endtask
+
   task automatic snapshot(output logic [31:0] written, output logic [31:0] read_cells,
                           output logic [31:0] core_cycles, output longint bench_cycle);
-    write_ok(REG_SNAPSHOT, 32'h0);
+    take_snapshot();
     bench_cycle = cycle;
     read_ok(REG_CELLS_WRITTEN, written);
     read_ok(REG_CELLS_READ, read_cells);
+    model.snapshot_counts(written, read_cells);
     read_ok(REG_CORE_CYCLES, core_cycles);
+    check_pool_peak("at a snapshot");
   endtask
 
   task automatic check_statistics();
     longint start;
     longint done;
     logic [31:0] value;
+    logic [31:0] written;
+    logic [31:0] read_cells;
+    // With every packet out and every source idle, no cell can move.
+    if (sources_idle() && egress_idle())
+      model.pool_settle(0);
     start = cycle;
-    write_ok(REG_SNAPSHOT, 32'h0);
+    take_snapshot();
     done = cycle;
-    read_expect(REG_CELLS_WRITTEN, 32'(model.cells_admitted), '1, "CELLS_WRITTEN");
-    read_expect(REG_CELLS_READ, 32'(model.cells_delivered), '1, "CELLS_READ");
+    read_check(REG_CELLS_WRITTEN, 32'(model.cells_admitted), '1, "CELLS_WRITTEN", written);
+    read_check(REG_CELLS_READ, 32'(model.cells_delivered), '1, "CELLS_READ", read_cells);
+    model.snapshot_counts(written, read_cells);
     read_expect(REG_DROP_HEC, 32'(model.drops[DROP_HEC]), '1, "DROP_HEC");
     read_expect(REG_DROP_HOPID_RANGE, 32'(model.drops[DROP_HOPID_RANGE]), '1, "DROP_HOPID_RANGE");
     read_expect(REG_DROP_ENTRY_INVALID, 32'(model.drops[DROP_ENTRY_INVALID]), '1, "DROP_ENTRY_INVALID");
     read_expect(REG_DROP_ROUTE, 32'(model.drops[DROP_ROUTE]), '1, "DROP_ROUTE");
     read_expect(REG_PADDED, 32'(model.padded_count), '1, "PADDED");
     read_expect(REG_TRUNCATED, 32'(model.truncated_count), '1, "TRUNCATED");
+    check_pool_peak("with the statistics");
     read_ok(REG_CORE_CYCLES, value);
     if (longint'(value) < start - core_release_cycle - 40 || longint'(value) > done - core_release_cycle)
       fail($sformatf("CORE_CYCLES %0d outside %0d to %0d core cycles since the core_rst_n release",
@@ -1311,6 +1342,7 @@
   task automatic test_route();
     int hop_list [$];
     int weight_list [$];
+    logic [31:0] value;
     watchdog_cycles = 60000;
     power_up();
     sink_settings(100, 1, 3);
@@ -1430,8 +1462,12 @@
     expect_error(1, REG_STATUS, 3'd2, "STATUS");
     expect_error(1, REG_CELLS_WRITTEN, 3'd2, "CELLS_WRITTEN");
     expect_error(1, REG_TRUNCATED, 3'd2, "TRUNCATED");
+    read_ok(REG_POOL_PEAK, value);
+    model.check_pool_peak(value, "before a write to it");
+    expect_error(1, REG_POOL_PEAK, 3'd2, "POOL_PEAK");
+    read_expect(REG_POOL_PEAK, value, '1, "POOL_PEAK after a write to it");
     expect_error(0, 12'h00C, 3'd2, "the hole after SNAPSHOT");
-    expect_error(0, 12'h034, 3'd2, "the hole after TRUNCATED");
+    expect_error(0, 12'h038, 3'd2, "the hole after POOL_PEAK");
     expect_error(0, 12'h118, 3'd2, "WEIGHTS of adapter 6");
     expect_error(1, 12'h118, 3'd2, "WEIGHTS of adapter 6");
     expect_error(0, 12'h700, 3'd2, "ROUTE of adapter 6");
@@ -2170,9 +2206,264 @@
     check_configuration();
   endtask
 
+  // TEST: POOL_PEAK
+  function automatic longint beats_accepted_total();
+    longint total;
+    total = 0;
+    for (int a = 0; a < ADAPTERS; a++)
+      total += source[a].beats_accepted;
+    return total;
+  endfunction
+
+  // Once the ingress has been still for a while and no queue that holds
+  // cells has a credit, no cell can move and the occupancy is known.
+  task automatic settle_pool(int occupancy);
+    longint accepted;
+    int still;
+    still = 0;
+    accepted = beats_accepted_total();
+    for (int waited = 0; waited < 8000 && still < 100; waited += 10) begin
+      wait_cycles(10);
+      if (beats_accepted_total() != accepted)
+        still = 0;
+      else
+        still += 10;
+      accepted = beats_accepted_total();
+    end
+    if (still < 100)
+      fail("bench: the ingress never came to rest");
+    if (model.occupancy_high() < occupancy)
+      fail($sformatf("bench: %0d cells settled, but only %0d can have come in", occupancy, model.occupancy_high()));
+    model.pool_settle(occupancy);
+    $display("%t pool settled with %0d cells", $realtime, occupancy);
+  endtask
+
+  // lane0 to lane1 path 0, whose credit limit is 0
+  task automatic hold_cells(int packets);
+    set_path(1, 0, 0, 0, 200);
+    for (int i = 0; i < packets; i++)
+      plan_on(0, 1, 156, 0);
+  endtask
+
+  task automatic release_held();
+    set_path(1, 0, 63, 0, 200);
+    drain(3000);
+    settle_pool(0);
+  endtask
+
+  task automatic snapshot_peak(string what);
+    logic [31:0] written;
+    logic [31:0] read_cells;
+    take_snapshot();
+    read_ok(REG_CELLS_WRITTEN, written);
+    read_ok(REG_CELLS_READ, read_cells);
+    model.snapshot_counts(written, read_cells);
+    $display("%t CELLS_WRITTEN - CELLS_READ: %0d", $realtime, longint'(written) - longint'(read_cells));
+    check_pool_peak(what);
+  endtask
+
+  task automatic pool_peak_error(bit write, string what);
+    logic [31:0] value;
+    int status;
+    string access;
+    access = write ? "write" : "read";
+    ahb_transfer(write, REG_POOL_PEAK, 32'hFFFF_FFFF, 3'd2, value, status);
+    if (status != AHB_ERROR)
+      fail($sformatf("AHB %s of POOL_PEAK %s: %s, expected ERROR", access, what, status_name(status)));
+    else
+      $display("%t POOL_PEAK %s %s: ERROR", $realtime, access, what);
+  endtask
+
+  // The second transfer's address phase goes out the given number of hclk
+  // cycles into the data phase of the SNAPSHOT write, or right after it.
+  task automatic snapshot_then(ahb_request second, int delay, bit pipelined);
+    ahb_request first;
+    first = new(1, REG_SNAPSHOT, 32'h0, 3'd2);
+    if (pipelined) begin
+      first.follower = second;
+      first.follower_delay = delay;
+    end
+    model.snapshot_issued();
+    ahb.submit(first);
+    if (!pipelined)
+      ahb.submit(second);
+    while (!first.done)
+      @(ahb.request_done);
+    model.snapshot_done();
+    if (second.write && second.address == REG_SNAPSHOT)
+      model.snapshot_issued();
+    while (!second.done)
+      @(ahb.request_done);
+    if (second.write && second.address == REG_SNAPSHOT)
+      model.snapshot_done();
+    if (first.status != AHB_OKAY)
+      fail($sformatf("AHB write of SNAPSHOT: %s", status_name(first.status)));
+    if (second.status != AHB_OKAY)
+      fail($sformatf("AHB access to 0x%03h after SNAPSHOT: %s", second.address, status_name(second.status)));
+    if (pipelined && delay >= first.wait_cycles)
+      fail($sformatf("bench: address phase %0d cycles into a SNAPSHOT write with %0d wait states", delay,
+                     first.wait_cycles));
+    else if (pipelined)
+      $display("%t address phase of 0x%03h %0d cycles into a SNAPSHOT write with %0d wait states", $realtime,
+               second.address, delay, first.wait_cycles);
+  endtask
+
+  task automatic test_pool_peak();
+    ahb_request second;
+    int hop_list [$];
+    int weight_list [$];
+    int held;
+    watchdog_cycles = cycle + 40000;
+    power_up();
+    sink_settings(100, 1, 2);
+    set_route(0, 1, 1, 0, 1, 0);
+
+    // a read before any SNAPSHOT
+    hold_cells(12);
+    settle_pool(60);
+    check_pool_peak("before any SNAPSHOT, 60 cells held");
+
+    // peak at the snapshot, then drained
+    snapshot_peak("with 60 cells held");
+    release_held();
+    snapshot_peak("after the drain, interval starting with 60 cells");
+    snapshot_peak("of the next interval, pool empty");
+
+    // peak reached and drained inside one interval
+    hold_cells(18);
+    settle_pool(90);
+    release_held();
+    snapshot_peak("of an interval that rose to 90 cells and drained");
+
+    // snapshots in traffic
+    for (int s = 0; s < ADAPTERS; s++) begin
+      set_route(s, 3, (s + 2) % ADAPTERS, 2, 1, 0);
+      set_route(s, 4, (s + 3) % ADAPTERS, 3, 1, 0);
+    end
+    for (int e = 0; e < ADAPTERS; e++) begin
+      set_path(e, 2, 63, 0, 64);
+      set_path(e, 3, 63, 1, 64);
+    end
+    sink_settings(60, 1, 4);
+    hop_list = '{3, 4};
+    weight_list = '{1, 1};
+    for (int s = 0; s < ADAPTERS; s++) begin
+      source[s].set_hops(hop_list, weight_list);
+      source[s].length_min = 0;
+      source[s].length_max = 255;
+      source[s].gap_percent = 0;
+      source[s].running = 1;
+    end
+    wait_cycles(600);
+    for (int i = 0; i < 3; i++) begin
+      snapshot_peak("in traffic");
+      wait_cycles(300);
+    end
+    drain(6000);
+    sink_settings(100, 1, 2);
+    settle_pool(0);
+    snapshot_peak("after the traffic drained");
+    snapshot_peak("of the next interval, pool empty");
+
+    // pool filled to the last cell by one-cell packets on six queues without credits
+    for (int s = 0; s < ADAPTERS; s++)
+      set_route(s, 2, (s + 1) % ADAPTERS, 1, 1, 0);
+    for (int e = 0; e < ADAPTERS; e++)
+      set_path(e, 1, 0, 0, 512);
+    hop_list = '{2};
+    weight_list = '{1};
+    for (int s = 0; s < ADAPTERS; s++) begin
+      source[s].set_hops(hop_list, weight_list);
+      source[s].length_max = 28;
+      source[s].running = 1;
+    end
+    settle_pool(POOL_CELLS);
+    snapshot_peak("with the pool full");
+    stop_sources();
+    for (int e = 0; e < ADAPTERS; e++)
+      set_path(e, 1, 63, 0, 512);
+    drain(8000);
+    settle_pool(0);
+    snapshot_peak("after the full pool drained, interval starting full");
+
+    // a write to POOL_PEAK, which would read 0 if it took a snapshot
+    pool_peak_error(1, "after the drain");
+    check_pool_peak("after the write, unchanged");
+
+    // two SNAPSHOT writes back to back, the second issued in the wait states of the first
+    second = new(1, REG_SNAPSHOT, 32'h0, 3'd2);
+    snapshot_then(second, 0, 1);
+    check_pool_peak("after two SNAPSHOT writes in a row, pool empty");
+
+    // a read issued in the wait states of a SNAPSHOT write returns the new value
+    held = 0;
+    for (int delay = 0; delay <= 4; delay += 2) begin
+      int packets;
+      packets = 3 + 3 * delay / 2;
+      hold_cells(packets);
+      held += 5 * packets;
+      settle_pool(held);
+      second = new(0, REG_POOL_PEAK, 32'h0, 3'd2);
+      snapshot_then(second, delay, 1);
+      if (second.status == AHB_OKAY)
+        model.check_pool_peak(second.read_data, $sformatf("read %0d cycles into the SNAPSHOT write", delay));
+    end
+
+    // two SNAPSHOT writes one after the other, after a drain
+    release_held();
+    second = new(1, REG_SNAPSHOT, 32'h0, 3'd2);
+    snapshot_then(second, 0, 0);
+    check_pool_peak("after two SNAPSHOT writes one after the other, pool empty");
+
+    // a core reset in mid-interval
+    hold_cells(5);
+    settle_pool(25);
+    snapshot_peak("with 25 cells held");
+    hop_list = '{3, 4};
+    weight_list = '{1, 1};
+    for (int s = 1; s < ADAPTERS; s++) begin
+      source[s].set_hops(hop_list, weight_list);
+      source[s].length_max = 255;
+      source[s].running = 1;
+    end
+    wait_cycles(300);
+    @(drive_event);
+    assert_core_reset();
+    wait_cycles(40);
+    pool_peak_error(0, "during the core reset");
+    while (cycle < reset_assert_cycle + 100)
+      wait_cycles(1);
+    release_core_reset();
+    wait_reset_done();
+    wait_core_ready();
+    check_pool_peak("after the core reset");
+    set_route(0, 1, 1, 0, 1, 0);
+    hold_cells(4);
+    settle_pool(20);
+    check_pool_peak("after the core reset, 20 cells held, no SNAPSHOT yet");
+    pulse_hresetn();
+    check_pool_peak("after hresetn alone, no SNAPSHOT yet");
+    snapshot_peak("of the first interval after the core reset");
+    pulse_hresetn();
+    check_pool_peak("after hresetn alone");
+
+    release_held();
+    check_statistics();
+  endtask
+
+  task automatic pulse_hresetn();
+    @(posedge hclk);
+    #1ns;
+    hresetn = 0;
+    repeat (3) @(posedge hclk);
+    #1ns;
+    hresetn = 1;
+  endtask
+
   // MAIN
   initial begin : main
     int seed;
+    string remaining;
     $timeformat(-9, 3, " ns", 0);
     cycle = 0;
     watchdog_cycles = 100000;
@@ -2218,7 +2509,23 @@
       test_name = "workload";
     $display("%t test %s", $realtime, test_name);
 
-    case (test_name)
+    // A run may name several tests, separated by commas, which run in turn.
+    remaining = test_name;
+    while (remaining.len() > 0) begin
+      int comma;
+      comma = remaining.len();
+      for (int i = remaining.len() - 1; i >= 0; i--)
+        if (remaining.getc(i) == ",")
+          comma = i;
+      run_test(remaining.substr(0, comma - 1));
+      remaining = (comma < remaining.len() - 1) ? remaining.substr(comma + 1, remaining.len() - 1) : "";
+    end
+    $display("%t test %s done after %0d core cycles", $realtime, test_name, cycle);
+    finish_bench();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "short": test_short();
       "latency": test_latency();
@@ -2236,10 +2543,9 @@
       "credits": test_credits();
       "phase": test_phase();
       "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
+      "pool_peak": test_pool_peak();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-    $display("%t test %s done after %0d core cycles", $realtime, test_name, cycle);
-    finish_bench();
-  end
+  endtask
 
 endmodule
diff -ruN a/tb/packet.sv b/tb/packet.sv
--- a/tb/packet.sv
+++ b/tb/packet.sv
@@ -12,6 +12,7 @@
   int cells;
   logic [127:0] beats [$];       // accepted beats that lie within the Length
   int beats_accepted;
+  int cells_entered;             // cells whose first beat, or whose pad, has come in
   bit complete;
   bit padded;
   bit truncated;
@@ -30,6 +31,7 @@
     cells = int'(huasco_pkg::packet_cells(in_header[15:8]));
     tag = (length >= 3) ? int'({first_beat[55:48], first_beat[47:40]}) : -1;
     beats_accepted = 0;
+    cells_entered = 0;
     complete = 0;
     padded = 0;
     truncated = 0;
diff -ruN a/tb/ref_model.sv b/tb/ref_model.sv
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -30,6 +30,35 @@
 
   bit trace;
 
+  // POOL OCCUPANCY
+  // The occupancy of a core cycle is internal, so the model keeps bounds on
+  // it. A row cannot be taken before the first beat of its cell (or the eop
+  // that pads it) has come in, and a row is back before the first beat of its
+  // cell goes out, so cells_entered - cells_sent bounds it from above.
+  longint cells_entered;
+  longint cells_sent;
+  int settled;                   // exact occupancy while no cell can move, -1 otherwise
+  int resets;
+
+  // POOL_PEAK
+  int interval_low;              // running peak of the open interval
+  int interval_high;
+  int latched_low;               // value that reads of POOL_PEAK return
+  int latched_high;
+  int window_high;               // occupancy bound since the last SNAPSHOT write was issued
+  int issue_low;
+  int issue_resets;
+  bit issue_settled;
+  int snapshot_occupancy;        // occupancy of the last snapshot cycle when known, -1 otherwise
+
+  // A read returns its row at the edge after its grant and is counted no
+  // earlier, and by the rule for quiet cycles within four cycles, so the
+  // reads granted in the four cycles before a snapshot cycle may be out of
+  // the pool and not yet in CELLS_READ. A write is counted no earlier than
+  // its row is taken, except while it waits for a bank, and only the one
+  // write in the write bus register can wait.
+  localparam int SNAPSHOT_LAG = 5;
+
   // CREDIT COUNTS
   // Picks are seen at the egress port, after the switch made them. The
   // count stays exact while no write or return is clamped in between.
@@ -39,7 +68,9 @@
     for (int i = 0; i < 256; i++)
       table_word[i] = '0;
     trace = 0;
+    resets = 0;
     core_reset();
+    issue_resets = resets;
   endfunction
 
   // CORE RESET
@@ -65,6 +96,20 @@
     cells_delivered = 0;
     packets_admitted = 0;
     packets_delivered = 0;
+
+    // The pool is empty and stays so until a beat comes in.
+    cells_entered = 0;
+    cells_sent = 0;
+    settled = 0;
+    resets++;
+    interval_low = 0;
+    interval_high = 0;
+    latched_low = 0;
+    latched_high = 0;
+    window_high = 0;
+    issue_low = 0;
+    issue_settled = 0;
+    snapshot_occupancy = -1;
   endfunction
 
   // REGISTER WRITES
@@ -84,6 +129,7 @@
     credit_limit[adapter][path] = limit;
     group[adapter][path] = int'(word[9:8]);
     cell_limit[adapter][path] = int'(word[25:16]);
+    pool_moved();
   endfunction
 
   function logic [31:0] route_readback(int index);
@@ -123,6 +169,7 @@
         current.beats.push_back(beat.data);
         if (current.beats.size() == current.beats_needed)
           current.complete = 1;
+        count_entered(current);
       end else begin
         current.truncated = 1;
       end
@@ -179,6 +226,7 @@
     pending[key].push_back(current);
     packets_admitted++;
     cells_admitted += longint'(current.cells);
+    count_entered(current);
     if (trace)
       $display("%t model: %s admitted", $realtime, current.describe());
   endfunction
@@ -194,10 +242,27 @@
         padded_count++;
       if (current.truncated)
         truncated_count++;
+      count_entered(current);
     end
     open_packet[source] = null;
   endfunction
 
+  // A cell may be written once its first beat is in, or once the packet has
+  // ended and the cell is pad.
+  function void count_entered(packet current);
+    int entered;
+    if (current.drop_reason >= 0)
+      return;
+    entered = current.complete ? current.cells : (current.beats.size() + 1) / 2;
+    if (entered > current.cells)
+      entered = current.cells;
+    if (entered > current.cells_entered) begin
+      cells_entered += longint'(entered - current.cells_entered);
+      current.cells_entered = entered;
+      pool_moved();
+    end
+  endfunction
+
   // EGRESS MATCHING
   function void find_by_first_beat(int egress, logic [127:0] data, ref packet found [$]);
     found.delete();
@@ -275,8 +340,119 @@
 
   // Capped at the limit, so returns while the limit is 0 are lost.
   function void credit_returned(int egress, int path);
-    if (path < PATHS && credits[egress][path] < credit_limit[egress][path])
+    if (path < PATHS && credits[egress][path] < credit_limit[egress][path]) begin
       credits[egress][path]++;
+      pool_moved();
+    end
+  endfunction
+
+  // POOL_PEAK
+  function void cell_sent();
+    cells_sent++;
+    pool_moved();
+  endfunction
+
+  function int occupancy_high();
+    longint held;
+    if (settled >= 0)
+      return settled;
+    held = cells_entered - cells_sent;
+    return (held > longint'(POOL_CELLS)) ? POOL_CELLS : int'(held);
+  endfunction
+
+  function void raise_high(int level);
+    if (level > interval_high)
+      interval_high = level;
+    if (level > window_high)
+      window_high = level;
+  endfunction
+
+  // Any cell that comes in or goes out, and any credit that a pick can use,
+  // ends a settled state.
+  function void pool_moved();
+    settled = -1;
+    issue_settled = 0;
+    raise_high(occupancy_high());
+  endfunction
+
+  // The bench knows that no cell can move, and how many are held.
+  function void pool_settle(int occupancy);
+    settled = occupancy;
+    if (occupancy > interval_low)
+      interval_low = occupancy;
+    raise_high(occupancy);
+  endfunction
+
+  // The snapshot cycle lies between the issue of the SNAPSHOT write and its
+  // response, so the latched peak is bounded by the running peak as it stood
+  // at the issue from below and by every occupancy up to the response from
+  // above. The next interval starts with the occupancy of that cycle.
+  function void snapshot_issued();
+    issue_low = interval_low;
+    issue_resets = resets;
+    issue_settled = (settled >= 0);
+    window_high = occupancy_high();
+  endfunction
+
+  function void snapshot_done();
+    if (resets != issue_resets) begin
+      latched_low = 0;
+      latched_high = POOL_CELLS;
+      snapshot_occupancy = -1;
+      return;
+    end
+    latched_low = issue_low;
+    latched_high = (interval_high > POOL_CELLS) ? POOL_CELLS : interval_high;
+    if (issue_settled) begin
+      snapshot_occupancy = settled;
+      if (settled > latched_low)
+        latched_low = settled;
+      interval_low = settled;
+      interval_high = settled;
+    end else begin
+      snapshot_occupancy = -1;
+      interval_low = 0;
+      interval_high = window_high;
+    end
+  endfunction
+
+  // CELLS_WRITTEN and CELLS_READ as the last SNAPSHOT latched them. In a
+  // settled snapshot cycle the occupancy must equal their difference, and in
+  // any other it is at least the difference less SNAPSHOT_LAG.
+  function void snapshot_counts(logic [31:0] written, logic [31:0] read_cells);
+    longint difference;
+    int lowest;
+    difference = longint'(written) - longint'(read_cells);
+    if (snapshot_occupancy >= 0) begin
+      if (difference != longint'(snapshot_occupancy))
+        fail($sformatf("CELLS_WRITTEN - CELLS_READ is %0d at a snapshot with %0d cells settled in the pool",
+                       difference, snapshot_occupancy));
+      return;
+    end
+    if (difference - SNAPSHOT_LAG <= 0)
+      return;
+    lowest = (difference - SNAPSHOT_LAG > longint'(POOL_CELLS)) ? POOL_CELLS : int'(difference - SNAPSHOT_LAG);
+    if (lowest > latched_low)
+      latched_low = lowest;
+    if (lowest > interval_low)
+      interval_low = lowest;
+  endfunction
+
+  function string pool_peak_expected();
+    if (latched_low == latched_high)
+      return $sformatf("%0d", latched_low);
+    return $sformatf("%0d to %0d", latched_low, latched_high);
+  endfunction
+
+  function void check_pool_peak(logic [31:0] value, string what);
+    int peak;
+    peak = int'(value[10:0]);
+    if (value[31:11] != '0)
+      fail($sformatf("POOL_PEAK %s reads 0x%08h, bits 31:11 are not zero", what, value));
+    else if (peak < latched_low || peak > latched_high)
+      fail($sformatf("POOL_PEAK %s reads %0d, expected %s", what, peak, pool_peak_expected()));
+    else
+      $display("%t POOL_PEAK %s: %0d, expected %s", $realtime, what, peak, pool_peak_expected());
   endfunction
 
   // DIAGNOSIS
