Deliberate test fault: USER_CTRL write decode on address bits 5:2 alone, so writes to 068 and 428 load it.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -53,7 +53,7 @@ module fdic_regs (
 
     wire        write = acc_valid & acc_write;
     wire        unused_wdata = ^{acc_wdata[31:8], acc_wdata[3:1]};
-    wire        user_write = write & (acc_addr == A_USER_CTRL);
+    wire        user_write = write & (acc_addr[3:0] == A_USER_CTRL[3:0]);
 
     // Counter clears take effect one cycle after the write, to keep the
     // address decode out of the counters' carry paths.
