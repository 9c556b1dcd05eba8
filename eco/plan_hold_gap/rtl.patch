diff -ru a/rtl/carrier/carrier_demod.sv b/rtl/carrier/carrier_demod.sv
--- a/rtl/carrier/carrier_demod.sv
+++ b/rtl/carrier/carrier_demod.sv
@@ -584,8 +584,20 @@
   // done within the partition's share of the switch budget; the counter feeds the check only
   logic       hop_quick;
   logic [4:0] hop_wait;
+  logic [3:0] load_recent;
 
-  assign hop_quick = hop_event && switch_ready && !fetch_start && (!dwell_busy || dwell_empty);
+  // An announcement still in the input stages when the hop arrives has not yet cleared
+  // switch_ready, and the switch waits for its fetch. The interface excludes such a late
+  // PLAN_CTRL write, so the check leaves that hop out.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      load_recent <= 4'd0;
+    end else begin
+      load_recent <= {load_recent[2:0], hop_load};
+    end
+  end
+
+  assign hop_quick = hop_event && switch_ready && !fetch_start && (!dwell_busy || dwell_empty) && (load_recent == 4'd0);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/carrier/symbol_sequencer.sv b/rtl/carrier/symbol_sequencer.sv
--- a/rtl/carrier/symbol_sequencer.sv
+++ b/rtl/carrier/symbol_sequencer.sv
@@ -266,10 +266,24 @@
   assign ref_index = symbol_index[5:0];
   assign ref_code = live_refs[{ref_index, 1'b0} +: 2];
 
+  // Gap erasure: from a lost payload symbol to the dwell's end every payload record is erased.
+  // The flag is on the free-running clock because it is taken on a spare flip-flop.
+  logic payload_gap;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      payload_gap <= 1'b0;
+    end else if (fetch_start) begin
+      payload_gap <= 1'b0;
+    end else if (info_ahead[InfoErased] && info_ahead[InfoPayload]) begin
+      payload_gap <= 1'b1;
+    end
+  end
+
   always_comb begin
     info_new = '0;
     info_new[InfoValid] = new_valid;
-    info_new[InfoErased] = new_erased;
+    info_new[InfoErased] = new_erased || (payload_gap && new_valid && new_payload);
     info_new[InfoIndex +: 3] = (symbol_index > 8'd7) ? 3'd7 : symbol_index[2:0];
     info_new[InfoPayload] = new_valid && new_payload;
     info_new[InfoFirst] = new_first;
diff -ru a/rtl/top/hop_scheduler.sv b/rtl/top/hop_scheduler.sv
--- a/rtl/top/hop_scheduler.sv
+++ b/rtl/top/hop_scheduler.sv
@@ -14,7 +14,7 @@
 
   logic unused_data;
 
-  assign unused_data = ^write_data[31:16];
+  assign unused_data = ^write_data[31:17];
 
   // plan position
   logic [7:0] plan_last;
@@ -39,6 +39,20 @@
   // configuration writes take the port first
   assign issue_read = read_pending && !plan_write;
 
+  // plan hold, on the free-running clock because it is taken on a spare flip-flop
+  logic plan_hold;
+  logic hold_release;
+
+  assign hold_release = plan_ctrl_write && plan_hold && !write_data[16];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      plan_hold <= 1'b0;
+    end else if (plan_ctrl_write) begin
+      plan_hold <= write_data[16];
+    end
+  end
+
   // scheduler state, clocked while a write, a hop or a plan read is in
   // flight. every register here keeps its value while all of these are low
   logic state_busy;
@@ -62,14 +76,17 @@
       announce_entry <= 8'd0;
       read_pending <= 1'b1;
     end else begin
+      // a release keeps the held entry, which the next hop then steps past
       if (plan_ctrl_write) begin
         plan_last <= write_data[7:0];
-        announce_entry <= write_data[15:8];
-      end else if (advance) begin
+        if (!hold_release) begin
+          announce_entry <= write_data[15:8];
+        end
+      end else if (advance && !plan_hold) begin
         announce_entry <= next_entry;
       end
 
-      if (plan_ctrl_write || advance) begin
+      if ((plan_ctrl_write && !hold_release) || advance) begin
         read_pending <= 1'b1;
       end else if (issue_read) begin
         read_pending <= 1'b0;
