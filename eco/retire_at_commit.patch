diff --git a/rtl/acq_coherent_buffer.sv b/rtl/acq_coherent_buffer.sv
index 12e2635..1114ed4 100644
--- a/rtl/acq_coherent_buffer.sv
+++ b/rtl/acq_coherent_buffer.sv
@@ -54,9 +54,7 @@ module acq_coherent_buffer (
     output logic         field_strongest,
     output logic         field_first,
     output logic [1:0]   field_search_id,
-    output logic         overrun,
-    output logic         retire_valid,
-    output logic [1:0]   retire_id
+    output logic         overrun
 );
 
     // 16-bit saturating accumulate of a 13-bit derotated value
@@ -344,22 +342,6 @@ module acq_coherent_buffer (
         end
     end
 
-    // retire
-    // The accept of a first-of-search block names its search identifier in
-    // the next cycle, so that the detector can retire the older search that
-    // still holds it. The two equal grid_request & field_first and
-    // field_search_id in that cycle.
-    always_ff @(posedge clk) begin
-        if (reset)
-            retire_valid <= 1'b0;
-        else
-            retire_valid <= accept & first_now;
-    end
-
-    always_ff @(posedge clk) begin
-        retire_id <= close_search_id;
-    end
-
     // field set of the search bank, captured at an accepted close
     acq_clock_gate u_field_gate (
         .clk         (clk),
diff --git a/rtl/acq_contexts.sv b/rtl/acq_contexts.sv
index 3dc45c3..5f90883 100644
--- a/rtl/acq_contexts.sv
+++ b/rtl/acq_contexts.sv
@@ -34,7 +34,9 @@ module acq_contexts (
     output logic [23:0]  close_bias,
     output logic         close_report_every,
     output logic         close_strongest,
-    output logic [1:0]   close_search_id
+    output logic [1:0]   close_search_id,
+    output logic         retire_valid,
+    output logic [1:0]   retire_id
 );
 
     localparam logic [5:0] ADDRESS_SEED = 6'h00;
@@ -116,6 +118,20 @@ module acq_contexts (
         end
     end
 
+    // retire
+    // An accepted commit names the identifier that its search will carry, so
+    // that the detector can retire the older search that still holds it.
+    always_ff @(posedge clk) begin
+        if (reset)
+            retire_valid <= 1'b0;
+        else
+            retire_valid <= commit_accepted;
+    end
+
+    always_ff @(posedge clk) begin
+        retire_id <= search_id + 2'd1;
+    end
+
     // shadow context
     // Every field loads from the same zero-forced value bus, so a reset clears
     // the whole shadow with one gate per bit of the bus.
diff --git a/rtl/acq_detector.sv b/rtl/acq_detector.sv
index c802856..25a30c2 100644
--- a/rtl/acq_detector.sv
+++ b/rtl/acq_detector.sv
@@ -183,8 +183,10 @@ module acq_detector #(
     logic                  end_pending_grid;
 
     // retired search
+    logic                  retire_field;
     logic                  retire_grid;
     logic                  retire_tail;
+    logic                  field_retired;
     logic                  grid_retired;
     logic                  tail_retired;
     logic                  tail_live;
@@ -575,23 +577,29 @@ module acq_detector #(
     end
 
     // retired search
-    // The accept of a first-of-search block retires every grid of an older
-    // search that holds the same identifier. Such a grid has ended its reads,
-    // since the bank was free, so its mark is in the pass record or the tail.
-    // Its passes run on, but its decision from the edge that ends the retire
-    // cycle on is dropped, so that nothing of it can end, cancel or report for
-    // the new search. The pass record's mark clears when the next grid loads
-    // it.
+    // A commit retires the older search that holds the identifier of the
+    // commit's own search. Its grids still run, but their decisions are
+    // dropped, so that nothing of it can end, cancel or report for the new
+    // search. The mark follows a grid from the field set through the pass
+    // record to the tail, and the field set's mark clears when a new grid is
+    // requested.
+    assign retire_field = retire_valid & (field_search_id == retire_id);
     assign retire_grid = retire_valid & (grid_search_id == retire_id);
     assign retire_tail = retire_valid & (report_search_id == retire_id);
 
     always_ff @(posedge clk) begin
         if (reset) begin
+            field_retired <= 1'b0;
             grid_retired <= 1'b0;
             tail_retired <= 1'b0;
         end
         else begin
-            grid_retired <= ~(advance & pass_done) & (grid_retired | retire_grid);
+            field_retired <= (field_retired & ~grid_request) | retire_field;
+
+            if (advance & pass_done)
+                grid_retired <= field_retired | retire_field;
+            else
+                grid_retired <= grid_retired | retire_grid;
 
             if (advance & present[8] & (index[8] == 7'(CELLS - 1)))
                 tail_retired <= grid_retired | retire_grid;
@@ -616,9 +624,10 @@ module acq_detector #(
     end
 
     // ended search
-    // A decision of an older search can end the identifier at the edge that
-    // accepts a new first-of-search grid of it. That grid is not cancelled,
-    // and its request in the next cycle clears the ended state again.
+    // A decision and the acceptance of a new first-of-search grid with the
+    // same identifier can meet at one edge; the decision wins, so the new
+    // search is never run from a statistic that its cancelled grid did not
+    // write.
     always_ff @(posedge clk) begin
         if (reset) begin
             ended_valid <= 1'b0;
diff --git a/rtl/acq_front.sv b/rtl/acq_front.sv
index 08c3dd8..17395df 100644
--- a/rtl/acq_front.sv
+++ b/rtl/acq_front.sv
@@ -129,7 +129,9 @@ module acq_front (
         .close_bias         (close_bias),
         .close_report_every (close_report_every),
         .close_strongest    (close_strongest),
-        .close_search_id    (close_search_id)
+        .close_search_id    (close_search_id),
+        .retire_valid       (retire_valid),
+        .retire_id          (retire_id)
     );
 
     acq_derotator u_derotator (
@@ -189,9 +191,7 @@ module acq_front (
         .field_strongest    (field_strongest),
         .field_first        (field_first),
         .field_search_id    (field_search_id),
-        .overrun            (overrun),
-        .retire_valid       (retire_valid),
-        .retire_id          (retire_id)
+        .overrun            (overrun)
     );
 
 endmodule
diff --git a/rtl/acq_search_ctrl.sv b/rtl/acq_search_ctrl.sv
index c1fe331..4dbb7e2 100644
--- a/rtl/acq_search_ctrl.sv
+++ b/rtl/acq_search_ctrl.sv
@@ -138,9 +138,7 @@ module acq_search_ctrl #(
     assign choice_start = (choice_pass == '0) ? 7'd0 : field_length - choice_offset;
 
     // A block that closed in the cycle of a decision ending its search was
-    // cancelled at that edge, but its request arrives one cycle later. A
-    // first-of-search block is never cancelled so: a decision with its
-    // identifier before its first grid is an older search's.
+    // cancelled at that edge, but its request arrives one cycle later.
     always_ff @(posedge clk) begin
         if (reset) begin
             end_seen <= 1'b0;
@@ -152,7 +150,7 @@ module acq_search_ctrl #(
         end
     end
 
-    assign grid_request_live = grid_request & ~(end_seen & (field_search_id == end_seen_id) & ~field_first);
+    assign grid_request_live = grid_request & ~(end_seen & (field_search_id == end_seen_id));
 
     // timeline
     assign starting = advance_search & (grid_request_live | start_pending);
