Deliberate test fault: CTRL.user_off loaded by a write to any register.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -81,10 +81,14 @@ module fdic_regs (
             enable <= 1'b0;
             antenna_off <= 4'd0;
             user_off <= 4'd0;
-        end else if (ctrl_write) begin
-            enable <= acc_wdata[0];
-            antenna_off <= acc_wdata[7:4];
-            user_off <= acc_wdata[11:8];
+        end else begin
+            if (ctrl_write) begin
+                enable <= acc_wdata[0];
+                antenna_off <= acc_wdata[7:4];
+            end
+            if (write) begin
+                user_off <= acc_wdata[11:8];
+            end
         end
     end
 
