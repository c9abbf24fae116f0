--- a/rtl/xsm_cfar.sv
+++ b/rtl/xsm_cfar.sv
@@ -215,11 +215,16 @@
   logic [3:0]                  s_above;
   logic [7:0]                  s_word;
   logic [3:0][31:0]            tested;
+  logic [3:0]                  dc_bin;
 
   always_comb
     for (int lane = 0; lane < 4; lane++)
       tested[lane] = window[TRAINING + int'(guard)][lane];
 
+  // bins 0, 1 and 1023 fail the floor test, so they are never flagged. they stay in the
+  // noise sums of their neighbours, which a metal-only respin cannot change.
+  assign dc_bin = {w_word == 8'd255, 2'b00, w_word[7:1] == 7'd0};
+
   always_ff @(posedge clock) begin
     if (!reset_n)
       s_valid <= 1'b0;
@@ -230,7 +235,7 @@
       for (int lane = 0; lane < 4; lane++) begin
         s_sum[lane] <= left_sum[lane][0] + left_sum[lane][1] + right_sum[lane][0] + right_sum[lane][1];
         s_x[lane] <= tested[lane];
-        s_above[lane] <= tested[lane] > floor;
+        s_above[lane] <= tested[lane] > floor && !dc_bin[lane];
       end
     end
   end
