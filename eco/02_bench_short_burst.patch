diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -55,7 +55,7 @@
     "inc": [],
     "data": [],
     "seconds": 270,
-    "plusargs": ["+test=workload", "+test=modes"]
+    "plusargs": ["+test=workload", "+test=modes", "+test=short_bursts"]
   },
   "spec": "doc/specification.rst",
   "model": "model/vitrel_model.py",
diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -17,6 +17,9 @@
     bit keep_going = 0;
     string test_name = "";
 
+    // Case that a test is in, named in every error
+    string step = "";
+
     function automatic string now();
         return $sformatf("%0.3f us", $realtime / 1000.0);
     endfunction
@@ -25,7 +28,7 @@
     function automatic void fail(string text);
         failures++;
         if (shown < 30) begin
-            $display("[%s] ERROR %s", now(), text);
+            $display("[%s] ERROR %s%s", now(), step == "" ? "" : {step, ": "}, text);
             shown++;
         end
         if (!keep_going && failures == 1) begin
diff -ruN a/tb/ring_master.sv b/tb/ring_master.sv
--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -38,6 +38,7 @@
         logic [8:0] value;
         byte_role   role;
         longint     header_cycle;
+        int         burst_length;
     } sent_byte;
 
     // Ring cycles are counted at the rising edge; a byte driven after edge c is in cycle c
@@ -92,12 +93,20 @@
     end
 
     // What the block may change: the response of a frame for node 5, the data byte of a
-    // read it answered 01, and the interrupt bit of the status byte
+    // read it answered 01, and the interrupt bit of the status byte. A burst of fewer than
+    // four bytes must leave exactly as it came.
     function automatic void check_repeat(sent_byte original, logic [7:0] out);
         logic [7:0] header;
         logic [7:0] header_out;
         bit         for_node;
         bit         served_read;
