--- a/tb/rxeq_lane_tb.sv
+++ b/tb/rxeq_lane_tb.sv
@@ -1777,6 +1777,7 @@
         gain_value = gain_value ^ 32'h10;
 
       write_register(ADDR_CONTROL, 32'h4);
+      prbs_check = 1'b1;
       eye_restart = 1'b1;
       write_register(ADDR_EYE_CONFIG, 32'h0000_0400);
       write_register(ADDR_TAP1, 32'(iteration % 15 - 7));
@@ -1795,9 +1796,13 @@
         end
         begin
           #(offset_ns > 0.0 ? offset_ns * 1ns : 0.001ns);
-          if (lane_side)
+          // A lane reset restarts clock recovery and LMS from their reset
+          // values, and the decisions are judged again once the next round
+          // has stopped both.
+          if (lane_side) begin
+            prbs_check = 1'b0;
             reset_lane(length_ns);
-          else
+          end else
             reset_core(length_ns);
         end
       join
