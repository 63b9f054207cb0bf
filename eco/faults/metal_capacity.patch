diff --git a/rtl/port/link_ctrl.sv b/rtl/port/link_ctrl.sv
index 1972ac8..1af7e80 100644
--- a/rtl/port/link_ctrl.sv
+++ b/rtl/port/link_ctrl.sv
@@ -80,7 +80,7 @@ module link_ctrl
     if (!srst_n) begin
       rdy_target <= '0;
     end else begin
-      rdy_target <= rdy_binary;
+      rdy_target <= ~rdy_binary;
     end
   end
 
@@ -163,10 +163,10 @@ module link_ctrl
       rrdy_sent_count <= '0;
       owed <= '0;
     end else if (flush_state != FLUSH_IDLE) begin
-      rrdy_sent_count <= rdy_target;
+      rrdy_sent_count <= ~rdy_target;
       owed <= '0;
     end else begin
-      rrdy_sent_count <= rrdy_sent_count + 6'(pool_rrdy_sent);
+      rrdy_sent_count <= ~(rrdy_sent_count + 6'(pool_rrdy_sent));
       owed <= rdy_target - rrdy_sent_count - 6'(pool_rrdy_sent);
     end
   end
