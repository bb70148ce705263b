--- a/rtl/xmux_config.v
+++ b/rtl/xmux_config.v
@@ -19,6 +19,7 @@
     output wire [47:0]  delay_next,
     output reg  [5:0]   sector_clear,
     output reg  [5:0]   sector_block,
+    output reg  [5:0]   count_off,
     output reg          resync,
     output wire         reply_valid,
     output wire [31:0]  reply_word
@@ -28,6 +29,7 @@
     localparam [2:0] DELAY    = 3'd1;
     localparam [2:0] ENABLES  = 3'd2;
     localparam [2:0] COUNTER  = 3'd3;
+    localparam [2:0] SECTORS  = 3'd4;
 
     reg          word_valid;
     reg  [12:0]  word_header;
@@ -36,6 +38,7 @@
     reg          enables_set;
     reg  [239:0] counters;
     reg  [47:0]  delay;
+    reg  [5:0]   sector_off;
 
     // read pipeline: quad address out, then quad data back
     reg          read2_valid;
@@ -75,6 +78,7 @@
     wire [63:0]  delay_padded;
     wire [7:0]   delay_now;
     wire         delay_changed;
+    wire [5:0]   off_next;
     wire [3:0]   top_index;
     wire [255:0] counters_padded;
     wire [15:0]  top_value;
@@ -117,6 +121,7 @@
     assign address_ok = ((target == GEOMETRY) && (lane < 4'd12))
                       | ((target == DELAY) && (address < 8'd6))
                       | ((target == ENABLES) && (address == 8'd0))
+                      | ((target == SECTORS) && (address == 8'd0))
                       | (target == COUNTER);
 
     assign error = word_valid & ((operation == 2'b11)
@@ -135,6 +140,11 @@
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
@@ -163,8 +173,8 @@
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
@@ -173,6 +183,19 @@
         end
     endgenerate
 
+    // The allocators leave a disabled sector's drops out of their counts.
+    // A drop reaches an allocator's count registers a cycle after the
+    // allocation, and count_off follows the enables by that cycle.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sector_off <= 6'd0;
+            count_off <= 6'd0;
+        end else begin
+            sector_off <= off_next;
+            count_off <= sector_off;
+        end
+    end
+
     // lane enables, resync, quad ports. The quad ports leave from registers.
     // Reset clears the lane enables like every register, and the first
     // cycle after reset sets them to their reset value of all ones, long
@@ -277,6 +300,7 @@
         case (target)
             DELAY:   local_value = {8'd0, delay_now};
             ENABLES: local_value = {4'd0, lane_en};
+            SECTORS: local_value = {10'd0, ~sector_off};
             default: local_value = counter_defined ? top_value : 16'd0;
         endcase
     end
@@ -295,7 +319,7 @@
     always @(posedge clk) begin
         if (read_accept) begin
             read2_header <= {target, address};
-            read2_local <= (target == DELAY) | (target == ENABLES) | ((target == COUNTER) & (address >= 8'd48));
+            read2_local <= (target == DELAY) | (target == ENABLES) | (target == SECTORS) | ((target == COUNTER) & (address >= 8'd48));
             read2_quad <= (target == GEOMETRY) ? lane[3:2] : address[5:4];
             read2_value <= local_value;
         end
--- a/rtl/xmux_allocator.v
+++ b/rtl/xmux_allocator.v
@@ -7,6 +7,7 @@
     input  wire        next_rd1,
     input  wire [7:0]  delay_next,
     input  wire        sector_clear,
+    input  wire        count_off,
     input  wire        first_valid,
     input  wire [31:0] first_word,
     input  wire [6:0]  first_distance,
@@ -383,7 +384,8 @@
     // flags of the crossing that the sequencer reads in this cycle
     assign emit_flags = table_read[4*read_distance +: 4];
 
-    // drop counts, summed a cycle after the drops
+    // drop counts, summed a cycle after the drops; none while the sector is
+    // disabled
     reg [3:0] outside_q;
     reg [1:0] full_q;
     reg [1:0] late_q;
@@ -399,8 +401,8 @@
             outside_q <= outside_count;
             full_q <= {b_full, a_full};
             late_q <= {b_drop & ~b_full, a_drop & ~a_full};
-            full_count <= {3'd0, full_q[0]} + {3'd0, full_q[1]};
-            late_count <= outside_q + {3'd0, late_q[0]} + {3'd0, late_q[1]};
+            full_count <= count_off ? 4'd0 : {3'd0, full_q[0]} + {3'd0, full_q[1]};
+            late_count <= count_off ? 4'd0 : outside_q + {3'd0, late_q[0]} + {3'd0, late_q[1]};
         end
     end
 
--- a/rtl/pickerel_xmux.v
+++ b/rtl/pickerel_xmux.v
@@ -154,6 +154,7 @@
     wire [47:0]  delay_next;
     wire [5:0]   sector_clear;
     wire [5:0]   sector_block;
+    wire [5:0]   count_off;
     wire         resync;
     wire         reply_valid;
     wire [31:0]  reply_word;
@@ -943,6 +944,7 @@
         .next_rd1           (next_rd1),
         .delay_next         (delay_next[7:0]),
         .sector_clear       (sector_clear[0]),
+        .count_off          (count_off[0]),
         .first_valid        (first_valid[0]),
         .first_word         (first_word[31:0]),
         .first_distance     (first_distance[6:0]),
@@ -973,6 +975,7 @@
         .next_rd1           (next_rd1),
         .delay_next         (delay_next[15:8]),
         .sector_clear       (sector_clear[1]),
+        .count_off          (count_off[1]),
         .first_valid        (first_valid[1]),
         .first_word         (first_word[63:32]),
         .first_distance     (first_distance[13:7]),
@@ -1003,6 +1006,7 @@
         .next_rd1           (next_rd1),
         .delay_next         (delay_next[23:16]),
         .sector_clear       (sector_clear[2]),
+        .count_off          (count_off[2]),
         .first_valid        (first_valid[2]),
         .first_word         (first_word[95:64]),
         .first_distance     (first_distance[20:14]),
@@ -1033,6 +1037,7 @@
         .next_rd1           (next_rd1),
         .delay_next         (delay_next[31:24]),
         .sector_clear       (sector_clear[3]),
+        .count_off          (count_off[3]),
         .first_valid        (first_valid[3]),
         .first_word         (first_word[127:96]),
         .first_distance     (first_distance[27:21]),
@@ -1063,6 +1068,7 @@
         .next_rd1           (next_rd1),
         .delay_next         (delay_next[39:32]),
         .sector_clear       (sector_clear[4]),
+        .count_off          (count_off[4]),
         .first_valid        (first_valid[4]),
         .first_word         (first_word[159:128]),
         .first_distance     (first_distance[34:28]),
@@ -1093,6 +1099,7 @@
         .next_rd1           (next_rd1),
         .delay_next         (delay_next[47:40]),
         .sector_clear       (sector_clear[5]),
+        .count_off          (count_off[5]),
         .first_valid        (first_valid[5]),
         .first_word         (first_word[191:160]),
         .first_distance     (first_distance[41:35]),
@@ -1408,6 +1415,7 @@
         .delay_next         (delay_next),
         .sector_clear       (sector_clear),
         .sector_block       (sector_block),
+        .count_off          (count_off),
         .resync             (resync),
         .reply_valid        (reply_valid),
         .reply_word         (reply_word)
