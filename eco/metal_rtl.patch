diff -ru a/rtl/mts_insert_engine.sv b/rtl/mts_insert_engine.sv
--- a/rtl/mts_insert_engine.sv	2026-12-25 22:27:17.615159648 +0000
+++ b/rtl/mts_insert_engine.sv	2026-12-25 22:27:49.865652762 +0000
@@ -332,6 +332,12 @@
   assign empty_q = ~valid_q & ~bad_q;
   assign dynamic_q = valid_q & ~static_q;
 
+  // flush deletes static entries too when its argument bit is set
+  localparam int FLUSH_ALL_BIT = 0;
+  logic [WAYS-1:0] flush_delete;
+
+  assign flush_delete = current_key[FLUSH_ALL_BIT] ? valid_q : dynamic_q;
+
   always_comb begin
     place_list = 1'b0;
     place_answer = 1'b0;
@@ -705,12 +711,12 @@
         if (bad_event) begin
           next_state = BAD_WAIT;
         end else begin
-          commit_want = |dynamic_q;
+          commit_want = |flush_delete;
           commit_kind = KIND_DELETE;
-          commit_field = {2'd0, dynamic_q};
-          commit_write = dynamic_q;
+          commit_field = {2'd0, flush_delete};
+          commit_write = flush_delete;
           if (!commit_want || ready) begin
-            entries_remove = ones(dynamic_q);
+            entries_remove = ones(flush_delete);
             if (single_bucket == '1) begin
               complete = 1'b1;
               finish = 1'b1;
