Deliberate test fault: COEF_DROP_COUNT also counts the words of an off user.
diff --git a/rtl/fdic.v b/rtl/fdic.v
--- a/rtl/fdic.v
+++ b/rtl/fdic.v
@@ -491,7 +491,7 @@ module fdic (
         .block_inc     (mac_go),
         .usr_drop_inc  (usr_drop_inc),
         .usr_late_inc  (usr_late_inc),
-        .coef_drop_inc (coef_drop_inc),
+        .coef_drop_inc (coef_drop_inc | (usr_valid & usr_ready & user_off[usr_user])),
         .exclude_inc   ({4{mac_go}} & ~include_mask),
         .zero_inc      (zero_inc),
         .lost_inc      (lost_inc)
