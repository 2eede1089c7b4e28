--- a/rtl/rs_chien_forney.sv
+++ b/rtl/rs_chien_forney.sv
@@ -66,6 +66,7 @@
     logic [1:0]      superframe;
     logic [7:0]      position;
     logic [3:0]      root_count;
+    logic            sync_root;
     logic            load;
     logic            searching;
     logic [7:0]      last_position;
@@ -242,6 +243,7 @@
         if (!rst_n) begin
             phase         <= IDLE;
             root_count    <= 4'd0;
+            sync_root     <= 1'b0;
             sum_valid     <= 1'b0;
             inverse_valid <= 1'b0;
             entry_count   <= 5'd0;
@@ -259,6 +261,14 @@
                 root_count <= 4'd0;
             end
 
+            // Flag a root at byte 0 of a data codeword. The decoder supplies that byte as 0x47
+            // itself, so such a root can only be a miscorrection and the codeword is failed.
+            if (push && data_codeword && (inverse_position == 8'd0)) begin
+                sync_root <= 1'b1;
+            end else if (load) begin
+                sync_root <= 1'b0;
+            end
+
             if (push && !error_pop) begin
                 entry_count <= entry_count + 5'd1;
             end else if (error_pop && !push) begin
@@ -294,7 +304,7 @@
     end
 
     assign result_valid      = (phase == HOLD);
-    assign result_success    = ({1'b0, root_count} == length);
+    assign result_success    = ({1'b0, root_count} == length) && !sync_root;
     assign result_count      = root_count;
     assign result_data       = data_codeword;
     assign result_slot       = slot;
