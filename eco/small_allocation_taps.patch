Small allocation ICI taps: side taps of a 96-subcarrier allocation are zero

--- a/rtl/lane/lane_load.sv
+++ b/rtl/lane/lane_load.sv
@@ -105,7 +105,8 @@
       block_exponent <= in_data[59:55];
       group_code     <= in_data[61:60];
       group_size     <= in_data[62];
-      ici_taps       <= csr_ici;
+      // The side taps of a 96-subcarrier allocation are zero, whatever ICI_COEF holds
+      ici_taps       <= (in_data[52:51] == 2'd0) ? '0 : csr_ici;
     end
   end
 
