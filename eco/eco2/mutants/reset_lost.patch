Deliberate test fault: CTRL.user_off is not cleared by the core reset.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -80,10 +80,14 @@ module fdic_regs (
         if (!rst_n) begin
             enable <= 1'b0;
             antenna_off <= 4'd0;
-            user_off <= 4'd0;
         end else if (ctrl_write) begin
             enable <= acc_wdata[0];
             antenna_off <= acc_wdata[7:4];
+        end
+    end
+
+    always @(posedge clk) begin
+        if (ctrl_write) begin
             user_off <= acc_wdata[11:8];
         end
     end
