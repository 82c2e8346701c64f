Small allocation ICI taps: side taps of a 96-subcarrier allocation are zero

--- a/rtl/lane/lane_load.sv
+++ b/rtl/lane/lane_load.sv
@@ -106,6 +106,10 @@
       group_code     <= in_data[61:60];
       group_size     <= in_data[62];
       ici_taps       <= csr_ici;
+    end else if (beat_header && size_code == 2'd0) begin
+      // Clear the side taps of a 96-subcarrier allocation the cycle after its header
+      // The clear comes from registers, so it adds no logic to the ingress port's paths.
+      ici_taps       <= '0;
     end
   end
 
