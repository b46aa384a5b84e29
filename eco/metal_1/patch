Metal revision 1 of release 1.3 (trial patch, RTL only).

diff --git a/rtl/cie_ingress.sv b/rtl/cie_ingress.sv
index 20b8dbc..411c9a6 100644
--- a/rtl/cie_ingress.sv
+++ b/rtl/cie_ingress.sv
@@ -174,13 +174,15 @@ module cie_ingress
 
   // An epoch that ends before SPE samples is short. The count can never pass
   // SPE, so a full epoch is the only one that is not short.
+  // Only samples refused in RUN count as input drops, since every sample
+  // outside an integration is refused by design.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       epoch_short <= 1'b0;
       drop        <= 1'b0;
     end else begin
       epoch_short <= (open_next | end_strobe) & spe_limited & ~epoch_full;
-      drop        <= input_valid & ~accept;
+      drop        <= input_valid & ~accept & running;
     end
   end
 
diff --git a/rtl/cie_pkg.sv b/rtl/cie_pkg.sv
index 7f353d6..4757f87 100644
--- a/rtl/cie_pkg.sv
+++ b/rtl/cie_pkg.sv
@@ -23,7 +23,7 @@ package cie_pkg;
   localparam int INCREMENT_BITS = 18;
 
   // base release major and minor, metal revision
-  localparam logic [23:0] REVISION = 24'h01_03_00;
+  localparam logic [23:0] REVISION = 24'h01_03_01;
 
   // parameter load phases and nav-bit memory accesses
   typedef enum logic [1:0] {
diff --git a/rtl/cie_slot.sv b/rtl/cie_slot.sv
index 43bca45..cc5b76a 100644
--- a/rtl/cie_slot.sv
+++ b/rtl/cie_slot.sv
@@ -86,11 +86,17 @@ module cie_slot
   logic [STEP_BITS-1:0] pending;
   logic [STEP_BITS:0]   marker_total;
   logic [STEP_BITS-1:0] port_steps;
+  logic                 overflow;
+  logic                 overflow_seen;
 
   // a count that would pass 7 stays at 7
   assign marker_total = {1'b0, pending} + (STEP_BITS+1)'(port_marker);
   assign port_steps   = marker_total[STEP_BITS] ? '1 : marker_total[STEP_BITS-1:0];
 
+  // A count that passed 7 is a missed step only once a sample takes it. An
+  // idle partition keeps collecting markers and must not set the flag.
+  assign overflow_seen = overflow | marker_total[STEP_BITS];
+
   // ==========================================================================
   // Slot decision
   // ==========================================================================
@@ -142,32 +148,38 @@ module cie_slot
 
   logic push;
   logic drop;
+  logic count_taken;
 
   assign push = port_valid && !take_port && (queue_count != (POINTER_BITS+1)'(QUEUE_DEPTH) || take_queue);
   assign drop = port_valid && !take_port && !push;
+  assign count_taken = take_port || push;
 
   assign queue_count_next = queue_count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(take_queue);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending     <= '0;
+      overflow    <= 1'b0;
       queue_head  <= '0;
       queue_tail  <= '0;
       queue_count <= '0;
       ev_drop     <= 1'b0;
       ev_missed   <= 1'b0;
     end else begin
-      if (start || take_port || push)
-        pending <= '0;
-      else
-        pending <= port_steps;
+      if (start || count_taken) begin
+        pending  <= '0;
+        overflow <= 1'b0;
+      end else begin
+        pending  <= port_steps;
+        overflow <= overflow_seen;
+      end
       if (take_queue)
         queue_head <= queue_head + 1'b1;
       if (push)
         queue_tail <= queue_tail + 1'b1;
       queue_count <= queue_count_next;
       ev_drop     <= drop;
-      ev_missed   <= marker_total[STEP_BITS];
+      ev_missed   <= count_taken && !start && overflow_seen;
     end
   end
 
