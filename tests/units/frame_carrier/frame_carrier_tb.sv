// frame_sync and carrier_recovery chain testbench
`timescale 1ns/1ps

module frame_carrier_tb;

    import unit_pkg::*;

    localparam int FRAME = 39936;
    localparam logic [31:0] SYNC_WORD = 32'h1ACFFC1D;
    localparam logic [19:0] IDENTIFICATION_WORD = 20'h72B4D;
    localparam real TWO_PI = 6.283185307179586;

    // Run settings
    string test = "acquire";
    int    seed = 1;
    int    spacing_most = 4;
    int    first_frame;
    int    first_symbol;
    int    last_frame;
    int    lock_frame = 8;
    int    corrupt_frame = -1;
    real   carrier_step;
    real   carrier_phase;

    // Slot map sent in every superframe's TMCC
    int slot_code [48] = '{6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 5, 5, 5, 5, 5, 5, 5, 5,
                           0, 0, 0, 0, 4, 4, 4, 4, 4, 4, 1, 1, 2, 2, 2, 3, 3, 3, 3, 6, 6, 6, 6, 6};
    int group_length [8] = '{4, 2, 3, 4, 6, 8, 1, 1};

    // Clock and DUT
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;

    always #6 clk = ~clk;

    logic        in_valid = 1'b0;
    logic [7:0]  in_i = '0;
    logic [7:0]  in_q = '0;
    logic        framed_valid;
    logic [7:0]  framed_i;
    logic [7:0]  framed_q;
    logic [15:0] framed_tag;
    logic [6:0]  frame_fields;
    logic        tmcc_valid = 1'b0;
    logic [7:0]  tmcc_data = '0;
    logic [5:0]  tmcc_index = '0;
    logic [1:0]  tmcc_superframe = '0;
    logic        tmcc_done = 1'b0;
    logic        tmcc_ok = 1'b0;
    logic        frame_lock;
    logic        superframe_lock;
    logic        map_valid;
    logic        lock_lost_event;
    logic        out_valid;
    logic [7:0]  out_i;
    logic [7:0]  out_q;
    logic [15:0] out_tag;
    logic        carrier_lock;

    frame_sync frames (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .in_valid       (in_valid),
        .in_i           (in_i),
        .in_q           (in_q),
        .out_valid      (framed_valid),
        .out_i          (framed_i),
        .out_q          (framed_q),
        .out_tag        (framed_tag),
        .frame_fields   (frame_fields),
        .tmcc_valid     (tmcc_valid),
        .tmcc_data      (tmcc_data),
        .tmcc_index     (tmcc_index),
        .tmcc_superframe(tmcc_superframe),
        .tmcc_done      (tmcc_done),
        .tmcc_ok        (tmcc_ok),
        .relock_request (1'b0),
        .frame_lock     (frame_lock),
        .superframe_lock(superframe_lock),
        .map_valid      (map_valid),
        .lock_lost_event(lock_lost_event)
    );

    carrier_recovery carrier (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .in_valid    (framed_valid),
        .in_i        (framed_i),
        .in_q        (framed_q),
        .in_tag      (framed_tag),
        .frame_fields(frame_fields),
        .out_valid   (out_valid),
        .out_i       (out_i),
        .out_q       (out_q),
        .out_tag     (out_tag),
        .carrier_lock(carrier_lock)
    );

    // Errors
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 25) $display("frame_carrier: ERROR at cycle %0d: %0s", cycle, message);
    endfunction

    // Transmitter, symbol by symbol from "Signal format"
    logic [14:0] prbs;
    logic signed [7:0] sent_i [$];
    logic signed [7:0] sent_q [$];

    function automatic void place(input longint number, output int frame, output int symbol);
        longint offset;
        offset = longint'(first_symbol) + number;
        frame = first_frame + int'(offset / FRAME);
        symbol = int'(offset % FRAME);
    endfunction

    function automatic int data_code(input int symbol);
        return slot_code[((symbol - 192) / 207 * 203 + (symbol - 192) % 207) / 812];
    endfunction

    // Ideal point of a symbol at radius 64, before the carrier
    function automatic void ideal_point(input int frame, input int symbol, output real i, output real q);
        bit value;
        i = 0.0;
        q = 0.0;
        if (symbol < 32) begin
            value = SYNC_WORD[31 - symbol];
            if (frame == corrupt_frame && symbol >= 1) value ^= symbol[0];
            i = value ? -64.0 : 64.0;
        end else if (symbol < 172) begin
            i = random_bit() ? -64.0 : 64.0;
        end else if (symbol < 192) begin
            value = IDENTIFICATION_WORD[191 - symbol] ^ (frame % 8 != 0);
            i = value ? -64.0 : 64.0;
        end else if ((symbol - 192) % 207 >= 203) begin
            if ((symbol - 192) % 207 == 203 && symbol < 192 + 207) prbs = 15'b100101010000000;
            value = prbs[1] ^ prbs[0];
            prbs = {value, prbs[14:1]};
            i = value ? -64.0 : 64.0;
        end else begin
            int code;
            code = data_code(symbol);
            if (code == 6) begin
                real angle;
                angle = TWO_PI / 8.0 * real'(random_word() % 8);
                i = 64.0 * $cos(angle);
                q = 64.0 * $sin(angle);
            end else if (code == 0) begin
                i = random_bit() ? -64.0 : 64.0;
            end else begin
                i = random_bit() ? -45.254834 : 45.254834;
                q = random_bit() ? -45.254834 : 45.254834;
            end
        end
    endfunction

    function automatic void next_symbol(input longint number, output logic [7:0] i, output logic [7:0] q);
        int frame;
        int symbol;
        real ideal_i;
        real ideal_q;
        real angle;
        place(number, frame, symbol);
        ideal_point(frame, symbol, ideal_i, ideal_q);
        sent_i.push_back(to_bus(ideal_i));
        sent_q.push_back(to_bus(ideal_q));
        angle = carrier_phase + carrier_step * real'(number);
        i = to_bus(ideal_i * $cos(angle) - ideal_q * $sin(angle));
        q = to_bus(ideal_i * $sin(angle) + ideal_q * $cos(angle));
    endfunction

    // Expected frame fields and tags after lock, from the frames sent
    int superframe_base = -1;

    function automatic bit frame_decoded(input int frame);
        return frame >= lock_frame + 8;
    endfunction

    function automatic logic [15:0] expected_tag(input int frame, input int symbol);
        logic [15:0] tag;
        tag = '0;
        if (symbol == 0) begin
            tag = {3'd1, 1'b1, frame_decoded(frame), frame == lock_frame + 8, 1'b0,
                   2'(superframe_base + (frame - lock_frame) / 8), 3'(frame % 8), 4'd0};
        end else if (symbol < 32) begin
            tag[15:13] = 3'd1;
        end else if (symbol < 172) begin
            tag[15:13] = 3'd2;
        end else if (symbol < 192) begin
            tag[15:13] = 3'd3;
        end else if ((symbol - 192) % 207 >= 203) begin
            tag[15:13] = 3'd5;
        end else begin
            tag[15:13] = 3'd4;
            if (frame_decoded(frame)) begin
                int data;
                int slot;
                int run_start;
                data = (symbol - 192) / 207 * 203 + (symbol - 192) % 207;
                slot = data / 812;
                run_start = slot;
                while (run_start > 0 && slot_code[run_start - 1] == slot_code[slot]) run_start--;
                tag[12] = data % 812 == 0 && (slot - run_start) % group_length[slot_code[slot]] == 0;
                tag[11:9] = 3'(slot_code[slot]);
                tag[8:3] = 6'(slot);
            end
        end
        return tag;
    endfunction

    // Return each superframe's TMCC once the first sync symbols leaving carrier_recovery show it whole from position 0
    int  collect_next = -1;
    int  collect_superframe;
    int  tmcc_due_frame = -1;
    int  tmcc_superframe_due;
    int  tmcc_left = -1;
    int  tmcc_results = 0;

    task automatic drive_tmcc();
        tmcc_valid = 1'b0;
        tmcc_done = 1'b0;
        tmcc_ok = 1'b0;
        if (tmcc_left > 0) begin
            int index;
            index = 48 - tmcc_left;
            tmcc_valid = 1'b1;
            tmcc_index = 6'(index);
            tmcc_data = {2'b00, 3'(index % 3), 3'(slot_code[index])};
            tmcc_superframe = 2'(tmcc_superframe_due);
            tmcc_left--;
        end else if (tmcc_left == 0) begin
            tmcc_done = 1'b1;
            tmcc_ok = 1'b1;
            tmcc_left = -1;
            tmcc_results++;
        end
    endtask

    // Checks at the output of carrier_recovery
    longint outputs = 0;
    longint framed_outputs = 0;
    int     first_sync_checked = 0;
    real    evm_error = 0.0;
    longint evm_symbols = 0;
    int     bursts_seen = 0;
    int     carrier_lock_burst = -1;
    bit     carrier_lock_seen = 1'b0;

    function automatic void check_output();
        int frame;
        int symbol;
        logic [15:0] want;
        logic [15:0] mask;
        place(outputs, frame, symbol);
        mask = 16'hFFFF;
        if (frame < lock_frame) begin
            want = '0;
            if (frame == corrupt_frame && symbol < 32) begin
                want = {3'd1, 13'd0};
                if (symbol == 0) begin
                    want[12] = 1'b1;
                    mask = 16'hF800;
                end
            end
        end else begin
            if (frame == lock_frame && symbol == 0) superframe_base = int'(out_tag[8:7]);
            want = expected_tag(frame, symbol);
        end
        if ((out_tag & mask) !== (want & mask))
            fail($sformatf("tag of frame %0d symbol %0d is %h, expected %h", frame, symbol, out_tag, want));
        if (symbol == 0 && out_tag[15:12] == 4'b0011) begin
            $display("frame_carrier: frame %0d first sync symbol: decode %0d, map change %0d, superframe %0d, position %0d, carrier_lock %0d",
                     frame, out_tag[11], out_tag[10], out_tag[8:7], out_tag[6:4], carrier_lock);
            first_sync_checked++;

            // Collect the TMCC of a superframe from position 0
            if (out_tag[6:4] == 3'd0) begin
                collect_next = 1;
                collect_superframe = int'(out_tag[8:7]);
            end else if (collect_next == int'(out_tag[6:4]) && collect_superframe == int'(out_tag[8:7])) begin
                collect_next++;
                if (collect_next == 8) begin
                    tmcc_due_frame = frame;
                    tmcc_superframe_due = collect_superframe;
                end
            end else begin
                collect_next = -1;
            end
        end
        if (frame == tmcc_due_frame && symbol == 2000) begin
            tmcc_left = 48;
            tmcc_due_frame = -1;
        end

        // Carrier lock and EVM once the loop has settled
        if (symbol >= 192 && (symbol - 192) % 207 == 206) begin
            if (frame >= lock_frame) bursts_seen++;
            if (carrier_lock && !carrier_lock_seen) begin
                carrier_lock_seen = 1'b1;
                carrier_lock_burst = bursts_seen;
            end
        end
        if (carrier_lock_seen && !carrier_lock) fail("carrier_lock fell");
        if (frame >= lock_frame + 1 && symbol >= 192 && (symbol - 192) % 207 < 203) begin
            real error_i;
            real error_q;
            error_i = real'($signed(out_i)) - real'(sent_i[outputs]);
            error_q = real'($signed(out_q)) - real'(sent_q[outputs]);
            evm_error += error_i * error_i + error_q * error_q;
            evm_symbols++;
        end
        outputs++;
    endfunction

    // Status levels at the output of frame_sync
    function automatic void check_status();
        int frame;
        int symbol;
        longint place_number;
        place(framed_outputs, frame, symbol);
        place_number = longint'(frame) * FRAME + symbol;
        if (place_number < longint'(lock_frame) * FRAME + 31 && frame_lock) fail("frame_lock before the confirming sync word");
        if (place_number > longint'(lock_frame) * FRAME + 32 && !frame_lock) fail("frame_lock low after the confirming sync word");
        if (place_number < longint'(lock_frame) * FRAME + 192 && superframe_lock) fail("superframe_lock before the first W2");
        if (place_number > longint'(lock_frame) * FRAME + 194 && !superframe_lock) fail("superframe_lock low after the first W2");
        if (place_number < longint'(lock_frame + 8) * FRAME && map_valid) fail("map_valid before the first decoded frame");
        if (place_number > longint'(lock_frame + 8) * FRAME + 1 && !map_valid) fail("map_valid low in a decoded frame");
        if (lock_lost_event) fail("lock_lost_event");
        framed_outputs++;
    endfunction

    initial begin
        longint number;
        longint next_at;
        logic [7:0] value_i;
        logic [7:0] value_q;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("spacing=%d", spacing_most));
        seed_random(seed);
        carrier_step = TWO_PI * 15.0e3 / 28.86e6;
        carrier_phase = TWO_PI * 37.0 / 360.0;

        // Start 1,436 symbols before a sync word, so that lock is declared in frame 8, the first of a superframe
        if (test == "acquire") begin
            first_frame = 6;
        end else if (test == "candidate") begin
            // The confirming sync word of frame 6 loses all but its first symbol, and the next candidate locks
            first_frame = 4;
            corrupt_frame = 6;
        end else begin
            $fatal(1, "frame_carrier: FAIL, unknown test %0s", test);
        end
        first_symbol = FRAME - 1436;
        last_frame = lock_frame + 9;
        $display("frame_carrier: %0s run, symbols 1 to %0d cycles apart, 37 degrees and 15 kHz of carrier, first frame %0d",
                 test, spacing_most, first_frame);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        number = 0;
        next_at = cycle + 2;
        while (1) begin
            int frame;
            int symbol;
            @(negedge clk);
            cycle++;
            if (framed_valid) check_status();
            if (out_valid) check_output();
            drive_tmcc();
            in_valid = 1'b0;
            if (cycle >= next_at) begin
                next_symbol(number, value_i, value_q);
                in_valid = 1'b1;
                in_i = value_i;
                in_q = value_q;
                number++;
                next_at = cycle + 1 + longint'(random_word() % spacing_most);
            end
            place(outputs, frame, symbol);
            if (frame > last_frame) break;
        end

        $display("frame_carrier: %0d symbols sent, %0d checked at the output, %0d first sync symbols, %0d TMCC results returned",
                 number, outputs, first_sync_checked, tmcc_results);
        $display("frame_carrier: carrier_lock at burst %0d after frame lock, EVM %.2f%% over %0d data symbols from frame %0d",
                 carrier_lock_burst, 100.0 * $sqrt(evm_error / real'(evm_symbols)) / 64.0, evm_symbols, lock_frame + 1);
        if (!carrier_lock_seen) fail("no carrier_lock");
        if (evm_symbols == 0 || $sqrt(evm_error / real'(evm_symbols)) / 64.0 > 0.03) fail("EVM above 3%");
        if (tmcc_results < 1) fail("no TMCC result returned");
        if (errors != 0) $fatal(1, "frame_carrier: FAIL, %0d errors", errors);
        $display("frame_carrier: PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd12 * 64'd4_000_000);
        $fatal(1, "frame_carrier: FAIL, watchdog at cycle %0d", cycle);
    end

endmodule
