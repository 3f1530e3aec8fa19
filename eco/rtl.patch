diff -ruN a/rtl/config_shadow.sv b/rtl/config_shadow.sv
--- a/rtl/config_shadow.sv
+++ b/rtl/config_shadow.sv
@@ -30,6 +30,7 @@
   output logic          coef_idle_ok,
 
   output logic          run,
+  output logic          commit_armed,
   output logic          commit_busy,
   output logic          commit_ack,
   output logic          run_ack,
@@ -164,6 +165,7 @@
     end
   end
 
+  assign commit_armed = armed;
   assign coef_new_epoch = cfg_epoch;
   assign coef_idle_ok = coef_pending && idle_cycles == 4'd0;
 
diff -ruN a/rtl/line_control.sv b/rtl/line_control.sv
--- a/rtl/line_control.sv
+++ b/rtl/line_control.sv
@@ -8,6 +8,9 @@
   input  logic         run,
   input  logic [127:0] pattern,
   input  logic [3:0]   pattern_last,
+  input  logic [127:0] cfg_pattern,
+  input  logic [3:0]   cfg_pattern_last,
+  input  logic         commit_armed,
   input  logic         cfg_epoch,
   output logic         marker_c1,
   output logic [3:0]   pattern_laser,
@@ -129,7 +132,6 @@
   // loaded, so it wraps at the new line's PATTERN_LAST.
   logic [3:0] pattern_index;
   logic [3:0] index_next;
-  logic [7:0] entry;
 
   always_comb begin
     index_next = pattern_index;
@@ -145,15 +147,49 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pattern_index <= '0;
-      entry <= '0;
     end else begin
       pattern_index <= index_next;
-      entry <= pattern[8*index_next +: 8];
     end
   end
 
-  assign pattern_laser = entry[3:0];
-  assign pattern_gate = entry[7:4];
+  // cycle 1: pattern entry of the new line
+  // The triggers and gates take the new entry straight from the marker, so
+  // it is formed from state that is settled before the marker. A commit
+  // that applies at this marker loads its held settings at the end of the
+  // cycle, so while one is armed the entry comes from them.
+  logic [127:0] table_open;
+  logic [3:0]   last_open;
+  logic [3:0]   index_open;
+  logic [7:0]   entry_open;
+  logic [7:0]   entry;
+  logic [7:0]   line_entry;
+
+  assign table_open = commit_armed ? cfg_pattern : pattern;
+  assign last_open = commit_armed ? cfg_pattern_last : pattern_last;
+
+  // index_next is the last line's index even while a marker of the cycle
+  // before has not stepped pattern_index yet
+  always_comb begin
+    if (restart || start_event || index_next >= last_open) begin
+      index_open = '0;
+    end else begin
+      index_open = index_next + 4'd1;
+    end
+  end
+
+  assign entry_open = table_open[8*index_open +: 8];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      entry <= '0;
+    end else if (line_event) begin
+      entry <= entry_open;
+    end
+  end
+
+  assign line_entry = line_event ? entry_open : entry;
+  assign pattern_laser = line_entry[3:0];
+  assign pattern_gate = line_entry[7:4];
 
   // delay to cycle 5
   // Stage 1 is the line state itself and stages 2 to 4 follow it, so that
diff -ruN a/rtl/mallet_pie.sv b/rtl/mallet_pie.sv
--- a/rtl/mallet_pie.sv
+++ b/rtl/mallet_pie.sv
@@ -79,6 +79,7 @@
   logic         run_ack;
   logic         snap_ack;
   logic         run;
+  logic         commit_armed;
   logic         commit_needed;
   logic         core_active;
   logic [255:0] snap_data;
@@ -159,6 +160,7 @@
     .coef_new_epoch(coef_new_epoch),
     .coef_idle_ok(coef_idle_ok),
     .run(run),
+    .commit_armed(commit_armed),
     .commit_busy(commit_busy),
     .commit_ack(commit_ack),
     .run_ack(run_ack),
@@ -250,6 +252,9 @@
     .run(run),
     .pattern(pattern),
     .pattern_last(pattern_last),
+    .cfg_pattern(cfg_pattern),
+    .cfg_pattern_last(cfg_pattern_last),
+    .commit_armed(commit_armed),
     .cfg_epoch(cfg_epoch),
     .marker_c1(marker_c1),
     .pattern_laser(pattern_laser),
