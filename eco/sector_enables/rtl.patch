--- a/rtl/xmux_config.v
+++ b/rtl/xmux_config.v
@@ -28,6 +28,7 @@
     localparam [2:0] DELAY    = 3'd1;
     localparam [2:0] ENABLES  = 3'd2;
     localparam [2:0] COUNTER  = 3'd3;
+    localparam [2:0] SECTORS  = 3'd4;
 
     reg          word_valid;
     reg  [12:0]  word_header;
@@ -36,6 +37,9 @@
     reg          enables_set;
     reg  [239:0] counters;
     reg  [47:0]  delay;
+    reg  [5:0]   sector_off;
+    reg  [5:0]   off_count1;
+    reg  [5:0]   off_count2;
 
     // read pipeline: quad address out, then quad data back
     reg          read2_valid;
@@ -75,6 +79,7 @@
     wire [63:0]  delay_padded;
     wire [7:0]   delay_now;
     wire         delay_changed;
+    wire [5:0]   off_next;
     wire [3:0]   top_index;
     wire [255:0] counters_padded;
     wire [15:0]  top_value;
@@ -117,6 +122,7 @@
     assign address_ok = ((target == GEOMETRY) && (lane < 4'd12))
                       | ((target == DELAY) && (address < 8'd6))
                       | ((target == ENABLES) && (address == 8'd0))
+                      | ((target == SECTORS) && (address == 8'd0))
                       | (target == COUNTER);
 
     assign error = word_valid & ((operation == 2'b11)
@@ -135,6 +141,11 @@
     assign delay_changed = write & (target == DELAY) & (clamped != delay_now);
     assign delay_next = advance ? delay_set : delay;
 
+    // sector enables, stored inverted so that reset enables every sector.
+    // A disabled sector's clear is held; a 1-to-0 change also blocks the
+    // sequencer's read, as a delay write does.
+    assign off_next = (write && (target == SECTORS)) ? ~data[5:0] : sector_off;
+
     // a sector's grants wait from its delay write until the end of the first
     // cycle of the window in which the new delay starts, so that no word is
     // queued against the old delay
@@ -163,8 +174,8 @@
                     sector_clear[d] <= 1'b0;
                     sector_block[d] <= 1'b0;
                 end else begin
-                    sector_clear[d] <= selected;
-                    sector_block[d] <= selected | (sector_block[d] & ~window_first);
+                    sector_clear[d] <= selected | off_next[d];
+                    sector_block[d] <= selected | (off_next[d] & ~sector_off[d]) | (sector_block[d] & ~window_first);
                     if (selected) begin
                         delay_set[8*d +: 8] <= clamped;
                     end
@@ -173,6 +184,18 @@
         end
     endgenerate
 
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sector_off <= 6'd0;
+            off_count1 <= 6'd0;
+            off_count2 <= 6'd0;
+        end else begin
+            sector_off <= off_next;
+            off_count1 <= sector_off;
+            off_count2 <= off_count1;
+        end
+    end
+
     // lane enables, resync, quad ports. The quad ports leave from registers.
     // Reset clears the lane enables like every register, and the first
     // cycle after reset sets them to their reset value of all ones, long
@@ -215,15 +238,17 @@
         end
     end
 
-    // top counters: 48 + 2S full, 48 + 2S + 1 late, 60, 61, 62
+    // top counters: 48 + 2S full, 48 + 2S + 1 late, 60, 61, 62. A sector's
+    // drops reach the counters two cycles after its allocation; a disabled
+    // sector's are not counted.
     assign top_index = address[3:0];
 
     genvar c;
 
     generate
         for (c = 0; c < 6; c = c + 1) begin : g_sector_increment
-            assign increment[8*c +: 4] = full_count[4*c +: 4];
-            assign increment[8*c + 4 +: 4] = late_count[4*c +: 4];
+            assign increment[8*c +: 4] = off_count2[c] ? 4'd0 : full_count[4*c +: 4];
+            assign increment[8*c + 4 +: 4] = off_count2[c] ? 4'd0 : late_count[4*c +: 4];
         end
     endgenerate
 
@@ -277,6 +302,7 @@
         case (target)
             DELAY:   local_value = {8'd0, delay_now};
             ENABLES: local_value = {4'd0, lane_en};
+            SECTORS: local_value = {10'd0, ~sector_off};
             default: local_value = counter_defined ? top_value : 16'd0;
         endcase
     end
@@ -295,7 +321,7 @@
     always @(posedge clk) begin
         if (read_accept) begin
             read2_header <= {target, address};
-            read2_local <= (target == DELAY) | (target == ENABLES) | ((target == COUNTER) & (address >= 8'd48));
+            read2_local <= (target == DELAY) | (target == ENABLES) | (target == SECTORS) | ((target == COUNTER) & (address >= 8'd48));
             read2_quad <= (target == GEOMETRY) ? lane[3:2] : address[5:4];
             read2_value <= local_value;
         end
