diff -ruN a/rtl/buffer_manager.sv b/rtl/buffer_manager.sv
--- a/rtl/buffer_manager.sv
+++ b/rtl/buffer_manager.sv
@@ -48,7 +48,8 @@
 
   // STATISTICS
   output logic                              cell_written,
-  output logic                              cell_read
+  output logic                              cell_read,
+  output logic [POOL_COUNT_W-1:0]           pool_in_use
 );
 
   localparam int HEAD_W = NCELLS_W + CELL_ADDR_W;   // link and head words
@@ -836,4 +837,23 @@
     end
   end
 
+  // POOL OCCUPANCY
+  // Rows taken and not yet returned, from the free counts of the four banks.
+  // The sum takes two register stages, so pool_in_use gives the occupancy of
+  // the cycle two before.
+  logic [ROW_W+1:0] free_low;   // banks 0 and 1
+  logic [ROW_W+1:0] free_high;  // banks 2 and 3
+
+  always_ff @(posedge clock) begin
+    if (!rst_n) begin
+      free_low <= 10'(2 * ROWS);
+      free_high <= 10'(2 * ROWS);
+      pool_in_use <= '0;
+    end else begin
+      free_low <= 10'(bank_free[0]) + 10'(bank_free[1]);
+      free_high <= 10'(bank_free[2]) + 10'(bank_free[3]);
+      pool_in_use <= POOL_COUNT_W'(POOL_CELLS) - POOL_COUNT_W'(free_low) - POOL_COUNT_W'(free_high);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -40,7 +40,8 @@
   input  logic                                cell_read,
   input  logic [ADAPTERS*DROP_REASONS-1:0]    drop_event,
   input  logic [ADAPTERS-1:0]                 pad_event,
-  input  logic [ADAPTERS-1:0]                 trunc_event
+  input  logic [ADAPTERS-1:0]                 trunc_event,
+  input  logic [POOL_COUNT_W-1:0]             pool_in_use
 );
 
   localparam int WORD_W = 32;
@@ -52,6 +53,7 @@
   localparam int STAT_PADDED = 7;
   localparam int STAT_TRUNCATED = 8;
   localparam int STAT_FIRST_WORD = 4;  // CELLS_WRITTEN at 0x010
+  localparam int POOL_PEAK_WORD = 13;  // POOL_PEAK at 0x034
   localparam logic [WORD_W-1:0] WEIGHTS_RESET = 32'h0101_0101;
   localparam logic [CELL_LIMIT_W-1:0] CELL_LIMIT_RESET = 10'd64;
 
@@ -119,6 +121,7 @@
   // The register selects are decoded one cycle ahead, so the read multiplexer
   // and the write enables start from flops.
   logic                hit_snapshot;
+  logic                hit_peak;
   logic                hit_route;
   logic                access_error;
   logic [STATS-1:0]    stat_select;
@@ -128,6 +131,7 @@
   logic                aligned;
   logic                snapshot_next;
   logic                stats_next;
+  logic                peak_next;
   logic                weights_next;
   logic                route_next;
   logic                path_next;
@@ -137,6 +141,7 @@
   assign stats_next = aligned && command_addr[11:6] == 6'h00
                    && command_stat >= 4'(STAT_FIRST_WORD)
                    && command_stat < 4'(STAT_FIRST_WORD + STATS);
+  assign peak_next = aligned && command_addr[11:2] == 10'(POOL_PEAK_WORD);
   assign weights_next = aligned && command_addr[11:5] == 7'h08 && command_weight < 3'(ADAPTERS);
   assign route_next = aligned && command_addr[11:10] == 2'b01 && command_adapter < 3'(ADAPTERS);
   assign path_next = aligned && command_addr[11:10] == 2'b10 && command_adapter < 3'(ADAPTERS)
@@ -145,6 +150,7 @@
   always_ff @(posedge clock) begin
     if (!rst_n) begin
       hit_snapshot <= 1'b0;
+      hit_peak <= 1'b0;
       hit_route <= 1'b0;
       access_error <= 1'b0;
       stat_select <= '0;
