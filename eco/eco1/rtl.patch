--- a/rtl/point_port.v
+++ b/rtl/point_port.v
@@ -37,6 +37,7 @@
     reg  [63:0] data_q;
     reg  [63:0] hold_q;
     reg  [6:0]  bucket_q;
+    reg         infinity_q;
     reg         below_q;
     reg         x_below_q;
     reg  [31:0] drop_count_q;
@@ -79,9 +80,13 @@
         end
     end
 
+    // Bit 7 of beat 0 marks a point at infinity. The flag loads with the
+    // bucket index and holds to the record's end.
     always @(posedge clk) begin
-        if (beat_valid_q & (beat_q == 4'd0))
-            bucket_q <= data_q[6:0];
+        if (beat_valid_q & (beat_q == 4'd0)) begin
+            bucket_q   <= data_q[6:0];
+            infinity_q <= data_q[7];
+        end
     end
 
     // -------------------------------------------------------------------------
@@ -111,15 +116,19 @@
             x_below_q <= word_below;
     end
 
+    // A record at infinity is dropped like one out of range, but only a
+    // record out of range and not at infinity counts in DROPS.
+    wire in_range = x_below_q & word_below;
+
     assign record_done = last_settle;
-    assign record_dropped = ~(x_below_q & word_below);
+    assign record_dropped = ~in_range | infinity_q;
     assign record_bucket = bucket_q;
     assign mid_record = (count_q != 4'd0) | last_settle;
 
     always @(posedge clk) begin
         if (rst)
             drop_count_q <= 32'd0;
-        else if (record_done & record_dropped)
+        else if (record_done & ~in_range & ~infinity_q)
             drop_count_q <= drop_count_q + 32'd1;
     end
 
