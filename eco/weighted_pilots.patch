Weighted pilot correlation: the 1-2-1 sum of each pilot group with its neighbors, taken before its angle

--- a/rtl/lane/phase_estimator.sv
+++ b/rtl/lane/phase_estimator.sv
@@ -6,8 +6,8 @@
   input  logic             start,
   input  logic [1:0]       group_code,
   output logic [2:0]       group_read_index,
-  input  logic [18:0]      group_read_corr_i,
-  input  logic [18:0]      group_read_corr_q,
+  input  logic [20:0]      group_read_corr_i,
+  input  logic [20:0]      group_read_corr_q,
   output logic             cordic_valid,
   output logic             cordic_vectoring,
   output logic [25:0]      cordic_x,
@@ -82,8 +82,8 @@
   always_ff @(posedge clk) begin
     if (read_valid) begin
       cordic_vectoring <= 1'b1;
-      cordic_x         <= 26'({{5{group_read_corr_i[18]}}, group_read_corr_i, 2'b00});
-      cordic_y         <= 26'({{5{group_read_corr_q[18]}}, group_read_corr_q, 2'b00});
+      cordic_x         <= 26'({{3{group_read_corr_i[20]}}, group_read_corr_i, 2'b00});
+      cordic_y         <= 26'({{3{group_read_corr_q[20]}}, group_read_corr_q, 2'b00});
       cordic_angle     <= '0;
     end else if (mean_valid) begin
       cordic_vectoring <= 1'b0;
--- a/rtl/lane/pilot_correlator.sv
+++ b/rtl/lane/pilot_correlator.sv
@@ -13,8 +13,8 @@
   input  logic [3:0][31:0] read_data,
   output logic             done,
   input  logic [2:0]       group_read_index,
-  output logic [18:0]      group_read_corr_i,
-  output logic [18:0]      group_read_corr_q
+  output logic [20:0]      group_read_corr_i,
+  output logic [20:0]      group_read_corr_q
 );
 
   logic             reading;
@@ -58,6 +58,8 @@
   logic [7:0][18:0] corr_i;
   logic [7:0][18:0] corr_q;
   logic [2:0]       read_index;
+  logic [2:0]       previous_index;
+  logic [2:0]       next_index;
 
   // Step through the groups
   assign last_group  = 3'((2 << group_code) - 1);
@@ -197,7 +199,14 @@
     read_index <= group_read_index;
   end
 
-  assign group_read_corr_i = corr_i[read_index];
-  assign group_read_corr_q = corr_q[read_index];
+  // Weight each group 1-2-1 with its neighbors
+  // A missing neighbor at either edge is the edge group itself, so every sum weighs four groups.
+  assign previous_index = (read_index == 3'd0) ? 3'd0 : read_index - 1'b1;
+  assign next_index     = (read_index == last_group) ? last_group : read_index + 1'b1;
+
+  assign group_read_corr_i = 21'(signed'(corr_i[previous_index])) + 21'(signed'({corr_i[read_index], 1'b0}))
+                           + 21'(signed'(corr_i[next_index]));
+  assign group_read_corr_q = 21'(signed'(corr_q[previous_index])) + 21'(signed'({corr_q[read_index], 1'b0}))
+                           + 21'(signed'(corr_q[next_index]));
 
 endmodule
--- a/rtl/lane/pnc_lane.sv
+++ b/rtl/lane/pnc_lane.sv
@@ -457,8 +457,8 @@
 
   // Pilots and angles
   logic [2:0]       group_read_index;
-  logic [18:0]      group_read_corr_i;
-  logic [18:0]      group_read_corr_q;
+  logic [20:0]      group_read_corr_i;
+  logic [20:0]      group_read_corr_q;
   logic [7:0][15:0] theta;
   logic [15:0]      theta_mean;
   logic             estimate_cordic_valid;
