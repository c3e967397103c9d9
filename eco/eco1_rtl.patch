# -----------------------------------------------------------------------------
# eco1_rtl.patch : RTL change of change order 1, lock-loss events
# -----------------------------------------------------------------------------
--- a/rtl/top/smem_ahb_regs.sv
+++ b/rtl/top/smem_ahb_regs.sv
@@ -30,6 +30,7 @@
 
   input  logic [7:0]       lane_idle,
   input  logic             pll_lock,
+  input  logic             lock_loss_n,
   input  logic             cfg_pending,
   input  logic             snapshot_busy,
   input  logic [31:0]      cycle_count,
@@ -50,6 +51,7 @@
   localparam logic [9:0] ADDR_PLL_CTRL    = 10'h00a;
   localparam logic [9:0] ADDR_SNAPSHOT    = 10'h00b;
   localparam logic [9:0] ADDR_CYCLE_COUNT = 10'h00c;
+  localparam logic [9:0] ADDR_PLL_EVENTS  = 10'h00d;
   localparam logic [6:0] ADDR_STEP_COUNT  = 7'b0000_010;
 
   localparam logic [31:0] ID_VALUE = 32'h534d_454d;
@@ -67,6 +69,15 @@
   logic        data_config;
   logic [7:0]  pll_new;
 
+  logic        lock_loss_seen_n;
+  logic        lock_loss_last_n;
+  logic        lock_event;
+  logic        events_write;
+  logic [3:0]  loss_taken;
+  logic [3:0]  loss_left;
+  logic        lock_lost;
+  logic [3:0]  loss_count;
+
   logic [7:0]  lane_idle_sync;
   logic [31:0] status;
   logic [31:0] read_value;
@@ -172,6 +183,53 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Lock-loss events
+  // ---------------------------------------------------------------------------
+
+  smem_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_lock_loss_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (lock_loss_n),
+    .q     (lock_loss_seen_n)
+  );
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lock_loss_last_n <= 1'b1;
+    end else begin
+      lock_loss_last_n <= lock_loss_seen_n;
+    end
+  end
+
+  assign lock_event = lock_loss_last_n & ~lock_loss_seen_n;
+
+  // A write takes back the count that software read, so an event counted
+  // since the read is kept. An event in the write's cycle counts after it.
+  assign events_write = write & (data_word == ADDR_PLL_EVENTS);
+  assign loss_taken   = (ahb_hwdata[7:4] > loss_count) ? 4'd0 : loss_count - ahb_hwdata[7:4];
+  assign loss_left    = events_write ? loss_taken : loss_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lock_lost  <= 1'b0;
+      loss_count <= 4'd0;
+    end else begin
+      if (lock_event) begin
+        lock_lost <= 1'b1;
+      end else if (events_write & ahb_hwdata[0] & (loss_left == 4'd0)) begin
+        lock_lost <= 1'b0;
+      end
+      if (lock_event & (loss_left != 4'd15)) begin
+        loss_count <= loss_left + 4'd1;
+      end else begin
+        loss_count <= loss_left;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Register reads
   // ---------------------------------------------------------------------------
 
@@ -204,6 +262,7 @@
         ADDR_CONTEXT:     read_value = {28'd0, context_limit};
         ADDR_PLL_CTRL:    read_value = {22'd0, pll_setting[7:6], 2'd0, pll_setting[5:0]};
         ADDR_CYCLE_COUNT: read_value = cycle_count;
+        ADDR_PLL_EVENTS:  read_value = {24'd0, loss_count, 3'd0, lock_lost};
         default:          read_value = 32'd0;
       endcase
     end
--- a/rtl/top/smem_cluster.sv
+++ b/rtl/top/smem_cluster.sv
@@ -61,6 +61,7 @@
   logic              pll_setting_change;
   logic              pll_relock;
   logic              pll_lock_status;
+  logic              lock_loss_n;
 
   // Registers
   logic [7:0]        lane_enable;
@@ -165,6 +166,7 @@
     .pll_setting_change (pll_setting_change),
     .pll_relock         (pll_relock),
     .pll_lock           (pll_lock),
+    .pll_enable         (pll_enable),
     .pll_bypass         (pll_bypass),
     .outstanding_idle   (outstanding_idle),
     .fabric_rst_sync_n  (fabric_rst_sync_n),
@@ -172,7 +174,8 @@
     .ref_rst_sync_n     (ref_rst_sync_n),
     .por_core_rst_n     (por_core_rst_n),
     .core_run_n         (core_run_n),
-    .lane_rst_n         (lane_rst_n)
+    .lane_rst_n         (lane_rst_n),
+    .lock_loss_n        (lock_loss_n)
   );
 
   // ---------------------------------------------------------------------------
@@ -205,6 +208,7 @@
     .snapshot_write (snapshot_write),
     .lane_idle      (status_idle),
     .pll_lock       (pll_lock_status),
+    .lock_loss_n    (lock_loss_n),
     .cfg_pending    (cfg_pending),
     .snapshot_busy  (snapshot_busy),
     .cycle_count    (cycle_count),
--- a/rtl/top/smem_reset_ctrl.sv
+++ b/rtl/top/smem_reset_ctrl.sv
@@ -13,6 +13,7 @@
   input  logic       pll_setting_change,
   input  logic       pll_relock,
   input  logic       pll_lock,
+  input  logic       pll_enable,
   input  logic       pll_bypass,
   input  logic       outstanding_idle,
 
@@ -21,7 +22,8 @@
   output logic       ref_rst_sync_n,
   output logic       por_core_rst_n,
   output logic       core_run_n,
-  output logic [7:0] lane_rst_n
+  output logic [7:0] lane_rst_n,
+  output logic       lock_loss_n
 );
 
   logic cluster_rst_n;
@@ -33,6 +35,7 @@
   logic core_rst_sync_n;
   logic core_reset_taken_n;
   logic drained;
+  logic lock_loss;
 
   // ---------------------------------------------------------------------------
   // Asynchronous reset terms
@@ -45,6 +48,11 @@
   assign clock_good  = test_mode | (~pll_setting_change & ~pll_relock & (pll_lock | pll_bypass));
   assign core_hold_n = cluster_rst_n & core_rst_n & ref_rst_sync_n & clock_good;
 
+  // The hold of the core by a loss of lock alone, outside every reset, change
+  // and relock. Each of its rises is a lock-loss event.
+  assign lock_loss = ~pll_lock & pll_enable & ~pll_bypass & ~test_mode & ~pll_setting_change & ~pll_relock
+                   & cluster_rst_n & ref_rst_sync_n & fabric_rst_sync_n;
+
   // ---------------------------------------------------------------------------
   // Synchronizers
   // ---------------------------------------------------------------------------
@@ -119,6 +127,16 @@
 
   assign fabric_flush_n = fabric_rst_sync_n & fabric_core_rst_n;
 
+  // Lock-loss capture. The event clears this synchronizer asynchronously, as
+  // the same term clears the core's, so a pulse of any width that holds the
+  // core is kept low until two fabric clock edges after it ends.
+  smem_reset_sync u_lock_loss_capture (
+    .clk         (fabric_clk),
+    .rst_n_async (~lock_loss),
+    .test_mode   (test_mode),
+    .rst_n       (lock_loss_n)
+  );
+
   // ---------------------------------------------------------------------------
   // Drain after a core reset
   // ---------------------------------------------------------------------------
