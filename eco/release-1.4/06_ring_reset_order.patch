diff -ruN a/rtl/registers.sv b/rtl/registers.sv
--- a/rtl/registers.sv	2026-12-24 08:11:47.028269978 +0000
+++ b/rtl/registers.sv	2026-12-24 09:08:03.834853882 +0000
@@ -44,24 +44,42 @@
         .sync_out(request_synced)
     );
 
-    // Handshake, cleared during a reset of either side. After a reset a request is taken only
-    // once the ring side has been seen idle, so a request raised before the reset is never served.
-    logic handshake_rst_n;
-    logic ring_idle_seen;
-    logic accept;
+    // Take each rise of the synchronized request once. Only the core reset clears the flops
+    // that decide, so a ring reset can neither split nor repeat an access. The ring reset
+    // clears the acknowledge alone.
+    logic [1:0] sync_filled;
+    logic       request_seen;
+    logic       accept;
+    logic       accepted;
+    logic       handshake_rst_n;
 
+    assign accept          = request_synced && !request_seen;
     assign handshake_rst_n = rst_n && peer_rst_n;
-    assign accept          = request_synced && !acknowledge && ring_idle_seen;
 
+    // Hold the request as seen after a core reset until the synchronizer carries the request's
+    // own samples, so that the request must be seen low before it can be taken
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sync_filled  <= '0;
+            request_seen <= 1'b1;
+        end else begin
+            sync_filled <= {sync_filled[0], 1'b1};
+            if (sync_filled[1]) begin
+                request_seen <= request_synced;
+            end
+        end
+    end
+
+    // Raise the acknowledge one cycle after the access. A core reset that reaches the register
+    // flops before the accepting edge reaches the acknowledge within the cycle after it, so a
+    // read value taken from partly cleared registers is never acknowledged.
     always_ff @(posedge clk or negedge handshake_rst_n) begin
         if (!handshake_rst_n) begin
-            ring_idle_seen <= 1'b0;
-            acknowledge    <= 1'b0;
+            accepted    <= 1'b0;
+            acknowledge <= 1'b0;
         end else begin
-            if (!request_synced) begin
-                ring_idle_seen <= 1'b1;
-            end
-            acknowledge <= request_synced && (acknowledge || ring_idle_seen);
+            accepted    <= accept;
+            acknowledge <= request_synced && (acknowledge || accepted);
         end
     end
 
@@ -180,12 +198,10 @@
         .gated_clk  (response_clock)
     );
 
-    always_ff @(posedge response_clock or negedge rst_n) begin
-        if (!rst_n) begin
-            response_data <= 8'h00;
-        end else begin
-            response_data <= read_value;
-        end
+    // Keep the read value through a core reset, because the ring side may still take it after
+    // the acknowledge has been cleared
+    always_ff @(posedge response_clock) begin
+        response_data <= read_value;
     end
 
 endmodule
diff -ruN a/rtl/ring_interface.sv b/rtl/ring_interface.sv
--- a/rtl/ring_interface.sv	2026-12-24 08:11:47.033849552 +0000
+++ b/rtl/ring_interface.sv	2026-12-24 08:11:47.047361694 +0000
@@ -47,17 +47,20 @@
     // Place the departing byte from the bytes behind it. Data and status bytes count only while a
     // whole frame leaves, so that a burst of one to three bytes passes unchanged.
     logic header_out;
+    logic address_out;
     logic data_out;
     logic status_out;
     logic header_for_node;
     logic frame_departing;
 
     assign header_out      = line_strobe[7] && line_strobe[6] && line_strobe[5] && line_strobe[4] && !line_strobe[3];
+    assign address_out     = frame_departing && line_strobe[7] && line_strobe[6] && line_strobe[5] && !line_strobe[4];
     assign data_out        = frame_departing && line_strobe[7] && line_strobe[6] && !line_strobe[5];
     assign status_out      = frame_departing && line_strobe[7] && !line_strobe[6];
     assign header_for_node = (line_data[7][7:4] == NODE);
 
-    // Capture the request fields
+    // Capture the request fields. They have no reset, so that a reset of either side never
+    // changes an access that the core side may still be taking.
     logic field_clock;
 
     clock_gate field_gate (
@@ -67,16 +70,10 @@
         .gated_clk  (field_clock)
     );
 
-    always_ff @(posedge field_clock or negedge rst_n) begin
-        if (!rst_n) begin
-            request_write   <= 1'b0;
-            request_address <= 8'h00;
-            request_data    <= 8'h00;
-        end else begin
-            request_write   <= (frame_command == COMMAND_WRITE);
-            request_address <= line_data[2];
-            request_data    <= line_data[1];
-        end
+    always_ff @(posedge field_clock) begin
+        request_write   <= (frame_command == COMMAND_WRITE);
+        request_address <= line_data[2];
+        request_data    <= line_data[1];
     end
 
     // Synchronize the core side
@@ -97,7 +94,9 @@
         .sync_out(interrupt_synced)
     );
 
-    // Take the read data with the acknowledge
+    // Take the read data while the acknowledge is high. The core holds it until the next
+    // request, and the enable does not depend on the handshake flops, which a core reset
+    // clears at any time.
     logic [7:0] read_data;
     logic       read_clock;
     logic       transfer_done;
@@ -106,7 +105,7 @@
 
     clock_gate read_gate (
         .clk        (clk),
-        .enable     (transfer_done),
+        .enable     (acknowledge_synced),
         .test_enable(scan_en),
         .gated_clk  (read_clock)
     );
@@ -158,6 +157,8 @@
 
     // Fill in the response, the read value and the interrupt on the way out. An acknowledge taken
     // in the cycle before the header leaves still counts, which gives the core side one more cycle.
+    // The read value is placed from the response bits that left with the header, because a core
+    // reset clears the handshake at any time and a second flop could see it differently.
     logic       served;
     logic       reply_read;
     logic [7:0] departing_data;
@@ -185,11 +186,14 @@
             ring_out_strobe <= 1'b0;
         end else begin
             if (header_out) begin
-                reply_read      <= header_for_node && (line_data[7][3:2] == COMMAND_READ) && served;
                 frame_departing <= 1'b1;
             end else if (status_out) begin
                 frame_departing <= 1'b0;
             end
+            if (address_out) begin
+                reply_read <= (ring_out_data[7:4] == NODE) && (ring_out_data[3:2] == COMMAND_READ)
+                           && (ring_out_data[1:0] == RESPONSE_DONE);
+            end
             ring_out_data   <= departing_data;
             ring_out_strobe <= line_strobe[7];
         end
