--- a/rtl/ring_interface.sv
+++ b/rtl/ring_interface.sv
@@ -33,25 +33,28 @@
         line_strobe <= {line_strobe[6:0], ring_in_strobe};
     end
 
-    // Detect a frame with header, address and data in stages 2, 1 and 0 after an idle cycle
+    // Detect a whole frame in stages 3 to 0 after an idle cycle. The access waits for the status
+    // byte, so that a burst cut short never starts one.
     logic       frame_arrived;
     logic       transfer_start;
-    logic [1:0] arrived_command;
+    logic [1:0] frame_command;
 
-    assign frame_arrived   = line_strobe[2] && line_strobe[1] && line_strobe[0] && !line_strobe[3];
-    assign arrived_command = line_data[2][3:2];
-    assign transfer_start  = frame_arrived && (line_data[2][7:4] == NODE)
-                          && ((arrived_command == COMMAND_WRITE) || (arrived_command == COMMAND_READ));
+    assign frame_arrived   = line_strobe[3] && line_strobe[2] && line_strobe[1] && line_strobe[0] && !line_strobe[4];
+    assign frame_command   = line_data[3][3:2];
+    assign transfer_start  = frame_arrived && (line_data[3][7:4] == NODE)
+                          && ((frame_command == COMMAND_WRITE) || (frame_command == COMMAND_READ));
 
-    // Place the departing byte from the bytes behind it
+    // Place the departing byte from the bytes behind it. Data and status bytes count only while a
+    // whole frame leaves, so that a burst of one to three bytes passes unchanged.
     logic header_out;
     logic data_out;
     logic status_out;
     logic header_for_node;
+    logic frame_departing;
 
     assign header_out      = line_strobe[7] && line_strobe[6] && line_strobe[5] && line_strobe[4] && !line_strobe[3];
-    assign data_out        = line_strobe[7] && line_strobe[6] && !line_strobe[5];
-    assign status_out      = line_strobe[7] && !line_strobe[6];
+    assign data_out        = frame_departing && line_strobe[7] && line_strobe[6] && !line_strobe[5];
+    assign status_out      = frame_departing && line_strobe[7] && !line_strobe[6];
     assign header_for_node = (line_data[7][7:4] == NODE);
 
     // Capture the request fields
@@ -70,9 +73,9 @@
             request_address <= 8'h00;
             request_data    <= 8'h00;
         end else begin
-            request_write   <= (arrived_command == COMMAND_WRITE);
-            request_address <= line_data[1];
-            request_data    <= line_data[0];
+            request_write   <= (frame_command == COMMAND_WRITE);
+            request_address <= line_data[2];
+            request_data    <= line_data[1];
         end
     end
 
@@ -153,14 +156,18 @@
         end
     end
 
-    // Fill in the response, the read value and the interrupt on the way out
+    // Fill in the response, the read value and the interrupt on the way out. An acknowledge taken
+    // in the cycle before the header leaves still counts, which gives the core side one more cycle.
+    logic       served;
     logic       reply_read;
     logic [7:0] departing_data;
 
+    assign served = done || transfer_done;
+
     always_comb begin
         departing_data = line_data[7];
         if (header_out && header_for_node) begin
-            departing_data[1:0] = done ? RESPONSE_DONE : RESPONSE_BUSY;
+            departing_data[1:0] = served ? RESPONSE_DONE : RESPONSE_BUSY;
         end
         if (data_out && reply_read) begin
             departing_data = read_data;
@@ -173,11 +180,15 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             reply_read      <= 1'b0;
+            frame_departing <= 1'b0;
             ring_out_data   <= 8'h00;
             ring_out_strobe <= 1'b0;
         end else begin
             if (header_out) begin
-                reply_read <= header_for_node && (line_data[7][3:2] == COMMAND_READ) && done;
+                reply_read      <= header_for_node && (line_data[7][3:2] == COMMAND_READ) && served;
+                frame_departing <= 1'b1;
+            end else if (status_out) begin
+                frame_departing <= 1'b0;
             end
             ring_out_data   <= departing_data;
             ring_out_strobe <= line_strobe[7];
