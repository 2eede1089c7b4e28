--- a/rtl/frame_sync.sv	2026-12-24 07:24:29.830078051 +0000
+++ b/rtl/frame_sync.sv	2026-12-24 07:29:20.184703638 +0000
@@ -353,27 +353,40 @@
     // Correlate the header words coherently
     logic               header_clk;
     logic               header_load;
-    logic signed [13:0] sync_i;
-    logic signed [13:0] sync_q;
-    logic signed [13:0] sync_base_i;
-    logic signed [13:0] sync_base_q;
+    logic signed [13:0] reference_i;
+    logic signed [13:0] reference_q;
+    logic signed [13:0] reference_base_i;
+    logic signed [13:0] reference_base_q;
+    logic signed [13:0] reference_term_i;
+    logic signed [13:0] reference_term_q;
+    logic               reference_carry;
     logic signed [13:0] sync_term_i;
     logic signed [13:0] sync_term_q;
     logic signed [13:0] identification;
     logic signed [13:0] identification_base;
     logic signed [8:0]  pair_term_i;
     logic signed [8:0]  pair_term_q;
-    logic signed [8:0]  identification_pair;
+    logic signed [8:0]  projection;
+    logic               projection_carry;
     logic signed [13:0] identification_term;
     logic               identification_carry;
-    logic [14:0]        magnitude_i;
-    logic [14:0]        magnitude_q;
+    logic               symbol_negative;
+    logic signed [11:0] step_term_i;
+    logic signed [11:0] step_term_q;
+    logic signed [11:0] leak_i;
+    logic signed [11:0] leak_q;
+    logic signed [11:0] step_i;
+    logic signed [11:0] step_q;
+    logic [10:0]        magnitude_i;
+    logic [10:0]        magnitude_q;
     logic               use_i;
     logic               use_q;
-    logic [14:0]        held_magnitude_i;
-    logic [14:0]        held_magnitude_q;
-    logic [14:0]        scaled_magnitude_i;
-    logic [14:0]        scaled_magnitude_q;
+    logic [10:0]        held_magnitude_i;
+    logic [10:0]        held_magnitude_q;
+    logic [13:0]        scaled_magnitude_i;
+    logic [13:0]        scaled_magnitude_q;
+    logic               held_negative_i;
+    logic               held_negative_q;
     logic               reference_use_i;
     logic               reference_use_q;
     logic               reference_negative_i;
@@ -384,8 +397,6 @@
     logic               sync_seen;
     logic               first_frame;
 
-    assign sync_base_i = count_first ? '0 : sync_i;
-    assign sync_base_q = count_first ? '0 : sync_q;
     assign identification_base = count_first ? '0 : identification;
 
     // Negate by inversion and carry in, so that each sum takes one adder
@@ -397,14 +408,24 @@
     // accumulator and flips with the sign, because the negated pair needs a carry of its own.
     assign pair_term_i = reference_use_i ? 9'(signed'(symbol_i3 ^ {8{reference_negative_i}})) : '0;
     assign pair_term_q = reference_use_q ? 9'(signed'(symbol_q3 ^ {8{reference_negative_q}})) : '0;
-    assign identification_term = 14'(signed'(identification_pair ^ {9{superframe_bit}}));
-    assign identification_carry = superframe_bit ^ (reference_use_q && reference_negative_q);
+    assign identification_term = 14'(signed'(projection ^ {9{superframe_bit}}));
+    assign identification_carry = superframe_bit ^ projection_carry;
 
     always_ff @(posedge detect_clk) begin
-        identification_pair <= pair_term_i + pair_term_q + 9'(reference_use_i && reference_negative_i);
+        projection <= pair_term_i + pair_term_q + 9'(reference_use_i && reference_negative_i);
+        projection_carry <= reference_use_q && reference_negative_q;
     end
 
-    assign header_load = valid4 && tracking && (field == KIND_SYNC || field == KIND_IDENTIFICATION);
+    // Decide the BPSK symbol by the sign of its projection and weigh it into the reference by 1/8.
+    // The step leaves out the carry of the leak's negation, which the reference adds.
+    assign symbol_negative = projection[8];
+    assign step_term_i = 12'(signed'(symbol_i4 ^ {8{symbol_negative}}));
+    assign step_term_q = 12'(signed'(symbol_q4 ^ {8{symbol_negative}}));
+    assign leak_i = ~12'(reference_i >>> 3);
+    assign leak_q = ~12'(reference_q >>> 3);
+
+    assign header_load = valid4 && tracking
+                         && (field == KIND_SYNC || field == KIND_IDENTIFICATION || (field == KIND_TMCC && !count_first));
 
     clock_gate header_gate (
         .clk        (clk),
@@ -413,23 +434,31 @@
         .gated_clk  (header_clk)
     );
 
