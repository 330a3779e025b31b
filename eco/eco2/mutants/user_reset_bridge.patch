Deliberate test fault: USER_CTRL.user_off reset by the bridge's clk-side reset, which presetn asserts.
diff --git a/rtl/fdic.v b/rtl/fdic.v
--- a/rtl/fdic.v
+++ b/rtl/fdic.v
@@ -470,6 +470,7 @@ module fdic (
     fdic_regs u_regs (
         .clk           (clk),
         .rst_n         (core_rst_n),
+        .user_rst_n    (bridge_rst_n),
         .scan_en       (scan_en),
         .acc_valid     (acc_valid),
         .acc_write     (acc_write),
diff --git a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -5,6 +5,7 @@
 module fdic_regs (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        user_rst_n,
     input  wire        scan_en,
 
     input  wire        acc_valid,
@@ -88,8 +89,8 @@ module fdic_regs (
     // prediction one cycle ahead sees a write of this cycle.
     assign user_off_next = user_write ? acc_wdata[7:4] : user_off;
 
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge clk or negedge user_rst_n) begin
+        if (!user_rst_n) begin
             user_off <= 4'd0;
         end else if (user_write) begin
             user_off <= acc_wdata[7:4];
