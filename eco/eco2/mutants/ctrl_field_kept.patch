Deliberate test fault: a CTRL write still loads user_off from its bits 11:8.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -93,6 +93,8 @@ module fdic_regs (
             user_off <= 4'd0;
         end else if (user_write) begin
             user_off <= acc_wdata[7:4];
+        end else if (write && acc_addr == A_CTRL) begin
+            user_off <= acc_wdata[11:8];
         end
     end
 
