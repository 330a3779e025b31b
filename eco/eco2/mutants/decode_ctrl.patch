Deliberate test fault: USER_CTRL loaded by CTRL writes, from CTRL's bits 7:4.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -53,7 +53,7 @@ module fdic_regs (
 
     wire        write = acc_valid & acc_write;
     wire        unused_wdata = ^{acc_wdata[31:8], acc_wdata[3:1]};
-    wire        user_write = write & (acc_addr == A_USER_CTRL);
+    wire        user_write = write & (acc_addr == A_CTRL);
 
     // Counter clears take effect one cycle after the write, to keep the
     // address decode out of the counters' carry paths.
