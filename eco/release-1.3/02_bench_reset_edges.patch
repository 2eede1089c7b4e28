diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -55,7 +55,7 @@
     "inc": [],
     "data": [],
     "seconds": 270,
-    "plusargs": ["+test=workload", "+test=modes", "+test=short_bursts"]
+    "plusargs": ["+test=workload", "+test=modes", "+test=short_bursts", "+test=reset_edges"]
   },
   "spec": "doc/specification.rst",
   "model": "model/vitrel_model.py",
diff -ruN a/tb/vitrel_dem_tb.sv b/tb/vitrel_dem_tb.sv
--- a/tb/vitrel_dem_tb.sv
+++ b/tb/vitrel_dem_tb.sv
@@ -487,6 +487,7 @@
             "workload": test_workload();
             "modes":    test_modes();
             "short_bursts": test_short_bursts();
+            "reset_edges": test_reset_edges();
             default:    fail($sformatf("unknown test %s", test_name));
         endcase
         finish_test();
@@ -972,13 +973,14 @@
         // ADC reset, lock lost at frame 2 and found at frame 4
         adc_reset_lock_loss(-2);
 
-        // Short bursts while the lock loss interrupt is pending
+        // Short bursts and the ring reset's forwarding boundary while the lock loss interrupt is pending
         pause_polling();
         model_control = 8'h01;
         model_enable = LOCK_LOST | UNCORRECTABLE | TMCC_FAILURE;
         model_interrupt = 1;
         keep_registers = 1;
         for (int length = 1; length <= 3; length++) burst_after_frame("read answered 01, interrupt pending", 8'h58, ID, 8'h00, length);
+        forwarding_boundary("interrupt pending");
         start_polling();
 
         // Core reset, lock at frame 6 from a carrier frequency of zero
@@ -1284,6 +1286,363 @@
         end
     endfunction
 
