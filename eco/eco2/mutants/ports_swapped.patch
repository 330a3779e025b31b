Deliberate test fault: the spectrum buffer gets user_off and user_off_next swapped.
diff --git a/rtl/fdic.v b/rtl/fdic.v
--- a/rtl/fdic.v
+++ b/rtl/fdic.v
@@ -175,8 +175,8 @@ module fdic (
         .usr_valid        (usr_valid),
         .usr_ready        (usr_ready),
         .usr_hold         (usr_hold),
-        .user_off         (user_off),
-        .user_off_next    (user_off_next),
+        .user_off         (user_off_next),
+        .user_off_next    (user_off),
         .mac_go           (mac_go),
         .users_ready      (users_ready),
         .users_ready_next (users_ready_next),
