Deliberate test fault: the next value of user_off also follows a CTRL write, from CTRL's bits 7:4.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -86,7 +86,7 @@ module fdic_regs (
     // User control
     // The spectrum buffer reads user_off's next value, so that the MAC-start
     // prediction one cycle ahead sees a write of this cycle.
-    assign user_off_next = user_write ? acc_wdata[7:4] : user_off;
+    assign user_off_next = (user_write | (write & (acc_addr == A_CTRL))) ? acc_wdata[7:4] : user_off;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
