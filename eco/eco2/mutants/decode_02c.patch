Deliberate test fault: USER_CTRL mapped at 02C, so 028 ends with pslverr.
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -49,7 +49,7 @@ module fdic_regs (
     localparam A_COEF_DROP = 10'd7;
     localparam A_EXCLUDE   = 10'd8;
     localparam A_OUT_DROP  = 10'd9;
-    localparam A_USER_CTRL = 10'd10;
+    localparam A_USER_CTRL = 10'd11;
 
     wire        write = acc_valid & acc_write;
     wire        unused_wdata = ^{acc_wdata[31:8], acc_wdata[3:1]};
