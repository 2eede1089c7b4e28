--- a/rtl/carrier_recovery.sv	2026-12-24 07:24:30.098330333 +0000
+++ b/rtl/carrier_recovery.sv	2026-12-24 07:32:33.954463418 +0000
@@ -60,6 +60,7 @@
     localparam logic [7:0] BLOCK_LAST = 8'd206;
 
     localparam logic [14:0] PRBS_SEED = 15'b100101010000000;
+    localparam logic [31:0] SYNC_WORD = 32'h1ACFFC1D;
     localparam logic [4:0] APPLY_INDEX = 5'd15;
     localparam logic [4:0] REFERENCE_INDEX = 5'd16;
     localparam logic [4:0] INDEX_LIMIT = 5'd17;
@@ -529,18 +530,36 @@
         reference_high <= input_high + ~reference_offset[PHASE_BITS - 1:UPPER] + HIGH_BITS'(!middle_borrow);
     end
 
-    // Sum the burst symbols
+    // Follow the sync symbols of a frame that opens with no burst measured since the last restart.
+    // Their sync word gives the carrier estimate that derotates the frame's header.
+    logic       burst_measured;
+    logic [4:0] sync_count;
+    logic [4:0] sync_index;
+    logic       header_pending;
+    logic       header_symbol;
+    logic       header_half_end;
+    logic [13:0] header_phase;
+    logic       header_ready;
+    logic       header_load;
+
+    assign sync_index = header_start ? '0 : sync_count;
+    assign header_symbol = in_valid && input_kind == KIND_SYNC && (header_start ? !burst_measured : header_pending);
+    assign header_half_end = header_symbol && sync_index[3:0] == 4'd15;
+
+    // Sum the burst symbols, and the sync symbols of such a header in two halves of 16
     logic [14:0]       prbs;
     logic [14:0]       prbs_state;
     logic              prbs_reload;
     logic              burst_bit;
+    logic              weight_bit;
+    logic              sum_start;
     logic [1:0]        burst_index;
-    logic signed [10:0] burst_i;
-    logic signed [10:0] burst_q;
-    logic signed [10:0] term_i;
-    logic signed [10:0] term_q;
-    logic signed [10:0] sum_i;
-    logic signed [10:0] sum_q;
+    logic signed [12:0] burst_i;
+    logic signed [12:0] burst_q;
+    logic signed [12:0] term_i;
+    logic signed [12:0] term_q;
+    logic signed [12:0] sum_i;
+    logic signed [12:0] sum_q;
     logic              predict;
     logic              burst_symbol;
     logic              burst_end;
@@ -551,11 +570,13 @@
     assign predict = burst_symbol && burst_index == 2'd1;
     assign prbs_state = prbs_reload ? PRBS_SEED : prbs;
     assign burst_bit = prbs_state[1] ^ prbs_state[0];
+    assign weight_bit = header_symbol ? SYNC_WORD[~sync_index] : burst_bit;
+    assign sum_start = header_symbol ? sync_index[3:0] == '0 : burst_index == 2'd0;
     // Negate by inversion and carry in, so that the sum takes one adder
