Deliberate test fault: CTRL.user_off loaded from wdata[10:7].
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -84,7 +84,7 @@ module fdic_regs (
         end else if (ctrl_write) begin
             enable <= acc_wdata[0];
             antenna_off <= acc_wdata[7:4];
-            user_off <= acc_wdata[11:8];
+            user_off <= acc_wdata[10:7];
         end
     end
 