@@ -153,9 +159,10 @@
       path_select <= '0;
     end else if (state == DECODE) begin
       hit_snapshot <= snapshot_next;
+      hit_peak <= peak_next;
       hit_route <= route_next;
-      access_error <= !(snapshot_next || stats_next || weights_next || route_next || path_next)
-                   || (stats_next && command_write);
+      access_error <= !(snapshot_next || stats_next || peak_next || weights_next || route_next || path_next)
+                   || ((stats_next || peak_next) && command_write);
       for (int i = 0; i < STATS; i++)
         stat_select[i] <= stats_next && command_stat == 4'(STAT_FIRST_WORD + i);
       for (int a = 0; a < ADAPTERS; a++) begin
@@ -362,6 +369,41 @@
     end
   end
 
+  // POOL PEAK
+  // The occupancy arrives two cycles late, so the snapshot strobe is delayed
+  // two cycles here to stay in step with it. The snapshot cycle ends one
+  // interval and starts the next, so its occupancy goes into the latched peak
+  // and seeds the new one.
+  logic [POOL_COUNT_W-1:0] pool_peak;
+  logic [POOL_COUNT_W-1:0] pool_peak_next;
+  logic [POOL_COUNT_W-1:0] pool_peak_snapshot;
+  logic                    take_delayed;
+  logic                    peak_take;
+
+  assign pool_peak_next = (pool_in_use > pool_peak) ? pool_in_use : pool_peak;
+
+  always_ff @(posedge clock) begin
+    if (!rst_n) begin
+      take_delayed <= 1'b0;
+      peak_take <= 1'b0;
+    end else begin
+      take_delayed <= snapshot_take;
+      peak_take <= take_delayed;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (!rst_n) begin
+      pool_peak <= '0;
+      pool_peak_snapshot <= '0;
+    end else if (peak_take) begin
+      pool_peak <= pool_in_use;
+      pool_peak_snapshot <= pool_peak_next;
+    end else begin
+      pool_peak <= pool_peak_next;
+    end
+  end
+
   // READ DATA
   logic [WORD_W-1:0] stats_word;
   logic [WORD_W-1:0] weights_word;
@@ -389,7 +431,8 @@
                                     path_credit_limit[a * PATHS + p]}
                                  : '0);
 
-    read_word = stats_word | weights_word | path_word;
+    read_word = stats_word | weights_word | path_word
+              | (hit_peak ? WORD_W'(pool_peak_snapshot) : '0);
   end
 
   // RESPONSE
diff -ruN a/rtl/huasco_pkg.sv b/rtl/huasco_pkg.sv
--- a/rtl/huasco_pkg.sv
+++ b/rtl/huasco_pkg.sv
@@ -15,6 +15,7 @@
   localparam int ROW_W = 8;
   localparam int CELL_ADDR_W = BANK_W + ROW_W;
   localparam int POOL_CELLS = BANKS * ROWS;
+  localparam int POOL_COUNT_W = 11;  // 0 to POOL_CELLS
   localparam int MAX_PACKET_CELLS = 9;
   localparam int NCELLS_W = 4;
 
diff -ruN a/rtl/huasco_sw.sv b/rtl/huasco_sw.sv
--- a/rtl/huasco_sw.sv
+++ b/rtl/huasco_sw.sv
@@ -418,6 +418,7 @@
   logic [255:0]               data_rsp;
   logic                       cell_written;
   logic                       cell_read;
+  logic [POOL_COUNT_W-1:0]    pool_in_use;
 
   buffer_manager #(
     .PATHS (PATHS)
@@ -455,7 +456,8 @@
     .data_rsp_valid  (data_rsp_valid),
     .data_rsp        (data_rsp),
     .cell_written    (cell_written),
-    .cell_read       (cell_read)
+    .cell_read       (cell_read),
+    .pool_in_use     (pool_in_use)
   );
 
   // SCHEDULERS AND EGRESS
@@ -624,7 +626,8 @@
     .cell_read       (cell_read),
     .drop_event      (drop_event),
     .pad_event       (pad_event),
-    .trunc_event     (trunc_event)
+    .trunc_event     (trunc_event),
+    .pool_in_use     (pool_in_use)
   );
 
 endmodule