-    assign term_i = 11'(signed'(in_i)) ^ {11{burst_bit}};
-    assign term_q = 11'(signed'(in_q)) ^ {11{burst_bit}};
-    assign sum_i = (burst_index == 2'd0 ? 11'sd0 : burst_i) + term_i + 11'(burst_bit);
-    assign sum_q = (burst_index == 2'd0 ? 11'sd0 : burst_q) + term_q + 11'(burst_bit);
+    assign term_i = 13'(signed'(in_i)) ^ {13{weight_bit}};
+    assign term_q = 13'(signed'(in_q)) ^ {13{weight_bit}};
+    assign sum_i = (sum_start ? 13'sd0 : burst_i) + term_i + 13'(weight_bit);
+    assign sum_q = (sum_start ? 13'sd0 : burst_q) + term_q + 13'(weight_bit);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -578,7 +599,7 @@
 
     clock_gate burst_gate (
         .clk        (clk),
-        .enable     (burst_symbol),
+        .enable     (burst_symbol || header_symbol),
         .test_enable(scan_en),
         .gated_clk  (burst_clk)
     );
@@ -588,6 +609,23 @@
         burst_q <= sum_q;
     end
 
+    // Count the sync symbols, and note whether a burst has been measured since the last restart
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sync_count <= '0;
+            burst_measured <= 1'b0;
+        end else begin
+            if (in_valid && input_kind == KIND_SYNC) begin
+                sync_count <= sync_index + 5'd1;
+            end
+            if (input_restart) begin
+                burst_measured <= 1'b0;
+            end else if (burst_end) begin
+                burst_measured <= 1'b1;
+            end
+        end
+    end
+
     // Predict the phase of the burst centre, half a symbol after burst symbol 1, one part a cycle
     logic [PHASE_BITS - 1:0]  half_frequency;
     /* verilator lint_off UNUSEDSIGNAL */
@@ -637,20 +675,26 @@
         predicted <= {input_high + half_frequency[PHASE_BITS - 1:UPPER] + HIGH_BITS'(predict_middle_carry), predicted_low};
     end
 
-    // Find the burst angle in 2^-14 turn
-    logic signed [11:0] cordic_x;
-    logic signed [11:0] cordic_y;
+    // Find the angle of a burst or of a sync half in 2^-14 turn. A sync half sums 16 symbols, so
+    // x and y are two bits wider than a burst needs.
+    logic signed [13:0] cordic_x;
+    logic signed [13:0] cordic_y;
     logic [13:0]        cordic_z;
-    logic signed [11:0] shifted_x;
-    logic signed [11:0] shifted_y;
+    logic [13:0]        cordic_base;
+    logic signed [13:0] shifted_x;
+    logic signed [13:0] shifted_y;
     logic               cordic_load;
     logic               cordic_run;
+    logic               cordic_header;
+    logic               cordic_second;
     logic               cordic_clk;
 
-    assign cordic_load = burst_end;
+    assign cordic_load = burst_end || header_half_end;
     assign cordic_run = loop_state == FOLD || loop_state == ROTATE;
     assign shifted_x = cordic_x >>> cordic_step;
     assign shifted_y = cordic_y >>> cordic_step;
+    // Start the second sync half at minus the first half's angle, so that it ends as their difference
+    assign cordic_base = cordic_header ? (cordic_second ? header_phase : '0) : predicted;
 
     clock_gate cordic_gate (
         .clk        (clk),
@@ -661,16 +705,18 @@
 
     always_ff @(posedge cordic_clk) begin
         if (cordic_load) begin
-            cordic_x <= 12'(sum_i);
-            cordic_y <= 12'(sum_q);
+            cordic_x <= 14'(sum_i);
+            cordic_y <= 14'(sum_q);
+            cordic_header <= header_half_end;
+            cordic_second <= sync_index[4];
         end else if (loop_state == FOLD) begin
             // Fold into the right half plane, and start the angle at minus the prediction, so that it
             // ends as the phase error. The prediction is written two cycles after burst symbol 1.
-            if (cordic_x[11]) begin
+            if (cordic_x[13]) begin
                 cordic_x <= -cordic_x;
                 cordic_y <= -cordic_y;
             end
-            cordic_z <= -predicted ^ {cordic_x[11], 13'b0};
+            cordic_z <= -cordic_base ^ {cordic_x[13], 13'b0};
         end else if (cordic_y[11]) begin
             cordic_x <= cordic_x - shifted_y;
             cordic_y <= cordic_y + shifted_x;
@@ -682,6 +728,59 @@
         end
     end
 
+    // Take the header phase at symbol 0 and its slope from the two sync halves, whose centres are
+    // symbols 7.5 and 23.5. The phase is the first angle less 15/32 of the difference, added as
+    // minus a half and plus a 32nd in two cycles, and the slope is the difference over 16.
+    logic signed [13:0]             header_difference;
+    logic signed [SLOPE_BITS - 1:0] header_slope;
+    logic [13:0]                    header_term;
+    logic                           header_angle;
+    logic                           header_subtract;
+    logic                           header_correct;
+
+    assign header_term = header_subtract ? ~14'(header_difference >>> 1) : 14'(header_difference >>> 5);
+    assign header_slope = header_difference[13:11] == 3'b000 || header_difference[13:11] == 3'b111
+                          ? SLOPE_BITS'(header_difference) << 8
+                          : {header_difference[13], {11{!header_difference[13]}}, 8'b0};
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            header_angle <= 1'b0;
+            header_correct <= 1'b0;
+            header_pending <= 1'b0;
+            header_ready <= 1'b0;
+        end else begin
+            header_angle <= cordic_header && loop_state == ROTATE && cordic_step == CORDIC_LAST;
+            header_correct <= header_angle && cordic_second || header_correct && header_subtract;
+            if (input_restart) begin
+                header_pending <= 1'b0;
+            end else if (frame_opens) begin
+                header_pending <= !burst_measured;
+            end else if (header_correct && !header_subtract) begin
+                header_pending <= 1'b0;
+            end
+            if (header_correct && !header_subtract && header_pending) begin
+                header_ready <= 1'b1;
+            end else if (header_load) begin
+                header_ready <= 1'b0;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (header_angle) begin
+            header_subtract <= cordic_second;
+            if (cordic_second) begin
+                header_difference <= signed'(cordic_z);
+            end else begin
+                header_phase <= cordic_z;
+            end
+        end else if (header_correct) begin
+            header_subtract <= 1'b0;
+            header_phase <= header_phase + header_term + 14'(header_subtract);
+        end
+    end
+
     // Compute the phase error and the next block's start phase and slope
     logic signed [11:0]             angle_error;
     logic signed [11:0]             phase_error;
@@ -717,6 +816,7 @@
     logic [2:0]                     bad_next;
     logic                           restart_pending;
     logic                           restart_now;
+    logic                           measuring;
     logic                           restart_late;
     logic                           error_load;
     logic                           update_load;
@@ -762,9 +862,10 @@
     assign good_next = error_small ? (good_run == LOCK_BURSTS ? LOCK_BURSTS : good_run + 5'd1) : '0;
     assign bad_next = error_small ? '0 : (bad_run == UNLOCK_BURSTS ? UNLOCK_BURSTS : bad_run + 3'd1);
 
-    // Hold back a restart that arrives while the angle is computed. The update belongs to
+    // Hold back a restart that arrives while a burst angle is computed. The update belongs to
     // an earlier symbol, so the restart must win over it.
-    assign restart_now = input_restart && loop_state != FOLD && loop_state != ROTATE && loop_state != ERROR;
+    assign measuring = (loop_state == FOLD || loop_state == ROTATE || loop_state == ERROR) && !cordic_header;
+    assign restart_now = input_restart && !measuring;
     assign restart_late = restart_pending && loop_state == GAIN;
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -786,14 +887,14 @@
                 ROTATE: begin
                     cordic_step <= cordic_step + 4'd1;
                     if (cordic_step == CORDIC_LAST) begin
-                        loop_state <= ERROR;
+                        loop_state <= cordic_header ? IDLE : ERROR;
                     end
                 end
                 ERROR: loop_state <= GAIN;
                 GAIN: loop_state <= UPDATE;
                 default: loop_state <= IDLE;
             endcase
-            if (input_restart && (loop_state == FOLD || loop_state == ROTATE || loop_state == ERROR)) begin
+            if (input_restart && measuring) begin
                 restart_pending <= 1'b1;
             end else if (loop_state == GAIN) begin
                 restart_pending <= 1'b0;
@@ -1052,6 +1153,7 @@
     assign output_data = output_kind == KIND_DATA;
     assign output_header = output_kind == KIND_SYNC && output_first;
     assign output_load = read_valid && output_data && !previous_output_data && next_valid;
+    assign header_load = read_valid && output_header && header_ready;
     assign slope_used = output_header ? SLOPE_BITS'(frequency) : output_slope;
 
     assign slope_wide = PHASE_BITS'(slope_used);
@@ -1079,6 +1181,13 @@
                     output_low_carry <= 1'b0;
                     output_middle_carry <= 1'b0;
                     output_slope <= next_slope;
+                end else if (header_load) begin
+                    output_low <= '0;
+                    output_middle <= {header_phase[3:0], 4'b0};
+                    output_high <= header_phase[13:4];
+                    output_low_carry <= 1'b0;
+                    output_middle_carry <= 1'b0;
+                    output_slope <= header_slope;
                 end else begin
                     // Keep each part's carry for the part above at the next symbol
                     {output_low_carry, output_low} <= {1'b0, output_low} + {1'b0, slope_wide[OUTPUT_LOW_BITS - 1:0]};
@@ -1089,6 +1198,7 @@
                 end
             end
             assert (!(output_load && loop_state != IDLE)) else $error("carrier_recovery: block started before its burst was measured");
+            assert (!(read_valid && output_header && header_pending)) else $error("carrier_recovery: header left before its sync word was measured");
         end
     end
 
