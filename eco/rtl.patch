--- a/rtl/iqt_retire.v
+++ b/rtl/iqt_retire.v
@@ -201,7 +201,9 @@
     assign head_y4 = request_head[9:6];
     assign head_log2w = request_head[12:10];
     assign head_log2h = request_head[15:13];
-    assign head_y = {head_y4, 2'b00};
+    // A chroma plane is 8 units of 4 rows tall, so the top bit of a chroma y field moves the rectangle down by
+    // 2 rows instead. This lets a chroma TU of height 2, or at a y of 2 mod 4, be requested on its own.
+    assign head_y = (head_comp == 2'd0) ? {head_y4, 2'b00} : {1'b0, head_y4[2:0], head_y4[3], 1'b0};
     assign head_rows = (6'd1 << head_log2h) - 6'd1;
     assign head_end_y = head_y + head_rows;
     assign head_end_w = head_x4 + head_words;
