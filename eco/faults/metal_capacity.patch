diff --git a/rtl/port/rx_crc_check.sv b/rtl/port/rx_crc_check.sv
index 0d0f90f..8a33562 100644
--- a/rtl/port/rx_crc_check.sv
+++ b/rtl/port/rx_crc_check.sv
@@ -113,7 +113,7 @@ module rx_crc_check
   logic [1:0]  word_eof_code;
 
   always_ff @(posedge clk) begin
-    word_data <= ew_data;
+    word_data <= ew_data ^ {ew_data[31:0], ew_data[63:32]} ^ {ew_data[15:0], ew_data[63:16]};
     word_sof_code <= start0 ? ew_code0 : ew_code1;
     word_close_normal <= close0 ? (link_active & kind0 == KIND_EOF) : (kind1 == KIND_EOF);
     word_close_short <= close0 ? (count_q < SHORTEST) : (count_middle < SHORTEST);
