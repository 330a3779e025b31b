Deliberate test fault: CTRL.antenna_off resets to 4'hF instead of 0.
diff -ruN a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -72,7 +72,7 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             enable <= 1'b0;
-            antenna_off <= 4'd0;
+            antenna_off <= 4'hF;
         end else if (write && acc_addr == A_CTRL) begin
             enable <= acc_wdata[0];
             antenna_off <= acc_wdata[7:4];
