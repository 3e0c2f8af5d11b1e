diff -ru a/rtl/error_slicer.sv b/rtl/error_slicer.sv
--- a/rtl/error_slicer.sv
+++ b/rtl/error_slicer.sv
@@ -8,7 +8,7 @@
   input  logic [23:0] decision,
   input  logic [TAPS-1:0] decision_previous,
   input  logic decision_valid,
-  input  logic [18*(2**TAPS)-1:0] error_threshold,
+  input  logic [36*(2**TAPS)-1:0] error_threshold,
   input  logic [9*(2**TAPS)-1:0] phase_threshold,
   input  logic [9*(2**TAPS)-1:0] monitor_threshold,
   output logic [23:0] error,
@@ -22,7 +22,7 @@
   localparam int SYMBOLS = 24;
 
   // threshold copies beside the slicers, without reset
-  logic [18*STATES-1:0] error_copy;
+  logic [36*STATES-1:0] error_copy;
   logic [9*STATES-1:0] phase_copy;
   logic [9*STATES-1:0] monitor_copy;
 
@@ -43,7 +43,7 @@
   end
 
   // threshold select by the resolved decisions
-  logic [TAPS:0] error_index [SYMBOLS];
+  logic [TAPS+1:0] error_index [SYMBOLS];
   logic [TAPS-1:0] phase_index [SYMBOLS];
   logic [TAPS-1:0] monitor_index [SYMBOLS];
   logic [SYMBOLS-1:0] error_next;
@@ -53,6 +53,7 @@
   always_comb begin
     for (int i = 0; i < SYMBOLS; i++) begin
       error_index[i][0] = history[TAPS+i];
+      error_index[i][TAPS+1] = i < SYMBOLS - 1 ? history[TAPS+i+1] : 1'b0;
       phase_index[i][0] = history[TAPS+i];
       for (int j = 1; j <= TAPS; j++) begin
         error_index[i][j] = history[TAPS+i-j];
diff -ru a/rtl/lane_thresholds.sv b/rtl/lane_thresholds.sv
--- a/rtl/lane_thresholds.sv
+++ b/rtl/lane_thresholds.sv
@@ -6,7 +6,7 @@
   input  logic [5:0] level,
   input  logic [5:0] monitor_offset,
   output logic [9*(2**TAPS)-1:0] data_threshold,
-  output logic [18*(2**TAPS)-1:0] error_threshold,
+  output logic [36*(2**TAPS)-1:0] error_threshold,
   output logic [9*(2**TAPS)-1:0] phase_threshold,
   output logic [9*(2**TAPS)-1:0] monitor_threshold
 );
@@ -18,6 +18,7 @@
   logic signed [8:0] post_term [STATES];
   logic signed [8:0] level_value;
   logic signed [8:0] offset_value;
+  logic signed [8:0] precursor_value;
 
   always_comb begin
     for (int s = 0; s < STATES; s++) begin
@@ -45,14 +46,20 @@
   assign level_value = 9'(signed'(level));
   assign offset_value = 9'(signed'({1'b0, monitor_offset}) - 32);
 
+  // the loop locks where h(-1) equals h1, so the lms error takes h1 off for d[n+1] as well
+  assign precursor_value = 9'(signed'(taps[5:0]));
+
   // index bit 0 of the error and phase thresholds is d[n], the rest as above
+  // and the top bit of the error index is d[n+1]
   // no reset, because the registers follow the reset taps within one cycle
   always_ff @(posedge clk) begin
     for (int s = 0; s < STATES; s++) begin
       data_threshold[9*s+:9] <= tap_term[s];
       monitor_threshold[9*s+:9] <= offset_value + tap_term[s];
-      error_threshold[18*s+:9] <= tap_term[s] - level_value;
-      error_threshold[18*s+9+:9] <= tap_term[s] + level_value;
+      error_threshold[18*s+:9] <= tap_term[s] - level_value - precursor_value;
+      error_threshold[18*s+9+:9] <= tap_term[s] + level_value - precursor_value;
+      error_threshold[18*STATES+18*s+:9] <= tap_term[s] - level_value + precursor_value;
+      error_threshold[18*STATES+18*s+9+:9] <= tap_term[s] + level_value + precursor_value;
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
diff -ru a/rtl/rxeq_lane.sv b/rtl/rxeq_lane.sv
--- a/rtl/rxeq_lane.sv
+++ b/rtl/rxeq_lane.sv
@@ -162,7 +162,7 @@
 
   // thresholds
   logic [9*STATES-1:0] data_threshold;
-  logic [18*STATES-1:0] error_threshold;
+  logic [36*STATES-1:0] error_threshold;
   logic [9*STATES-1:0] phase_threshold;
   logic [9*STATES-1:0] monitor_threshold;
 
