--- a/rtl/iqt.v
+++ b/rtl/iqt.v
@@ -51,6 +51,7 @@
     wire         bit_depth_10;
     wire         scaling_on;
     wire         joint_sign;
+    wire         picture_monochrome;
     wire         scale_wr_valid;
     wire [7:0]   scale_wr_addr;
     wire [63:0]  scale_wr_data;
@@ -185,6 +186,7 @@
         .bit_depth_10(bit_depth_10),
         .scaling_on(scaling_on),
         .joint_sign(joint_sign),
+        .picture_monochrome(picture_monochrome),
         .scale_wr_valid(scale_wr_valid),
         .scale_wr_addr(scale_wr_addr),
         .scale_wr_data(scale_wr_data),
@@ -418,6 +420,7 @@
         .unit_size_unit(size_unit),
         .unit_size_w4(size_w4),
         .unit_size_h4(size_h4),
+        .picture_monochrome(picture_monochrome),
         .unit_free(unit_free),
         .mark_valid(mark_valid),
         .mark_unit(mark_unit),
--- a/rtl/iqt_intake.v
+++ b/rtl/iqt_intake.v
@@ -25,6 +25,7 @@
     output reg         bit_depth_10,
     output reg         scaling_on,
     output reg         joint_sign,
+    output reg         picture_monochrome,
 
     // Scaling-list writes
     output wire        scale_wr_valid,
@@ -184,6 +185,7 @@
             bit_depth_10 <= 1'b1;
             scaling_on <= 1'b0;
             joint_sign <= 1'b0;
+            picture_monochrome <= 1'b0;
         end else if (config_go) begin
             in_packet <= ~head_last;
             if (in_packet) begin
@@ -199,6 +201,7 @@
                     bit_depth_10 <= head_data[8];
                     scaling_on <= head_data[9];
                     joint_sign <= head_data[10];
+                    picture_monochrome <= head_data[11];
                 end
             end
         end
--- a/rtl/iqt_retire.v
+++ b/rtl/iqt_retire.v
@@ -26,6 +26,7 @@
     input  wire        unit_size_unit,
     input  wire [4:0]  unit_size_w4,
     input  wire [4:0]  unit_size_h4,
+    input  wire        picture_monochrome,
     output wire [1:0]  unit_free,
 
     // Coded-map marks
@@ -453,7 +454,8 @@
         release_unit <= res_unit;
     end
 
-    // Convert the unit size to beats of four samples (width times height times 3/2, over 4) in two steps
+    // Convert the unit size to beats of four samples (width times height times 3/2 over 4, or width times height
+    // over 4 for a 4:0:0 unit) in two steps
     always @(posedge clk) begin
         if (rst) begin
             size_pending <= 1'b0;
@@ -469,7 +471,9 @@
         end
     end
 
-    assign size_beats = {size_area, 2'b00} + {1'b0, size_area, 1'b0};
+    // Take the 4:0:0 flag straight from the intake. The count loads two cycles after the unit-end marker enters the
+    // coefficient buffer, and the intake takes no settings packet behind that marker until the buffer has drained.
+    assign size_beats = {size_area, 2'b00} + {1'b0, size_area & {9{~picture_monochrome}}, 1'b0};
 
     // Mark every luma block or chroma quad that a coded TU or grouped CU covers, in both chroma maps for a joint one
     assign mark_luma = mark_valid & (mark_comp == 2'd0);
