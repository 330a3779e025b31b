Deliberate test fault: CTRL.antenna_off bit 2 written as 1.
diff -ruN a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -75,7 +75,7 @@
             antenna_off <= 4'd0;
         end else if (write && acc_addr == A_CTRL) begin
             enable <= acc_wdata[0];
-            antenna_off <= acc_wdata[7:4];
+            antenna_off <= {acc_wdata[7], 1'b1, acc_wdata[5], acc_wdata[4]};
         end
     end
 