+        if (original.burst_length != 0) begin
+            checked_bytes++;
+            if (out != original.value[7:0])
+                fail($sformatf("byte %0d of the %0d-byte burst, 0x%02h, left the ring as 0x%02h",
+                               int'(original.role) + 1, original.burst_length, original.value[7:0], out));
+            return;
+        end
         header = sent.exists(original.header_cycle) ? sent[original.header_cycle].value[7:0] : 8'h00;
         for_node = header[7:4] == NODE;
         header_out = seen.exists(original.header_cycle + DELAY) ? seen[original.header_cycle + DELAY][7:0] : 8'h00;
@@ -160,19 +169,18 @@
     endtask
 
     // Send the last bytes of a frame alone, as a node upstream sends them when its ring reset
-    // has cut off the head, and wait until they have come back
+    // has cut off the head, and wait until they have come back. They form a short burst.
     task automatic frame_tail(input logic [7:0] bytes [$]);
         longint start;
-        int first_role;
         turn.get();
         while (cycle - last_strobe_cycle <= GAP || to_send.size() != 0) @(posedge clk);
         start = cycle + 1;
-        first_role = 4 - bytes.size();
         foreach (bytes[i]) begin
             sent_byte entry;
             entry.value = {1'b1, bytes[i]};
-            entry.role = byte_role'(first_role + i);
-            entry.header_cycle = start - first_role;
+            entry.role = byte_role'(i);
+            entry.header_cycle = start;
+            entry.burst_length = bytes.size();
             to_send.push_back(entry);
         end
         while (cycle <= start + bytes.size() - 1 + DELAY) @(posedge clk);
@@ -181,6 +189,39 @@
         foreach (bytes[i]) if (!seen.exists(start + i + DELAY)) fail($sformatf("byte %0d of a frame tail did not come back", i));
     endtask
 
+    // Drive strobed bytes and idle cycles exactly as listed (bit 8 is the strobe), from the
+    // next cycle if now is set, and return RING_OUT of the cycles that repeat them. A run of
+    // four strobed bytes is checked as a frame, and a shorter run as a burst.
+    task automatic send_line(input logic [8:0] line [$], output logic [8:0] back [$], input bit now = 0);
+        longint start;
+        int position;
+        turn.get();
+        if (!now) while (cycle - last_strobe_cycle <= GAP || to_send.size() != 0) @(posedge clk);
+        start = cycle + 1;
+        position = 0;
+        while (position < line.size()) begin
+            int length;
+            length = 0;
+            while (position + length < line.size() && line[position + length][8]) length++;
+            if (length > 4) fail("a ring line holds more than four strobed bytes in a row");
+            if (length == 4) frames++;
+            for (int i = 0; i < (length == 0 ? 1 : length); i++) begin
+                sent_byte entry;
+                entry.value = line[position + i];
+                entry.role = byte_role'(i);
+                entry.header_cycle = start + position;
+                entry.burst_length = length < 4 ? length : 0;
+                to_send.push_back(entry);
+            end
+            position += length == 0 ? 1 : length;
+        end
+        while (cycle <= start + line.size() - 1 + DELAY) @(posedge clk);
+        @(negedge clk);
+        turn.put();
+        back.delete();
+        for (int i = 0; i < line.size(); i++) back.push_back(seen.exists(start + i + DELAY) ? seen[start + i + DELAY] : 9'h000);
+    endtask
+
     // Register access; response is the returned header's response field
     task automatic access(input bit write, input logic [7:0] address, input logic [7:0] data,
                           output logic [7:0] value, output logic [1:0] response, input bit now = 0);
diff -ruN a/tb/vitrel_dem_tb.sv b/tb/vitrel_dem_tb.sv
--- a/tb/vitrel_dem_tb.sv
+++ b/tb/vitrel_dem_tb.sv
@@ -486,6 +486,7 @@
         case (test_name)
             "workload": test_workload();
             "modes":    test_modes();
+            "short_bursts": test_short_bursts();
             default:    fail($sformatf("unknown test %s", test_name));
         endcase
         finish_test();
@@ -971,6 +972,15 @@
         // ADC reset, lock lost at frame 2 and found at frame 4
         adc_reset_lock_loss(-2);
 
+        // Short bursts while the lock loss interrupt is pending
+        pause_polling();
+        model_control = 8'h01;
+        model_enable = LOCK_LOST | UNCORRECTABLE | TMCC_FAILURE;
+        model_interrupt = 1;
+        keep_registers = 1;
+        for (int length = 1; length <= 3; length++) burst_after_frame("read answered 01, interrupt pending", 8'h58, ID, 8'h00, length);
+        start_polling();
+
         // Core reset, lock at frame 6 from a carrier frequency of zero
         wait_frame(4, 37000);
         core_reset_in_traffic();
@@ -1094,6 +1104,186 @@
         #(30000.0);
     endtask
 
+    // Short bursts: one to three strobed bytes that a node upstream sends when a reset cuts
+    // a frame. Each comes four idle cycles after a read answered 01, a write answered 01, a
+    // frame for another node or a ring reset, and a frame for this block follows it four idle
+    // cycles later. RING_OUT is compared cycle by cycle with the model below.
+    localparam logic [7:0] OTHER_NODE = 8'h38;
+
+    task automatic test_short_bursts();
+        logic [7:0] value;
+        limit_ns = 400000.0;
+        release_resets();
+        ring.read_register(ID, value);
+        expect_equal("ID", value, 8'hD5);
+        write_register(CONTROL, 8'h03);
+        model_control = 8'h03;
+        write_register(INTERRUPT_ENABLE, 8'h0A);
+        model_enable = 8'h0A;
+
+        for (int length = 1; length <= 3; length++) burst_after_frame("read answered 01", 8'h58, ID, 8'h00, length);
+        for (int length = 1; length <= 3; length++) burst_after_frame("write answered 01", 8'h54, INTERRUPT_ENABLE, 8'h05 + 8'(length), length);
+        for (int length = 1; length <= 3; length++) burst_after_frame("frame for node 3", OTHER_NODE, CONTROL, 8'h34, length);
+        for (int length = 1; length <= 3; length++) burst_after_ring_reset(length);
+
+        // Read back the registers that the cut writes aimed at
+        ring.read_register(CONTROL, value);
+        expect_equal("CONTROL after the short bursts", value, model_control);
+        ring.read_register(INTERRUPT_ENABLE, value);
+        expect_equal("INTERRUPT_ENABLE after the short bursts", value, model_enable);
+    endtask
+
+    // Registers that the short-burst cases read and write, and the interrupt level that
+    // the status byte of every passing frame carries
+    logic [7:0] model_control = 8'h00;
+    logic [7:0] model_enable = 8'h00;
+    bit         model_interrupt = 0;
+
+    // Let the frame after a burst write the register's own value, so that a run keeps its enables
+    bit         keep_registers = 0;
+
+    // Burst of one to three bytes: a read header for this block, then the address and data of
+    // a write to CONTROL that the burst cuts short
+    function automatic void add_burst(ref logic [8:0] line [$], input int length);
+        logic [7:0] bytes [3];
+        bytes = '{8'h54, CONTROL, model_control ^ 8'h06};
+        if (length == 1) bytes[0] = 8'h58;
+        for (int i = 0; i < length; i++) line.push_back({1'b1, bytes[i]});
+    endfunction
+
+    // Frame for this block after a burst of a given length: a write of INTERRUPT_ENABLE, a
+    // read of it, or a read of CONTROL, which the 3-byte burst tried to change
+    function automatic void add_next_frame(ref logic [8:0] line [$], input int length);
+        case (length)
+            1:       add_frame(line, 8'h54, INTERRUPT_ENABLE, keep_registers ? model_enable : model_enable ^ 8'h0F);
+            2:       add_frame(line, 8'h58, INTERRUPT_ENABLE, 8'h00);
+            default: add_frame(line, 8'h58, CONTROL, 8'h00);
+        endcase
+    endfunction
+
+    function automatic void add_frame(ref logic [8:0] line [$], input logic [7:0] header, input logic [7:0] address, input logic [7:0] data);
+        line.push_back({1'b1, header});
+        line.push_back({1'b1, address});
+        line.push_back({1'b1, data});
+        line.push_back({1'b1, 8'h00});
+    endfunction
+
+    function automatic void add_idle(ref logic [8:0] line [$], input int cycles);
+        repeat (cycles) line.push_back(9'h000);
+    endfunction
+
+    // Case: a frame, the burst and a frame for this block, each four idle cycles apart
+    task automatic burst_after_frame(string name, logic [7:0] header, logic [7:0] address, logic [7:0] data, int length);
+        logic [8:0] line [$];
+        logic [8:0] back [$];
+        step = $sformatf("%0d-byte burst after a %s", length, name);
+        note(step);
+        add_frame(line, header, address, data);
+        add_idle(line, 4);
+        add_burst(line, length);
+        add_idle(line, 4);
+        add_next_frame(line, length);
+        check_line(line);
+        step = "";
+    endtask
+
+    // Case: a read answered 01, a ring reset of twelve cycles, the burst at the first edge
+    // after it and a frame for this block four idle cycles later
+    task automatic burst_after_ring_reset(int length);
+        logic [8:0] line [$];
+        logic [7:0] value;
+        step = $sformatf("%0d-byte burst after a ring reset", length);
+        note(step);
+        ring.read_register(ID, value);
+        @(negedge clk_ring);
+        rst_ring_n = 0;
+        repeat (12) @(posedge clk_ring);
+        @(negedge clk_ring);
+        add_burst(line, length);
+        add_idle(line, 4);
+        add_next_frame(line, length);
+        fork
+            check_line(line, 1);
+            begin
+                @(negedge clk_ring);
+                rst_ring_n = 1;
+            end
+        join
+        step = "";
+    endtask
+
+    // Send a line and compare what left the ring with the model, cycle by cycle
+    task automatic check_line(logic [8:0] line [$], bit now = 0);
+        logic [8:0] expected [$];
+        string      what [$];
+        logic [8:0] back [$];
+        model_ring(line, expected, what);
+        ring.send_line(line, back, now);
+        foreach (line[i])
+            if (back[i] !== expected[i])
+                fail($sformatf("%s left the ring as %s, expected %s", what[i], ring_byte(back[i]), ring_byte(expected[i])));
+    endtask
+
+    function automatic string ring_byte(logic [8:0] value);
+        return value[8] ? $sformatf("0x%02h", value[7:0]) : "no strobe";
+    endfunction
+
+    // RING_OUT for a line of RING_IN. A run of four strobed bytes is a frame, which picks up
+    // the interrupt level and, for this block, is served. A shorter run leaves unchanged.
+    function automatic void model_ring(logic [8:0] line [$], output logic [8:0] expected [$], output string what [$]);
+        int position;
+        expected = line;
+        what.delete();
+        foreach (line[i]) what.push_back(line[i][8] ? $sformatf("byte 0x%02h", line[i][7:0]) : "idle cycle");
+        position = 0;
+        while (position < line.size()) begin
+            int length;
+            length = 0;
+            while (position + length < line.size() && line[position + length][8]) length++;
+            if (length == 4) begin
+                logic [7:0] header;
+                logic [7:0] data;
+                logic [7:0] status;
+                model_frame(line[position][7:0], line[position + 1][7:0], line[position + 2][7:0], line[position + 3][7:0], header, data, status);
+                expected[position] = {1'b1, header};
+                expected[position + 2] = {1'b1, data};
+                expected[position + 3] = {1'b1, status};
+                what[position] = $sformatf("header 0x%02h of a frame", line[position][7:0]);
+                what[position + 1] = $sformatf("address 0x%02h of a frame with header 0x%02h", line[position + 1][7:0], line[position][7:0]);
+                what[position + 2] = $sformatf("data 0x%02h of a frame with header 0x%02h", line[position + 2][7:0], line[position][7:0]);
+                what[position + 3] = $sformatf("status 0x%02h of a frame with header 0x%02h", line[position + 3][7:0], line[position][7:0]);
+            end else begin
+                for (int i = 0; i < length; i++)
+                    what[position + i] = $sformatf("byte %0d of the %0d-byte burst, 0x%02h,", i + 1, length, line[position + i][7:0]);
+            end
+            position += length == 0 ? 1 : length;
+        end
+    endfunction
+
+    // A frame for node 5 with command 01 or 10 is served, any other command is answered 11
+    function automatic void model_frame(logic [7:0] header, logic [7:0] address, logic [7:0] data, logic [7:0] status,
+                                        output logic [7:0] header_out, output logic [7:0] data_out, output logic [7:0] status_out);
+        header_out = header;
+        data_out = data;
+        status_out = status | {2'b00, model_interrupt, 5'b00000};
+        if (header[7:4] != 4'd5) return;
+        header_out[1:0] = NOT_ACCEPTED;
+        if (header[3:2] == 2'b01) begin
+            header_out[1:0] = DONE;
+            if (address == CONTROL) model_control = data & 8'h07;
+            if (address == INTERRUPT_ENABLE) model_enable = data & 8'h0F;
+        end
+        if (header[3:2] == 2'b10) begin
+            header_out[1:0] = DONE;
+            case (address)
+                ID:               data_out = 8'hD5;
+                CONTROL:          data_out = model_control;
+                INTERRUPT_ENABLE: data_out = model_enable;
+                default:          fail($sformatf("the short-burst model has no value for register 0x%02h", address));
+            endcase
+        end
+    endfunction
+
     // ADC reset alone while locked in reset_frame: the dropped samples break the symbol
     // count, three sync words are missed, lock is lost at the fourth, and the next sync
     // word is a candidate that the frame after it confirms
