Deliberate test fault: a CTRL write leaves CTRL.antenna_off unchanged.
diff -ruN a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -75,7 +75,6 @@
             antenna_off <= 4'd0;
         end else if (write && acc_addr == A_CTRL) begin
             enable <= acc_wdata[0];
-            antenna_off <= acc_wdata[7:4];
         end
     end
 
