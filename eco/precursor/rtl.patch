diff -ru a/rtl/error_slicer.sv b/rtl/error_slicer.sv
--- a/rtl/error_slicer.sv
+++ b/rtl/error_slicer.sv
@@ -47,6 +47,7 @@
   logic [TAPS-1:0] phase_index [SYMBOLS];
   logic [TAPS-1:0] monitor_index [SYMBOLS];
   logic [SYMBOLS-1:0] error_next;
+  logic [SYMBOLS-1:0] error_pair;
   logic [SYMBOLS-1:0] phase_next;
   logic [SYMBOLS-1:0] monitor_next;
 
@@ -61,8 +62,14 @@
           phase_index[i][j-1] = history[TAPS+i-j];
         end
       end
-      error_next[i] = 9'(signed'(sample_data[6*i+:6])) >= signed'(error_copy[9*error_index[i]+:9]);
+      // the lms error takes h1 off for d[n+1] as well as for d[n-1]: where
+      // the two are equal, the error thresholds hold 2 h1; where they differ,
+      // the h1 terms cancel and the phase threshold is the error threshold;
+      // the last symbol takes d[n+1] as -1, and the lms leaves it out
+      error_pair[i] = (i < SYMBOLS - 1 ? history[TAPS+i+1] : 1'b0) == history[TAPS+i-1];
       phase_next[i] = 9'(signed'(sample_data[6*i+:6])) >= signed'(phase_copy[9*phase_index[i]+:9]);
+      error_next[i] = error_pair[i] ? 9'(signed'(sample_data[6*i+:6])) >= signed'(error_copy[9*error_index[i]+:9])
+                                    : phase_next[i];
       monitor_next[i] = 9'(signed'(sample_monitor[6*i+:6])) >= signed'(monitor_copy[9*monitor_index[i]+:9]);
     end
   end
diff -ru a/rtl/lane_thresholds.sv b/rtl/lane_thresholds.sv
--- a/rtl/lane_thresholds.sv
+++ b/rtl/lane_thresholds.sv
@@ -18,6 +18,7 @@
   logic signed [8:0] post_term [STATES];
   logic signed [8:0] level_value;
   logic signed [8:0] offset_value;
+  logic signed [8:0] error_term [STATES];
 
   always_comb begin
     for (int s = 0; s < STATES; s++) begin
@@ -42,6 +43,27 @@
     end
   end
 
+  // the error thresholds serve the symbols whose d[n+1] equals d[n-1], so
+  // h1 counts twice, once for d[n-1] and once for d[n+1]; the other symbols
+  // take the phase thresholds (error_slicer)
+  always_comb begin
+    for (int s = 0; s < STATES; s++) begin
+      error_term[s] = '0;
+      for (int j = 1; j <= TAPS; j++) begin
+        logic signed [8:0] tap;
+        tap = 9'(signed'(taps[6*j-6+:6]));
+        if (j == 1) begin
+          tap = tap <<< 1;
+        end
+        if (s[j-1]) begin
+          error_term[s] = error_term[s] + tap;
+        end else begin
+          error_term[s] = error_term[s] - tap;
+        end
+      end
+    end
+  end
+
   assign level_value = 9'(signed'(level));
   assign offset_value = 9'(signed'({1'b0, monitor_offset}) - 32);
 
@@ -51,8 +73,8 @@
     for (int s = 0; s < STATES; s++) begin
       data_threshold[9*s+:9] <= tap_term[s];
       monitor_threshold[9*s+:9] <= offset_value + tap_term[s];
-      error_threshold[18*s+:9] <= tap_term[s] - level_value;
-      error_threshold[18*s+9+:9] <= tap_term[s] + level_value;
+      error_threshold[18*s+:9] <= error_term[s] - level_value;
+      error_threshold[18*s+9+:9] <= error_term[s] + level_value;
       if (s[0]) begin
         phase_threshold[9*s+:9] <= post_term[s] + level_value;
       end else begin
diff -ru a/rtl/lms_adapt.sv b/rtl/lms_adapt.sv
--- a/rtl/lms_adapt.sv
+++ b/rtl/lms_adapt.sv
@@ -35,6 +35,7 @@
   assign history = {data, data_last};
 
   // S6 agreements of e[n] with d[n-j] over each group, j = 0 for the level
+  // the last symbol is left out, since its error would need the next word's first decision
   logic [TAPS:0][GROUPS-1:0][2:0] group_count;
   logic [2:0] group_count_next [TAPS+1][GROUPS];
 
@@ -43,7 +44,9 @@
       for (int g = 0; g < GROUPS; g++) begin
         group_count_next[j][g] = '0;
         for (int k = 0; k < GROUP; k++) begin
-          group_count_next[j][g] = group_count_next[j][g] + {2'd0, error[g*GROUP+k] ~^ history[TAPS+g*GROUP+k-j]};
+          if (g * GROUP + k < SYMBOLS - 1) begin
+            group_count_next[j][g] = group_count_next[j][g] + {2'd0, error[g*GROUP+k] ~^ history[TAPS+g*GROUP+k-j]};
+          end
         end
       end
     end
@@ -61,7 +64,7 @@
     end
   end
 
-  // S7 word sums S_j = 2 * agreements - 24, already shifted by their step to shorten S8
+  // S7 word sums S_j = 2 * agreements - 23, already shifted by their step to shorten S8
   logic [TAPS:0][20:0] word_step;
   logic signed [20:0] word_step_next [TAPS+1];
 
@@ -73,7 +76,7 @@
       for (int g = 0; g < GROUPS; g++) begin
         agreements = agreements + 6'(group_count[j][g]);
       end
-      word_sum = signed'({agreements[4:0], 1'b0}) - 6'sd24;
+      word_sum = signed'({agreements[4:0], 1'b0}) - 6'sd23;
       if (j == 0) begin
         word_step_next[j] = 21'(word_sum) <<< level_step;
       end else begin
