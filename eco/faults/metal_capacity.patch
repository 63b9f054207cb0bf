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
 
