--- a/rtl/lane/spmv_lane_check.sv
+++ b/rtl/lane/spmv_lane_check.sv
@@ -71,12 +71,13 @@
 
   assign mismatch = !((check_left == ~check_right) || (check_left == 4'd0 && check_right == 4'd0) || (check_left == 4'd15 && check_right == 4'd15));
 
-  // a passing row leaves, a failing one is replayed. The squash is registered, so
-  // the row that reaches this stage in the squash cycle is squashed unchecked.
+  // a passing row leaves, a failing one is replayed once and then leaves as
+  // uncorrectable. The squash is registered, so the row that reaches this stage
+  // in the squash cycle is squashed unchecked.
   assign forced = (inject_count != '0);
   assign check_active = check_close && !squash;
   assign check_fail = check_active && (forced || mismatch);
-  assign row_send = check_active && !check_fail;
+  assign row_send = check_active && (!check_fail || row_failed);
 
   // injected failures
   always_comb begin
@@ -138,7 +139,7 @@
       squash <= 1'b0;
     end else begin
       res_valid <= row_send;
-      squash <= check_fail;
+      squash <= check_fail && !row_failed;
     end
   end
 
@@ -161,8 +162,7 @@
     result_fields[RESULT_REPLAYED_BIT] <= row_failed;
   end
 
-  // the uncorrectable bit marks a row sent after a failed check, which this
-  // release never does, so it reads 0
+  // the uncorrectable bit marks a row sent after a failed check
   always_ff @(posedge result_clk) begin
     result_uncorrectable <= check_fail;
   end
