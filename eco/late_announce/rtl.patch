--- a/rtl/carrier/carrier_demod.sv
+++ b/rtl/carrier/carrier_demod.sv
@@ -580,24 +580,34 @@
     .llr_ready   (llr_ready)
   );
 
-  // a hop that finds the old dwell finished or without symbols and the next banks ready is
-  // done within the partition's share of the switch budget; the counter feeds the check only
+  // Every hop after the first since reset that finds no earlier hop waiting, the old dwell
+  // finished or without symbols, and the last switch ended at least 34 cycles before, is done
+  // within the partition's share of the switch budget, whenever its dwell was announced. A switch
+  // that ends later, behind waiting hops, may still hold the idle bank when the fetch for this hop
+  // has to start. The registers feed the check only.
   logic       hop_quick;
   logic [4:0] hop_wait;
-  logic [3:0] load_recent;
+  logic       hop_seen;
+  logic [5:0] done_age;
 
-  // An announcement still in the input stages when the hop arrives has not yet cleared
-  // switch_ready, and the switch waits for its fetch. The interface excludes such a late
-  // PLAN_CTRL write, so the check leaves that hop out.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      load_recent <= 4'd0;
+      hop_seen <= 1'b0;
+      done_age <= 6'd0;
     end else begin
-      load_recent <= {load_recent[2:0], hop_load};
+      if (hop_event) begin
+        hop_seen <= 1'b1;
+      end
+      if (hop_done) begin
+        done_age <= 6'd0;
+      end else if (done_age != 6'd63) begin
+        done_age <= done_age + 6'd1;
+      end
     end
   end
 
-  assign hop_quick = hop_event && switch_ready && !fetch_start && (!dwell_busy || dwell_empty) && (load_recent == 4'd0);
+  assign hop_quick = hop_event && hop_seen && dwell_current && (done_age >= 6'd34) && !fetch_start
+                     && (!dwell_busy || dwell_empty);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/top/hop_scheduler.sv
+++ b/rtl/top/hop_scheduler.sv
@@ -27,6 +27,7 @@
   logic       announce_sent;
   logic       advance;
   logic       issue_read;
+  logic       window_open;
   logic       sram_enable;
   logic       sram_write;
 
@@ -53,6 +54,31 @@
     end
   end
 
+  // After the first hop since reset, one announcement leaves for each dwell, the first after its
+  // hop. A later one waits for the next hop, which then does not advance the plan, so no
+  // announcement replaces a prepared dwell shortly before a hop. On the free-running clock because
+  // these registers are taken on spare flip-flops.
+  logic window_sent;
+  logic hop_seen;
+
+  assign window_open = !hop_seen || !(window_sent || hop_load);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_sent <= 1'b0;
+      hop_seen <= 1'b0;
+    end else begin
+      if (hop_sync_event) begin
+        window_sent <= 1'b0;
+      end else if (hop_load) begin
+        window_sent <= 1'b1;
+      end
+      if (hop_sync_event) begin
+        hop_seen <= 1'b1;
+      end
+    end
+  end
+
   // scheduler state, clocked while a write, a hop or a plan read is in
   // flight. every register here keeps its value while all of these are low
   logic state_busy;
@@ -161,7 +187,7 @@
   end
 
   // a load that would leave together with a hop event waits one cycle, so
-  // no partition sees both at once
+  // no partition sees both at once, and a second one for a dwell waits for the next hop
   always_ff @(posedge state_clk or negedge rst_n) begin
     if (!rst_n) begin
       hop_event <= 1'b0;
@@ -169,8 +195,8 @@
       load_waiting <= 1'b0;
     end else begin
       hop_event <= hop_sync_event;
-      hop_load <= (read_active || load_waiting) && !hop_sync_event;
-      load_waiting <= (read_active || load_waiting) && hop_sync_event;
+      hop_load <= (read_active || load_waiting) && !hop_sync_event && window_open;
+      load_waiting <= (read_active || load_waiting) && (hop_sync_event || !window_open);
     end
   end
 
