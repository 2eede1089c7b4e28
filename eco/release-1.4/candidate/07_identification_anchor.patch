diff -ruN a/rtl/carrier_recovery.sv b/rtl/carrier_recovery.sv
--- a/rtl/carrier_recovery.sv	2026-12-24 09:18:04.276641974 +0000
+++ b/rtl/carrier_recovery.sv	2026-12-24 09:26:27.763669234 +0000
@@ -10,6 +10,7 @@
     input  logic [15:0] in_tag,
     /* verilator lint_on UNUSEDSIGNAL */
     input  logic [6:0]  frame_fields,
+    input  logic        superframe_word_seen,
     output logic        out_valid,
     output logic [7:0]  out_i,
     output logic [7:0]  out_q,
@@ -61,6 +62,7 @@
 
     localparam logic [14:0] PRBS_SEED = 15'b100101010000000;
     localparam logic [31:0] SYNC_WORD = 32'h1ACFFC1D;
+    localparam logic [31:0] SUPERFRAME_PADDED = {20'h72B4D, 12'b0};
     localparam logic [4:0] APPLY_INDEX = 5'd15;
     localparam logic [4:0] REFERENCE_INDEX = 5'd16;
     localparam logic [4:0] INDEX_LIMIT = 5'd17;
@@ -284,10 +286,16 @@
     logic [4:0] data_index;
     logic       apply;
     logic       capture_reference;
+    logic       reference_middle_pending;
+    logic       estimate_armed;
+    logic       estimate_apply;
 
     assign data_index = previous_input_data ? data_count : '0;
-    assign apply = in_valid && input_data && data_index == APPLY_INDEX && armed;
     assign capture_reference = in_valid && input_data && data_index == REFERENCE_INDEX;
+    // Apply the lock frame's frequency estimate at a data symbol that does not change the frequency
+    // while the reference phase reads it
+    assign estimate_apply = in_valid && input_data && estimate_armed && !capture_reference && !reference_middle_pending;
+    assign apply = in_valid && input_data && data_index == APPLY_INDEX && armed || estimate_apply;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -478,7 +486,6 @@
     logic [HIGH_BITS - 1:0]   reference_high;
     logic                     low_borrow;
     logic                     middle_borrow;
-    logic                     reference_middle_pending;
     logic                     reference_high_pending;
     logic                     reference_low_clk;
     logic                     reference_middle_clk;
@@ -530,23 +537,30 @@
         reference_high <= input_high + ~reference_offset[PHASE_BITS - 1:UPPER] + HIGH_BITS'(!middle_borrow);
     end
 
-    // Follow the sync symbols of a frame that opens with no burst measured since the last restart.
-    // Their sync word gives the carrier estimate that derotates the frame's header.
+    // Follow the sync and identification symbols of a frame that opens with no burst measured since
+    // the last restart. They give the carrier estimate that derotates the frame's header and starts
+    // the loop's frequency.
     logic       burst_measured;
     logic [4:0] sync_count;
     logic [4:0] sync_index;
+    logic       header_field;
     logic       header_pending;
     logic       header_symbol;
     logic       header_half_end;
+    logic       identification_load;
     logic [13:0] header_phase;
     logic       header_ready;
     logic       header_load;
 
     assign sync_index = header_start ? '0 : sync_count;
-    assign header_symbol = in_valid && input_kind == KIND_SYNC && (header_start ? !burst_measured : header_pending);
-    assign header_half_end = header_symbol && sync_index[3:0] == 4'd15;
+    assign header_field = input_kind == KIND_SYNC || input_kind == KIND_IDENTIFICATION;
+    assign header_symbol = in_valid && header_field && (header_start ? !burst_measured : header_pending);
+    assign header_half_end = header_symbol && input_kind == KIND_SYNC && sync_index[3:0] == 4'd15;
+    // Measure the identification sum at the first data symbol, which brings frame_sync's decision
+    assign identification_load = block_head && header_pending;
 
-    // Sum the burst symbols, and the sync symbols of such a header in two halves of 16
+    // Sum the burst symbols, and the header's sync symbols in two halves of 16 and its 20
+    // identification symbols
     logic [14:0]       prbs;
     logic [14:0]       prbs_state;
     logic              prbs_reload;
@@ -570,8 +584,17 @@
     assign predict = burst_symbol && burst_index == 2'd1;
     assign prbs_state = prbs_reload ? PRBS_SEED : prbs;
     assign burst_bit = prbs_state[1] ^ prbs_state[0];
