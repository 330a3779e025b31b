Deliberate test fault: USER_CTRL.user_off loaded by a write to any register.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -91,7 +91,7 @@ module fdic_regs (
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             user_off <= 4'd0;
-        end else if (user_write) begin
+        end else if (write) begin
             user_off <= acc_wdata[7:4];
         end
     end
