diff --git a/rtl/port/tx_framer.sv b/rtl/port/tx_framer.sv
index f15da67..e6ae51f 100644
--- a/rtl/port/tx_framer.sv
+++ b/rtl/port/tx_framer.sv
@@ -288,7 +288,7 @@ module tx_framer
       tx_data <= {OS_OLS, OS_OLS};
       tx_ctrl <= 8'h11;
     end else begin
-      tx_data <= {word1, word0};
+      tx_data <= ~{word1, word0};
       tx_ctrl <= {3'b000, control1, 3'b000, control0};
     end
   end