-    assign weight_bit = header_symbol ? SYNC_WORD[~sync_index] : burst_bit;
-    assign sum_start = header_symbol ? sync_index[3:0] == '0 : burst_index == 2'd0;
+    always_comb begin
+        weight_bit = burst_bit;
+        sum_start = burst_index == 2'd0;
+        if (header_symbol && input_kind == KIND_SYNC) begin
+            weight_bit = SYNC_WORD[~sync_index];
+            sum_start = sync_index[3:0] == '0;
+        end else if (header_symbol) begin
+            weight_bit = SUPERFRAME_PADDED[~sync_index];
+            sum_start = sync_index == '0;
+        end
+    end
     // Negate by inversion and carry in, so that the sum takes one adder
     assign term_i = 13'(signed'(in_i)) ^ {13{weight_bit}};
     assign term_q = 13'(signed'(in_q)) ^ {13{weight_bit}};
@@ -609,13 +632,14 @@
         burst_q <= sum_q;
     end
 
-    // Count the sync symbols, and note whether a burst has been measured since the last restart
+    // Count the sync symbols and then the identification symbols, and note whether a burst has
+    // been measured since the last restart
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sync_count <= '0;
             burst_measured <= 1'b0;
         end else begin
-            if (in_valid && input_kind == KIND_SYNC) begin
+            if (in_valid && header_field) begin
                 sync_count <= sync_index + 5'd1;
             end
             if (input_restart) begin
