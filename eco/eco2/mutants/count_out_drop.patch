Deliberate test fault: OUT_DROP_COUNT also counts a MAC started with every user off.
diff --git a/rtl/fdic.v b/rtl/fdic.v
--- a/rtl/fdic.v
+++ b/rtl/fdic.v
@@ -493,7 +493,7 @@ module fdic (
         .usr_late_inc  (usr_late_inc),
         .coef_drop_inc (coef_drop_inc),
         .exclude_inc   ({4{mac_go}} & ~include_mask),
-        .zero_inc      (zero_inc),
+        .zero_inc      (zero_inc | (mac_go & (&user_off))),
         .lost_inc      (lost_inc)
     );
 
