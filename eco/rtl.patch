--- a/rtl/mts_config.sv
+++ b/rtl/mts_config.sv
@@ -70,27 +70,45 @@
     end
   end
 
+  // Read and clear. A counter read with the clear flag (status_detail[15])
+  // restarts the counter at the step that loads its value into the status
+  // word. An outcome acknowledgement counted at that step is already in the
+  // word (outcome_sum), so the counter restarts from zero; an error or a
+  // commit-stall cycle counted at that step is not in the word, so the
+  // counter restarts from one. The entries counter is never cleared.
+  logic [3:0]          read_index;
+  logic                read_clear;
+  logic [COUNTERS-1:1] clear;
+  logic [31:0]         cleared_value [1:COUNTERS-1];
+
+  assign read_index = status_detail[3:0];
+  assign read_clear = status_load && !status_age && status_detail[15];
+
+  always_comb
+    for (int index = 1; index < COUNTERS; index++) begin
+      clear[index] = read_clear && read_index == 4'(index);
+      cleared_value[index] = (index >= CNT_SHADOW_ERRORS) ? 32'(increment[index]) : 32'd0;
+    end
+
+  // The clear reaches each counter through its clock gate's enable.
   for (genvar index = 1; index < COUNTERS; index++) begin : g_counter
     logic        counter_clock;
     logic [31:0] value;
 
     mts_clock_gate u_gate (
       .clk         (clk),
-      .enable      (reset || increment[index]),
+      .enable      (reset || increment[index] || clear[index]),
       .test_enable (scan_en),
       .gated_clk   (counter_clock)
     );
 
     always_ff @(posedge counter_clock)
-      value <= reset ? 32'd0 : next_value[index];
+      value <= reset ? 32'd0 : clear[index] ? cleared_value[index] : next_value[index];
 
     assign counter[index] = value;
   end
 
   // status word
-  logic [3:0] read_index;
-
-  assign read_index = status_detail[3:0];
 
   always_ff @(posedge clk)
     if (status_load) begin
--- a/rtl/mts_insert_engine.sv
+++ b/rtl/mts_insert_engine.sv
@@ -110,6 +110,10 @@
   logic                        complete_read;
   logic                        complete_age;
   logic [15:0]                 complete_detail;
+
+  // The clear flag of a counter read, carried to the counters in the
+  // detail's top bit, which a read leaves unused.
+  localparam int READ_CLEAR_BIT = 4;
   logic                        entries_add;
   logic [2:0]                  entries_remove;
   logic                        shadow_error;
@@ -758,7 +762,7 @@
         end else if (command_read) begin
           complete = 1'b1;
           complete_read = 1'b1;
-          complete_detail = {1'b0, entries, current_key[3:0]};
+          complete_detail = {current_key[READ_CLEAR_BIT], entries, current_key[3:0]};
           finish = 1'b1;
         end else if (command_inject) begin
           if (all_done) begin