+    // Reset edges at the ring: frames for this block around the release of each reset, frames
+    // that a reset cuts, and bursts and frames at the ring reset's forwarding boundary. Edges
+    // are counted from the edge that samples the first cycle of a case's line, and r is the
+    // edge that ends the clk_ring cycle in which the reset rises.
+    typedef enum int {
+        RING_RESET,
+        CORE_RESET,
+        ADC_RESET
+    } reset_kind;
+
+    typedef enum int {
+        SERVED,
+        REFUSED,
+        PERFORMED_UNANSWERED,
+        EITHER
+    } access_outcome;
+
+    localparam int RESET_ASSERT  = 1;
+    localparam int RESET_RELEASE = 14;
+    localparam int CUT_HEADER    = 4;
+    localparam int CUT_RELEASE   = CUT_HEADER + 16;
+
+    // Written values step through the register's range, skipping its present value
+    logic [2:0] control_step = 3'd0;
+    logic [3:0] enable_step = 4'd0;
+
+    // A write whose outcome is free leaves either of two values
+    bit         control_free = 0;
+    bit         enable_free = 0;
+    logic [7:0] control_other;
+    logic [7:0] enable_other;
+
+    int         reset_cases = 0;
+
+    task automatic test_reset_edges();
+        logic [7:0] value;
+        limit_ns = 1.0e6;
+        release_resets();
+        ring.read_register(ID, value);
+        expect_equal("ID", value, 8'hD5);
+
+        // Releases with a frame for this block near r
+        release_cases(RING_RESET);
+        release_cases(CORE_RESET);
+        release_cases(ADC_RESET);
+
+        // Header at r-2, the first one served, in all six clk_core phases
+        for (int phase = 0; phase < 6; phase++) begin
+            release_case(RING_RESET, -2, 1, phase);
+            release_case(CORE_RESET, -2, 1, phase);
+        end
+
+        // Resets that cut a read or a write
+        for (int write = 1; write >= 0; write--)
+            for (int cut = 1; cut <= 9; cut++) cut_case(RING_RESET, write, cut);
+        for (int write = 1; write >= 0; write--)
+            for (int cut = 1; cut <= 9; cut++) cut_case(CORE_RESET, write, cut);
+
+        // Ring reset at the edges of the free window, in all six clk_core phases
+        for (int phase = 0; phase < 6; phase++)
+            for (int cut = 4; cut <= 6; cut++) cut_case(RING_RESET, 1, cut, phase);
+
+        // Bursts in the last three cycles of a ring reset and the first cycle after it
+        for (int length = 1; length <= 3; length++)
+            for (int offset = -2; offset <= 1; offset++) burst_at_release(length, offset);
+
+        forwarding_boundary("");
+        note($sformatf("%0d reset cases", reset_cases));
+    endtask
+
+    task automatic release_cases(reset_kind kind);
+        for (int offset = -3; offset <= 1; offset++) release_case(kind, offset, 1);
+        release_case(kind, 1, 0);
+    endtask
+
+    // Case: a read or write for this block with its header sampled at r + offset, and with a
+    // phase given, at that one of the six clk_core phases
+    task automatic release_case(reset_kind kind, int offset, bit write, int phase = -1);
+        logic [8:0] line [$];
+        logic [7:0] address;
+        address = offset % 2 == 0 ? CONTROL : INTERRUPT_ENABLE;
+        begin_case($sformatf("%s, %s with its header sampled at %s%s", reset_name(kind), access_name(write), relative_edge(offset),
+                             phase < 0 ? "" : $sformatf(", header edge at phase %0d", phase)));
+        add_idle(line, RESET_RELEASE + offset);
+        add_access(line, write, address);
+        add_idle(line, 4);
+        reset_line(kind, line, RESET_ASSERT, RESET_RELEASE, first_phase(phase, RESET_RELEASE + offset));
+        check_written_registers();
+        step = "";
+    endtask
+
+    // Case: a reset asserted in the clk_ring cycle that ends at edge k + cut, k being the
+    // header's edge, held until the frame's bytes could no longer leave. With a phase given,
+    // edge k is placed at that one of the six clk_core phases (2 ns apart at 12 ns).
+    task automatic cut_case(reset_kind kind, bit write, int cut, int phase = -1);
+        logic [8:0] line [$];
+        logic [7:0] address;
+        string      where;
+        address = cut % 2 == 0 ? CONTROL : INTERRUPT_ENABLE;
+        where = cut <= 4 ? $sformatf("after byte %0d", cut) : $sformatf("between edges k+%0d and k+%0d", cut - 1, cut);
+        begin_case($sformatf("%s asserted %s of a %s%s", reset_name(kind), where, access_name(write),
+                             phase < 0 ? "" : $sformatf(", edge k at phase %0d", phase)));
+        add_idle(line, CUT_HEADER);
+        add_access(line, write, address);
+        add_idle(line, CUT_RELEASE + 2 - line.size());
+        reset_line(kind, line, CUT_HEADER + cut, CUT_RELEASE, first_phase(phase, CUT_HEADER));
+        check_written_registers();
+        step = "";
+    endtask
+
+    // Case: the head of a write to CONTROL, cut to length bytes, from r + offset on, then a read
+    // of CONTROL four idle cycles later
+    task automatic burst_at_release(int length, int offset);
+        logic [8:0] line [$];
+        logic [7:0] bytes [3];
+        begin_case($sformatf("ring reset, %0d-byte burst sampled from %s", length, relative_edge(offset)));
+        bytes = '{8'h54, CONTROL, next_value(CONTROL)};
+        add_idle(line, RESET_RELEASE + offset);
+        for (int i = 0; i < length; i++) line.push_back({1'b1, bytes[i]});
+        add_idle(line, 4);
+        add_access(line, 0, CONTROL);
+        add_idle(line, 4);
+        reset_line(RING_RESET, line, RESET_ASSERT, RESET_RELEASE);
+        check_written_registers();
+        step = "";
+    endtask
+
+    // Cases: frames for this block with the header sampled at r-9 to r-6, and a 3-byte burst at
+    // r-8 to r-6, each followed by a read at r+2 of the register that the frame aimed at
+    task automatic forwarding_boundary(string condition);
+        for (int offset = -9; offset <= -6; offset++) begin
+            boundary_case(condition, offset, 1);
+            boundary_case(condition, offset, 0);
+        end
+        boundary_case(condition, -8, 1, 3);
+    endtask
+
+    task automatic boundary_case(string condition, int offset, bit write, int length = 4);
+        logic [8:0] line [$];
+        logic [7:0] address;
+        string      what;
+        address = offset % 2 == 0 ? CONTROL : INTERRUPT_ENABLE;
+        what = length == 4 ? $sformatf("%s with its header sampled at %s", access_name(write), relative_edge(offset))
+                           : $sformatf("%0d-byte burst sampled from %s", length, relative_edge(offset));
+        begin_case($sformatf("ring reset forwarding boundary, %s%s", what, condition == "" ? "" : {", ", condition}));
+        add_idle(line, RESET_RELEASE + offset);
+        add_access(line, write, address);
+        if (length < 4) repeat (4 - length) void'(line.pop_back());
+        add_idle(line, RESET_RELEASE + 2 - line.size());
+        add_access(line, 0, address);
+        add_idle(line, 4);
+        reset_line(RING_RESET, line, RESET_ASSERT, RESET_RELEASE);
+        check_written_registers();
+        step = "";
+    endtask
+
+    task automatic begin_case(string name);
+        reset_cases++;
+        step = name;
+        note(step);
+    endtask
+
+    function automatic string reset_name(reset_kind kind);
+        case (kind)
+            RING_RESET: return "ring reset";
+            CORE_RESET: return "core reset";
+            default:    return "ADC reset";
+        endcase
+    endfunction
+
+    function automatic string access_name(bit write);
+        if (write) return "write";
+        return "read";
+    endfunction
+
+    // Phase of the line's first edge that puts the edge of a given position at phase
+    function automatic int first_phase(int phase, int position);
+        if (phase < 0) return -1;
+        return ((phase - position) % 6 + 6) % 6;
+    endfunction
+
+    function automatic string relative_edge(int offset);
+        if (offset == 0) return "r";
+        return $sformatf("r%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+    endfunction
+
+    function automatic logic [7:0] next_value(logic [7:0] address);
+        if (address == CONTROL) begin
+            do control_step++; while (control_step == 3'd0 || control_step == model_control[2:0]);
+            return {5'b00000, control_step};
+        end
+        do enable_step++; while (enable_step == 4'd0 || enable_step == model_enable[3:0]);
+        return {4'b0000, enable_step};
+    endfunction
+
+    function automatic void add_access(ref logic [8:0] line [$], input bit write, input logic [7:0] address);
+        add_frame(line, write ? 8'h54 : 8'h58, address, write ? next_value(address) : 8'h00);
+    endfunction
+
+    // Send a line with a reset asserted in the clk_ring cycle that ends at edge assert_at and
+    // released in the one that ends at edge release_at, and compare RING_OUT with the model.
+    // The clk_ring and clk_core edges repeat every six ring cycles, and phase picks the first
+    // edge's place in that pattern.
+    task automatic reset_line(reset_kind kind, logic [8:0] line [$], int assert_at, int release_at, int phase = -1);
+        logic [8:0] expected [$];
+        string      what [$];
+        logic [8:0] back [$];
+        longint     first_edge;
+        model_reset_line(line, kind, assert_at, release_at, expected, what);
+        @(negedge clk_ring);
+        while (phase >= 0 && (ring.cycle + 2) % 6 != phase) @(negedge clk_ring);
+        first_edge = ring.cycle + 2;
+        fork
+            ring.send_line(line, back, 1);
+            begin
+                drive_reset(kind, first_edge + assert_at, 1'b0);
+                drive_reset(kind, first_edge + release_at, 1'b1);
+            end
+        join
+        foreach (line[i])
+            if (back[i] !== expected[i])
+                fail($sformatf("%s (ring edge %0d) left the ring as %s, expected %s", what[i], first_edge + i,
+                               ring_byte(back[i]), ring_byte(expected[i])));
+    endtask
+
+    // Change a reset pin 2 ns after the falling clk_ring edge of the cycle that ends at edge_number,
+    // which keeps it clear of every clk_core and clk_ring edge
+    task automatic drive_reset(reset_kind kind, longint edge_number, logic level);
+        while (ring.cycle < edge_number - 1) @(negedge clk_ring);
+        #(2.0);
+        case (kind)
+            RING_RESET: rst_ring_n = level;
+            CORE_RESET: rst_core_n = level;
+            default:    rst_adc_n = level;
+        endcase
+    endtask
+
+    // Read back CONTROL and INTERRUPT_ENABLE after a case
+    task automatic check_written_registers();
+        logic [7:0] value;
+        ring.read_register(CONTROL, value);
+        judge_register("CONTROL", value, model_control, control_free, control_other);
+        ring.read_register(INTERRUPT_ENABLE, value);
+        judge_register("INTERRUPT_ENABLE", value, model_enable, enable_free, enable_other);
+    endtask
+
+    function automatic void judge_register(string name, logic [7:0] value, ref logic [7:0] model, ref bit free,
+                                           input logic [7:0] other);
+        if (free && value == model)
+            note($sformatf("%s reads 0x%02h, so the cut write was performed", name, value));
+        else if (free && value == other)
+            note($sformatf("%s reads 0x%02h, so the cut write was not performed", name, value));
+        else if (free)
+            fail($sformatf("%s reads 0x%02h after a write with a free outcome, expected 0x%02h or 0x%02h", name, value, other, model));
+        else if (value != model)
+            fail($sformatf("%s reads 0x%02h, expected 0x%02h", name, value, model));
+        model = value;
+        free = 0;
+    endfunction
+
+    // RING_OUT for a line sent across a reset, and the writes it makes. A ring reset forwards
+    // what left before it and what was sampled from r-6 on. A frame whose header does not leave
+    // passes unchanged, as a burst does.
+    function automatic void model_reset_line(logic [8:0] line [$], reset_kind kind, int assert_at, int release_at,
+                                             output logic [8:0] expected [$], output string what [$]);
+        int position;
+        bit cleared;
+        expected.delete();
+        what.delete();
+        foreach (line[i]) begin
+            bit forwarded;
+            forwarded = kind != RING_RESET || i + 8 <= assert_at - 1 || i >= release_at - 6;
+            expected.push_back(forwarded ? line[i] : 9'h000);
+            what.push_back(line[i][8] ? $sformatf("byte 0x%02h sampled at %s", line[i][7:0], relative_edge(i - release_at))
+                                      : $sformatf("idle cycle sampled at %s", relative_edge(i - release_at)));
+        end
+
+        // Clear the registers at the core reset, after the frames whose access began before it
+        cleared = kind != CORE_RESET;
+        position = 0;
+        while (position < line.size()) begin
+            int length;
+            length = 0;
+            while (position + length < line.size() && line[position + length][8]) length++;
+            if (length == 4) begin
+                if (!cleared && position + 4 >= assert_at) begin
+                    clear_model();
+                    cleared = 1;
+                end
+                model_cut_frame(line, position, release_at, frame_outcome(kind, position, assert_at, release_at), expected, what);
+            end else if (length > 0) begin
+                for (int i = 0; i < length; i++)
+                    what[position + i] = $sformatf("byte %0d of the %0d-byte burst, 0x%02h, sampled at %s,", i + 1, length,
+                                                   line[position + i][7:0], relative_edge(position + i - release_at));
+            end
+            position += length == 0 ? 1 : length;
+        end
+        if (!cleared) clear_model();
+    endfunction
+
+    function automatic void clear_model();
+        model_control = 8'h00;
+        model_enable = 8'h00;
+        model_interrupt = 0;
+        control_free = 0;
+        enable_free = 0;
+    endfunction
+
+    // A frame whose header is sampled at r-2 or later is served, and one that leaves before the
+    // reset is asserted. Otherwise a ring reset asserted before edge k+4 stops the access, after
+    // edge k+5 lets the write finish unanswered, and between them leaves it free.
+    function automatic access_outcome frame_outcome(reset_kind kind, int header, int assert_at, int release_at);
+        if (kind == ADC_RESET || header >= release_at - 2 || header + 9 <= assert_at) return SERVED;
+        if (kind == CORE_RESET || assert_at <= header + 4) return REFUSED;
+        if (assert_at == header + 5) return EITHER;
+        return PERFORMED_UNANSWERED;
+    endfunction
+
+    function automatic void model_cut_frame(logic [8:0] line [$], int header, int release_at, access_outcome outcome,
+                                            ref logic [8:0] expected [$], ref string what [$]);
+        logic [7:0] bytes [4];
+        logic [7:0] header_out;
+        logic [7:0] data_out;
+        logic [7:0] status_out;
+        logic [7:0] control_before;
+        logic [7:0] enable_before;
+        bit         for_node;
+        for (int i = 0; i < 4; i++) bytes[i] = line[header + i][7:0];
+        for_node = bytes[0][7:4] == 4'd5 && (bytes[0][3:2] == 2'b01 || bytes[0][3:2] == 2'b10);
+        control_before = model_control;
+        enable_before = model_enable;
+        model_frame(bytes[0], bytes[1], bytes[2], bytes[3], header_out, data_out, status_out);
+        if (for_node && outcome != SERVED) begin
+            header_out[1:0] = NOT_ACCEPTED;
+            data_out = bytes[2];
+        end
+        if (for_node && outcome == REFUSED) begin
+            model_control = control_before;
+            model_enable = enable_before;
+        end
+        if (for_node && outcome == EITHER) begin
+            control_free = model_control != control_before;
+            control_other = control_before;
+            enable_free = model_enable != enable_before;
+            enable_other = enable_before;
+        end
+
+        what[header] = $sformatf("header 0x%02h of the frame sampled at %s", bytes[0], relative_edge(header - release_at));
+        what[header + 1] = $sformatf("address 0x%02h of that frame", bytes[1]);
+        what[header + 2] = $sformatf("data 0x%02h of that frame", bytes[2]);
+        what[header + 3] = $sformatf("status 0x%02h of that frame", bytes[3]);
+        if (!expected[header][8]) return;
+        expected[header] = {1'b1, header_out};
+        if (expected[header + 2][8]) expected[header + 2] = {1'b1, data_out};
+        if (expected[header + 3][8]) expected[header + 3] = {1'b1, status_out};
+    endfunction
+
     // ADC reset alone while locked in reset_frame: the dropped samples break the symbol
     // count, three sync words are missed, lock is lost at the fourth, and the next sync
     // word is a candidate that the frame after it confirms