+    // Sum W1, then track its direction through the TMCC and identification symbols
+    assign reference_base_i = field == KIND_SYNC && count_first ? '0 : reference_i;
+    assign reference_base_q = field == KIND_SYNC && count_first ? '0 : reference_q;
+    assign reference_term_i = field == KIND_SYNC ? sync_term_i : 14'(step_i);
+    assign reference_term_q = field == KIND_SYNC ? sync_term_q : 14'(step_q);
+    assign reference_carry = field == KIND_SYNC ? sync_bit : 1'b1;
+
     always_ff @(posedge header_clk) begin
-        if (field == KIND_SYNC) begin
-            sync_i <= sync_base_i + sync_term_i + 14'(sync_bit);
-            sync_q <= sync_base_q + sync_term_q + 14'(sync_bit);
-        end else begin
+        reference_i <= reference_base_i + reference_term_i + 14'(reference_carry);
+        reference_q <= reference_base_q + reference_term_q + 14'(reference_carry);
+        if (field == KIND_IDENTIFICATION) begin
             identification <= identification_base + identification_term + 14'(identification_carry);
         end
     end
 
-    // Take the multiple of 45 degrees nearest to the sync correlation as reference
-    assign magnitude_i = 15'(sync_i[13] ? -sync_i : sync_i);
-    assign magnitude_q = 15'(sync_q[13] ? -sync_q : sync_q);
-    assign use_i = !(scaled_magnitude_i < (held_magnitude_q << 1));
-    assign use_q = !(scaled_magnitude_q < (held_magnitude_i << 1));
-
-    // Spread the choice over the first three TMCC symbols, one adder each
-    assign reference_load = valid4 && tracking && field == KIND_TMCC && field_count < 8'd3;
+    // Take the multiple of 45 degrees nearest to the reference
+    assign magnitude_i = reference_i[12:2] ^ {11{reference_i[13]}};
+    assign magnitude_q = reference_q[12:2] ^ {11{reference_q[13]}};
+    assign use_i = !(scaled_magnitude_i < (14'(held_magnitude_q) << 1));
+    assign use_q = !(scaled_magnitude_q < (14'(held_magnitude_i) << 1));
+
+    // Follow the reference at every header symbol. The direction comes two symbols after the
+    // reference, so each decision uses a reference four or five symbols old.
+    assign reference_load = valid4 && tracking
+                            && (field == KIND_SYNC || field == KIND_TMCC || field == KIND_IDENTIFICATION);
 
     clock_gate reference_gate (
         .clk        (clk),
@@ -438,33 +467,34 @@
         .gated_clk  (reference_clk)
     );
 
+    always_ff @(posedge reference_clk) begin
+        step_i <= step_term_i + leak_i + 12'(symbol_negative);
+        step_q <= step_term_q + leak_q + 12'(symbol_negative);
+    end
+
     always_ff @(posedge reference_clk or negedge rst_n) begin
         if (!rst_n) begin
             held_magnitude_i <= '0;
             held_magnitude_q <= '0;
             scaled_magnitude_i <= '0;
             scaled_magnitude_q <= '0;
+            held_negative_i <= 1'b0;
+            held_negative_q <= 1'b0;
             reference_use_i <= 1'b0;
             reference_use_q <= 1'b0;
             reference_negative_i <= 1'b0;
             reference_negative_q <= 1'b0;
         end else begin
-            case (field_count[1:0])
-                2'd0: begin
-                    held_magnitude_i <= magnitude_i;
-                    held_magnitude_q <= magnitude_q;
-                    reference_negative_i <= sync_i[13];
-                    reference_negative_q <= sync_q[13];
-                end
-                2'd1: begin
-                    scaled_magnitude_i <= (held_magnitude_i << 2) + held_magnitude_i;
-                    scaled_magnitude_q <= (held_magnitude_q << 2) + held_magnitude_q;
-                end
-                default: begin
-                    reference_use_i <= use_i;
-                    reference_use_q <= use_q;
-                end
-            endcase
+            held_magnitude_i <= magnitude_i;
+            held_magnitude_q <= magnitude_q;
+            scaled_magnitude_i <= (14'(magnitude_i) << 2) + 14'(magnitude_i);
+            scaled_magnitude_q <= (14'(magnitude_q) << 2) + 14'(magnitude_q);
+            held_negative_i <= reference_i[13];
+            held_negative_q <= reference_q[13];
+            reference_use_i <= use_i;
+            reference_use_q <= use_q;
+            reference_negative_i <= held_negative_i;
+            reference_negative_q <= held_negative_q;
         end
     end
 
