Deliberate test fault: CTRL.antenna_off written at offset 0x008 (STATUS).
diff -ruN a/rtl/fdic_regs.v b/rtl/fdic_regs.v
--- a/rtl/fdic_regs.v
+++ b/rtl/fdic_regs.v
@@ -73,9 +73,13 @@
         if (!rst_n) begin
             enable <= 1'b0;
             antenna_off <= 4'd0;
-        end else if (write && acc_addr == A_CTRL) begin
-            enable <= acc_wdata[0];
-            antenna_off <= acc_wdata[7:4];
+        end else begin
+            if (write && acc_addr == A_CTRL) begin
+                enable <= acc_wdata[0];
+            end
+            if (write && acc_addr == A_CTRL + 10'd1) begin
+                antenna_off <= acc_wdata[7:4];
+            end
         end
     end
 