@@ -675,8 +699,8 @@
         predicted <= {input_high + half_frequency[PHASE_BITS - 1:UPPER] + HIGH_BITS'(predict_middle_carry), predicted_low};
     end
 
-    // Find the angle of a burst or of a sync half in 2^-14 turn. A sync half sums 16 symbols, so
-    // x and y are two bits wider than a burst needs.
+    // Find the angle of a burst or of a header sum in 2^-14 turn. A header sum adds up to 20
+    // symbols, so x and y are two bits wider than a burst needs.
     logic signed [13:0] cordic_x;
     logic signed [13:0] cordic_y;
     logic [13:0]        cordic_z;
@@ -687,13 +711,16 @@
     logic               cordic_run;
     logic               cordic_header;
     logic               cordic_second;
+    logic               cordic_identification;
+    logic               cordic_turn;
     logic               cordic_clk;
 
-    assign cordic_load = burst_end || header_half_end;
+    assign cordic_load = burst_end || header_half_end || identification_load;
     assign cordic_run = loop_state == FOLD || loop_state == ROTATE;
     assign shifted_x = cordic_x >>> cordic_step;
     assign shifted_y = cordic_y >>> cordic_step;
-    // Start the second sync half at minus the first half's angle, so that it ends as their difference
+    // Start the second sync half at minus the first half's angle, so that it ends as their
+    // difference, and the identification sum at minus the W1 phase
     assign cordic_base = cordic_header ? (cordic_second ? header_phase : '0) : predicted;
 
     clock_gate cordic_gate (
@@ -705,10 +732,13 @@
 
     always_ff @(posedge cordic_clk) begin
         if (cordic_load) begin
-            cordic_x <= 14'(sum_i);
-            cordic_y <= 14'(sum_q);
-            cordic_header <= header_half_end;
-            cordic_second <= sync_index[4];
+            cordic_x <= identification_load ? 14'(burst_i) : 14'(sum_i);
+            cordic_y <= identification_load ? 14'(burst_q) : 14'(sum_q);
+            cordic_header <= header_half_end || identification_load;
+            cordic_second <= sync_index[4] || identification_load;
+            cordic_identification <= identification_load;
+            // Turn the identification sum by half a turn where frame_sync saw the complement of W2
+            cordic_turn <= identification_load && !superframe_word_seen;
         end else if (loop_state == FOLD) begin
             // Fold into the right half plane, and start the angle at minus the prediction, so that it
             // ends as the phase error. The prediction is written two cycles after burst symbol 1.
@@ -716,8 +746,8 @@
                 cordic_x <= -cordic_x;
                 cordic_y <= -cordic_y;
             end
-            cordic_z <= -cordic_base ^ {cordic_x[13], 13'b0};
-        end else if (cordic_y[11]) begin
+            cordic_z <= -cordic_base ^ {cordic_x[13] ^ cordic_turn, 13'b0};
+        end else if (cordic_y[13]) begin
             cordic_x <= cordic_x - shifted_y;
             cordic_y <= cordic_y + shifted_x;
             cordic_z <= cordic_z - arctangent(cordic_step);
@@ -728,56 +758,74 @@
         end
     end
 
-    // Take the header phase at symbol 0 and its slope from the two sync halves, whose centres are
-    // symbols 7.5 and 23.5. The phase is the first angle less 15/32 of the difference, added as
-    // minus a half and plus a 32nd in two cycles, and the slope is the difference over 16.
-    logic signed [13:0]             header_difference;
+    // Take the W1 phase at symbol 15.5 from the two sync halves, centred on symbols 7.5 and 23.5.
+    // The identification angle from there to symbol 181.5 is 166 times the rotation a symbol,
+    // less than half a turn over the pull-in range. The rate (span x 128 / 166 in 2^-21 turn a
+    // symbol) is summed as 3/4 + 1/64 + 1/256 + 1/512 of the span, and the phase at symbol 0 is the
+    // W1 phase less 15.5 x rate / 128, added as minus an 8th and plus a 256th.
+    logic signed [13:0]             header_span;
+    logic signed [13:0]             rate_coarse;
+    logic signed [13:0]             rate_fine;
+    logic signed [4:0]              rate_finest;
+    logic signed [13:0]             header_rate;
     logic signed [SLOPE_BITS - 1:0] header_slope;
-    logic [13:0]                    header_term;
     logic                           header_angle;
-    logic                           header_subtract;
-    logic                           header_correct;
+    logic [3:0]                     estimate_step;
+    logic                           estimate_write;
 
-    assign header_term = header_subtract ? ~14'(header_difference >>> 1) : 14'(header_difference >>> 5);
-    assign header_slope = header_difference[13:11] == 3'b000 || header_difference[13:11] == 3'b111
-                          ? SLOPE_BITS'(header_difference) << 8
-                          : {header_difference[13], {11{!header_difference[13]}}, 8'b0};
+    assign header_span = signed'(cordic_z);
+    assign header_slope = SLOPE_BITS'(header_rate) << 5;
+    assign estimate_write = estimate_step[2] && header_pending;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             header_angle <= 1'b0;
-            header_correct <= 1'b0;
+            estimate_step <= '0;
             header_pending <= 1'b0;
             header_ready <= 1'b0;
+            estimate_armed <= 1'b0;
         end else begin
             header_angle <= cordic_header && loop_state == ROTATE && cordic_step == CORDIC_LAST;
-            header_correct <= header_angle && cordic_second || header_correct && header_subtract;
+            estimate_step <= {estimate_step[2:0], header_angle && cordic_identification};
             if (input_restart) begin
                 header_pending <= 1'b0;
             end else if (frame_opens) begin
                 header_pending <= !burst_measured;
-            end else if (header_correct && !header_subtract) begin
+            end else if (estimate_step[3]) begin
                 header_pending <= 1'b0;
             end
-            if (header_correct && !header_subtract && header_pending) begin
+            if (estimate_step[3] && header_pending) begin
                 header_ready <= 1'b1;
             end else if (header_load) begin
                 header_ready <= 1'b0;
             end
+            if (input_restart || apply) begin
+                estimate_armed <= 1'b0;
+            end else if (estimate_write) begin
+                estimate_armed <= 1'b1;
+            end
         end
     end
 
     always_ff @(posedge clk) begin
-        if (header_angle) begin
-            header_subtract <= cordic_second;
-            if (cordic_second) begin
-                header_difference <= signed'(cordic_z);
-            end else begin
-                header_phase <= cordic_z;
-            end
-        end else if (header_correct) begin
-            header_subtract <= 1'b0;
-            header_phase <= header_phase + header_term + 14'(header_subtract);
+        if (header_angle && !cordic_second) begin
+            header_phase <= cordic_z;
+        end else if (header_angle && !cordic_identification) begin
+            header_phase <= header_phase + 14'(header_span >>> 1);
+        end else if (estimate_step[2]) begin
+            header_phase <= header_phase + ~14'(header_rate >>> 3) + 14'd1;
+        end else if (estimate_step[3]) begin
+            header_phase <= header_phase + 14'(header_rate >>> 8);
+        end
+        if (header_angle && cordic_identification) begin
+            rate_coarse <= header_span + ~(header_span >>> 2) + 14'sd1;
+            rate_fine <= (header_span >>> 6) + (header_span >>> 8);
+            rate_finest <= 5'(header_span >>> 9);
+        end
+        if (estimate_step[0]) begin
+            header_rate <= rate_coarse + rate_fine;
+        end else if (estimate_step[1]) begin
+            header_rate <= header_rate + 14'(rate_finest);
         end
     end
 
@@ -968,13 +1016,16 @@
 
     clock_gate frequency_pending_gate (
         .clk        (clk),
-        .enable     (loop_state == GAIN || loop_state == UPDATE),
+        .enable     (loop_state == GAIN || loop_state == UPDATE || estimate_write),
         .test_enable(scan_en),
         .gated_clk  (frequency_pending_clk)
     );
 
+    // Take the lock frame's estimate as the new frequency, while the loop is idle
     always_ff @(posedge frequency_pending_clk) begin
-        if (loop_state == GAIN) begin
+        if (estimate_write) begin
+            frequency_pending <= FREQUENCY_BITS'(header_rate) << 5;
+        end else if (loop_state == GAIN) begin
             {frequency_carry, frequency_pending[HALF_BITS - 1:0]} <= {1'b0, frequency_extended[HALF_BITS - 1:0]} + {1'b0, frequency_step[HALF_BITS - 1:0]};
         end else if (frequency_over) begin
             frequency_pending <= FREQUENCY_MAX[FREQUENCY_BITS - 1:0];
@@ -990,13 +1041,15 @@
     // exact. Each part of the correction is ready by the state that adds it.
     clock_gate step_gate (
         .clk        (clk),
-        .enable     (loop_state == GAIN || loop_state == UPDATE || step_high_pending),
+        .enable     (loop_state == GAIN || loop_state == UPDATE || step_high_pending || estimate_write),
         .test_enable(scan_en),
         .gated_clk  (step_clk)
     );
 
     always_ff @(posedge step_clk) begin
-        if (loop_state == GAIN) begin
+        if (estimate_write) begin
+            corrected_step <= PHASE_BITS'(header_rate) << 5;
+        end else if (loop_state == GAIN) begin
             {step_carry, corrected_step[LOW_BITS - 1:0]} <= {1'b0, phase_correction[LOW_BITS - 1:0]} + {1'b0, frequency_wide[LOW_BITS - 1:0]};
         end else if (loop_state == UPDATE) begin
             {step_carry, corrected_step[UPPER - 1:LOW_BITS]} <= {1'b0, phase_correction[UPPER - 1:LOW_BITS]} + {1'b0, frequency_wide[UPPER - 1:LOW_BITS]}
@@ -1034,9 +1087,10 @@
                     end
                 end
             end
+            // Drop an update left from before the restart, so that it cannot replace the estimate
             if (loop_state == UPDATE) begin
                 armed <= 1'b1;
-            end else if (apply) begin
+            end else if (apply || estimate_write) begin
                 armed <= 1'b0;
             end
             if (update_load) begin
@@ -1045,6 +1099,7 @@
                 next_valid <= 1'b0;
             end
             assert (!(apply && loop_state != IDLE)) else $error("carrier_recovery: update applied before it was ready");
+            assert (!(burst_end && estimate_armed)) else $error("carrier_recovery: burst measured before the frequency estimate was applied");
         end
     end
 
@@ -1198,7 +1253,7 @@
                 end
             end
             assert (!(output_load && loop_state != IDLE)) else $error("carrier_recovery: block started before its burst was measured");
-            assert (!(read_valid && output_header && header_pending)) else $error("carrier_recovery: header left before its sync word was measured");
+            assert (!(read_valid && output_header && header_pending)) else $error("carrier_recovery: header left before its estimate was ready");
         end
     end
 
diff -ruN a/rtl/frame_sync.sv b/rtl/frame_sync.sv
--- a/rtl/frame_sync.sv	2026-12-24 09:18:04.273695409 +0000
+++ b/rtl/frame_sync.sv	2026-12-24 09:25:37.097891747 +0000
@@ -11,6 +11,7 @@
     output logic [7:0]  out_q,
     output logic [15:0] out_tag,
     output logic [6:0]  frame_fields,
+    output logic        superframe_word_seen,
     input  logic        tmcc_valid,
     /* verilator lint_off UNUSEDSIGNAL */
     input  logic [7:0]  tmcc_data,
@@ -624,6 +625,16 @@
         end
     end
 
+    // Keep the last identification decision for carrier_recovery, which takes it with the first
+    // symbol after the field
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            superframe_word_seen <= 1'b0;
+        end else if (decide) begin
+            superframe_word_seen <= first_frame;
+        end
+    end
+
     assign frame_lock = mode == LOCKED;
 
     // The position is decided at symbol 192, after the first sync symbol has left. These fields
diff -ruN a/rtl/vitrel_dem.sv b/rtl/vitrel_dem.sv
--- a/rtl/vitrel_dem.sv	2026-12-24 09:18:04.260384263 +0000
+++ b/rtl/vitrel_dem.sv	2026-12-24 09:25:37.093382500 +0000
@@ -152,6 +152,7 @@
     logic [7:0]  framed_q;
     logic [15:0] framed_tag;
     logic [6:0]  frame_fields;
+    logic        superframe_word_seen;
     logic        derotated_valid;
     logic [7:0]  derotated_i;
     logic [7:0]  derotated_q;
@@ -181,6 +182,7 @@
         .out_q          (framed_q),
         .out_tag        (framed_tag),
         .frame_fields   (frame_fields),
+        .superframe_word_seen(superframe_word_seen),
         .tmcc_valid     (tmcc_valid),
         .tmcc_data      (tmcc_data),
         .tmcc_index     (tmcc_index),
@@ -203,6 +205,7 @@
         .in_q        (framed_q),
         .in_tag      (framed_tag),
         .frame_fields(frame_fields),
+        .superframe_word_seen(superframe_word_seen),
         .out_valid   (derotated_valid),
         .out_i       (derotated_i),
         .out_q       (derotated_q),
