// Viterbi unit testbench: acs_array and traceback
`timescale 1ns/1ps

module traceback_tb;

    import unit_pkg::*;

    typedef struct packed {
        logic [19:0] metrics;
        logic        restart;
        logic [2:0]  octant;
        logic        two_bits;
        logic [1:0]  mark_kind;
        logic [7:0]  mark_info;
        logic        source_u;
        logic        source_coded;
    } step_t;

    typedef struct packed {
        longint      cycle;
        logic [1:0]  count;
        step_t       first;
        step_t       second;
    } arrival_t;

    typedef struct packed {
        logic [7:0] data;
        logic [1:0] kind;
        logic       first;
        logic [5:0] slot;
        logic [7:0] index;
        logic [7:0] frame;
    } byte_t;

    localparam int TRACE_DEPTH = 88;
    localparam int BLOCK = 56;
    localparam int DECODE_BACK = 144;
    localparam real CYCLES_PER_SYMBOL = 83.333333 / 28.86;

    // Run settings
    int  code = 5;
    real rate = 1.0;
    real jitter = 0.0;
    real esn0 = 99.0;
    int  seed = 1;
    int  slots_long = 42;
    bit  noiseless;
    real sigma;

    // Clock and DUT
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;

    always #6 clk = ~clk;

    logic        step_valid = 1'b0;
    logic        step_ready;
    logic [19:0] step_metrics = '0;
    logic        step_restart = 1'b0;
    logic [2:0]  step_octant = '0;
    logic        step_two_bits = 1'b0;
    logic [1:0]  step_mark_kind = '0;
    logic [7:0]  step_mark_info = '0;
    logic        decision_valid;
    logic [63:0] decision_bits;
    logic [2:0]  decision_octant;
    logic        decision_two_bits;
    logic [1:0]  decision_mark_kind;
    logic [7:0]  decision_mark_info;
    logic [5:0]  decision_best_state;
    logic        byte_valid;
    logic [7:0]  byte_data;
    logic [1:0]  byte_kind;
    logic        byte_first;
    logic [5:0]  byte_slot;
    logic [7:0]  byte_index;
    logic [7:0]  byte_frame;

    acs_array #(.ACS_WIDTH(64)) acs (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .step_valid         (step_valid),
        .step_ready         (step_ready),
        .step_metrics       (step_metrics),
        .step_restart       (step_restart),
        .step_octant        (step_octant),
        .step_two_bits      (step_two_bits),
        .step_mark_kind     (step_mark_kind),
        .step_mark_info     (step_mark_info),
        .decision_valid     (decision_valid),
        .decision_bits      (decision_bits),
        .decision_octant    (decision_octant),
        .decision_two_bits  (decision_two_bits),
        .decision_mark_kind (decision_mark_kind),
        .decision_mark_info (decision_mark_info),
        .decision_best_state(decision_best_state)
    );

    traceback dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .decision_valid     (decision_valid),
        .decision_bits      (decision_bits),
        .decision_octant    (decision_octant),
        .decision_two_bits  (decision_two_bits),
        .decision_mark_kind (decision_mark_kind),
        .decision_mark_info (decision_mark_info),
        .decision_best_state(decision_best_state),
        .byte_valid         (byte_valid),
        .byte_data          (byte_data),
        .byte_kind          (byte_kind),
        .byte_first         (byte_first),
        .byte_slot          (byte_slot),
        .byte_index         (byte_index),
        .byte_frame         (byte_frame)
    );

    // Errors
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) $display("traceback: ERROR at cycle %0d: %s", cycle, message);
    endfunction

    // Stimulus
    arrival_t arrivals [$];
    step_t    pending [$];
    longint   symbol_number;
    longint   time_base;
    longint   last_arrival;
    logic [5:0] encoder_state;

    function automatic longint symbol_cycle();
        real position;
        longint result;
        position = real'(symbol_number) * CYCLES_PER_SYMBOL / rate;
        if (jitter > 0.0) position += jitter * (2.0 * random_uniform() - 1.0);
        result = time_base + longint'($floor(position));
        if (result <= last_arrival) result = last_arrival + 1;
        symbol_number++;
        last_arrival = result;
        return result;
    endfunction

    function automatic void add_symbol(input int count, input step_t first, input step_t second);
        arrival_t entry;
        entry.cycle  = symbol_cycle();
        entry.count  = 2'(count);
        entry.first  = first;
        entry.second = second;
        arrivals.push_back(entry);
    endfunction

    function automatic void add_step_at(input longint at, input step_t step);
        arrival_t entry;
        entry.cycle  = at;
        entry.count  = 2'd1;
        entry.first  = step;
        entry.second = '0;
        arrivals.push_back(entry);
        last_arrival = at;
    endfunction

    function automatic void skip_symbols(input int count);
        symbol_number += count;
    endfunction

    // Soft bit of a BPSK or QPSK axis carrying one coded bit
    function automatic logic [4:0] received_bit(input bit value, input real amplitude);
        real level;
        level = value ? -amplitude : amplitude;
        if (!noiseless) level += sigma * random_gaussian();
        return soft_bit(to_bus(level));
    endfunction

    // Header: 32 sync symbols, 140 TMCC symbols (70 steps), 20 identification symbols
    function automatic void add_header(input bit restart, input logic [7:0] fields);
        skip_symbols(32);
        for (int step = 0; step < 70; step++) begin
            step_t entry;
            bit information;
            logic [1:0] coded;
            logic [4:0] soft_x;
            logic [4:0] soft_y;
            information = (step < 64) ? random_bit() : 1'b0;
            coded = encoder_output(encoder_state, information);
            encoder_state = encoder_next(encoder_state, information);
            entry = '0;
            soft_x = received_bit(coded[1], 64.0);
            soft_y = received_bit(coded[0], 64.0);
            entry.metrics = label_metrics(soft_x, soft_y);
            entry.source_coded = information;
            if (step == 0) begin
                entry.restart   = restart;
                entry.mark_kind = 2'd1;
                entry.mark_info = fields;
            end
            skip_symbols(1);
            add_symbol(1, entry, '0);
        end
    endfunction

    // Flush of a frame without decode: 256 steps of received zeros, one every other cycle
    function automatic void add_flush();
        step_t entry;
        longint at;
        entry = '0;
        entry.metrics = {5'd30, 5'd15, 5'd15, 5'd0};
        at = last_arrival + 2;
        for (int step = 0; step < 256; step++) begin
            entry.mark_kind = (step == 0) ? 2'd3 : 2'd0;
            add_step_at(at, entry);
            at += 2;
        end
        time_base = at + 20 - longint'($floor(real'(symbol_number) * CYCLES_PER_SYMBOL / rate));
    endfunction

    // Data of QPSK 7/8 (code 5) or TC8PSK 2/3 (code 6), slot after slot
    int data_symbols;

    longint data_first_cycle;
    longint data_last_cycle;
    longint data_steps = 0;

    function automatic void add_data_symbol(input int count, input step_t first, input step_t second);
        add_symbol(count, first, second);
        if (data_symbols == 0) data_first_cycle = last_arrival;
        data_last_cycle = last_arrival;
        data_steps += count;
        data_symbols++;
        if (data_symbols % 203 == 0) skip_symbols(4);
    endfunction

    function automatic void add_qpsk78_slots(input int slots);
        // Steps 1 to 7 of a period: X sent in steps 1, 5, 7, Y in steps 1 to 4 and 6
        localparam bit [6:0] SEND_X = 7'b1000101;
        localparam bit [6:0] SEND_Y = 7'b1111010;
        int step_in_slot;
        int slot;
        step_t steps [7];
        logic [4:0] soft_x [7];
        logic [4:0] soft_y [7];
        int owner [8];
        bit is_y [8];
        step_in_slot = 0;
        slot = 0;
        while (slot < slots) begin
            int bits;
            bits = 0;
            for (int step = 0; step < 7; step++) begin
                bit information;
                logic [1:0] coded;
                information = random_bit();
                coded = encoder_output(encoder_state, information);
                encoder_state = encoder_next(encoder_state, information);
                steps[step] = '0;
                steps[step].source_coded = information;
                if (step_in_slot == 0) begin
                    steps[step].mark_kind = 2'd2;
                    steps[step].mark_info = {2'b00, 6'((slot / 7) * 8 + slot % 7)};
                end
                soft_x[step] = SEND_X[6 - step] ? received_bit(coded[1], 45.25) : 5'd0;
                soft_y[step] = SEND_Y[6 - step] ? received_bit(coded[0], 45.25) : 5'd0;
                if (SEND_X[6 - step]) begin
                    owner[bits] = step;
                    is_y[bits] = 1'b0;
                    bits++;
                end
                if (SEND_Y[6 - step]) begin
                    owner[bits] = step;
                    is_y[bits] = 1'b1;
                    bits++;
                end
                steps[step].metrics = label_metrics(soft_x[step], soft_y[step]);
                step_in_slot++;
                if (step_in_slot == 1624) begin
                    step_in_slot = 0;
                    slot++;
                end
            end

            // A step leaves with the symbol that carries its last bit, the I bit's step first
            for (int symbol = 0; symbol < 4; symbol++) begin
                int count;
                step_t done [2];
                count = 0;
                for (int half = 0; half < 2; half++) begin
                    int bit_number;
                    bit_number = 2 * symbol + half;
                    if (bit_number == 7 || owner[bit_number + 1] != owner[bit_number]) begin
                        done[count] = steps[owner[bit_number]];
                        count++;
                    end
                end
                add_data_symbol(count, done[0], done[1]);
            end
        end
    endfunction

    function automatic void add_tc8psk_slots(input int slots);
        for (int slot = 0; slot < slots; slot++) begin
            for (int step = 0; step < 812; step++) begin
                step_t entry;
                bit uncoded;
                bit information;
                logic [1:0] coded;
                logic signed [7:0] value_i;
                logic signed [7:0] value_q;
                uncoded = random_bit();
                information = random_bit();
                coded = encoder_output(encoder_state, information);
                encoder_state = encoder_next(encoder_state, information);
                tc8psk_point(4 * uncoded + 2 * coded[1] + coded[0], noiseless ? 0.0 : sigma, value_i, value_q);
                entry = '0;
                entry.metrics = tc8psk_metrics(value_i, value_q);
                entry.octant = tc8psk_octant(value_i, value_q);
                entry.two_bits = 1'b1;
                entry.source_u = uncoded;
                entry.source_coded = information;
                if (step == 0) begin
                    entry.mark_kind = 2'd2;
                    entry.mark_info = {2'b00, 6'(slot)};
                end
                add_data_symbol(1, entry, '0);
            end
        end
    endfunction

    function automatic void add_frame(input bit decode, input bit restart, input int position, input int slots);
        logic [7:0] fields;
        fields = {decode, 1'b0, 2'd1, 3'(position), 1'b0};
        add_header(restart, fields);
        if (!decode) begin
            skip_symbols(1);
            add_flush();
        end else begin
            skip_symbols(20);
            data_symbols = 0;
            if (code == 6) add_tc8psk_slots(slots);
            else add_qpsk78_slots(slots);
        end
    endfunction

    // Reference model: path metrics, decisions, best state, traceback and byte assembly
    step_t       model_step [$];
    logic [63:0] model_decision [$];
    logic [5:0]  model_best [$];
    longint      model_cycle [$];
    logic [5:0]  trace_state [$];
    int          path_metric [64];
    byte_t       expected [$];
    int          bit_errors = 0;
    longint      bits_checked = 0;

    // Byte assembly state
    logic [1:0] segment_kind;
    int         segment_left;
    int         segment_index;
    logic [5:0] segment_slot;
    logic [7:0] segment_frame;
    logic [7:0] assembled;
    int         assembled_bits;

    function automatic void model_reset();
        model_step.delete();
        model_decision.delete();
        model_best.delete();
        model_cycle.delete();
        trace_state.delete();
        expected.delete();
        for (int s = 0; s < 64; s++) path_metric[s] = 0;
        segment_kind = 2'd0;
        segment_left = 0;
        segment_slot = 6'd0;
        segment_frame = 8'd0;
        assembled_bits = 0;
    endfunction

    function automatic void model_push_bit(input bit value);
        assembled = {assembled[6:0], value};
        assembled_bits++;
        if (assembled_bits == 8) begin
            byte_t entry;
            entry.data  = assembled;
            entry.kind  = segment_kind;
            entry.first = segment_index == 0;
            entry.slot  = segment_slot;
            entry.index = 8'(segment_index);
            entry.frame = segment_frame;
            expected.push_back(entry);
            assembled_bits = 0;
            segment_index++;
            segment_left--;
            if (segment_left == 0) segment_kind = 2'd0;
        end
    endfunction

    function automatic void model_output_step(input int t, input bit coded, input bit uncoded);
        step_t step;
        bit counting;
        step = model_step[t];
        if (step.mark_kind != 2'd0) begin
            segment_kind = 2'd0;
            assembled_bits = 0;
            segment_index = 0;
            if (step.mark_kind == 2'd1) begin
                segment_kind  = 2'd1;
                segment_left  = 8;
                segment_slot  = 6'd0;
                segment_frame = step.mark_info;
            end else if (step.mark_kind == 2'd2) begin
                segment_kind  = 2'd2;
                segment_left  = 203;
                segment_slot  = step.mark_info[5:0];
            end
        end
        counting = segment_kind != 2'd0;
        if (counting) begin
            if (step.two_bits) model_push_bit(uncoded);
            model_push_bit(coded);
        end
        if (counting) begin
            if (step.two_bits && uncoded != step.source_u) bit_errors++;
            if (coded != step.source_coded) bit_errors++;
            bits_checked += step.two_bits ? 2 : 1;
        end
    endfunction

    function automatic void model_take(input step_t step);
        logic [63:0] decisions;
        int next_metric [64];
        int best;
        int n;
        if (step.restart)
            for (int s = 0; s < 64; s++) path_metric[s] = 0;
        for (int s = 0; s < 64; s++) begin
            logic [4:0] a;
            logic [1:0] label;
            logic [1:0] label_one;
            int candidate_zero;
            int candidate_one;
            a = 5'(s);
            label = {s[5] ^ a[4] ^ a[3] ^ a[2], s[5] ^ a[3] ^ a[2] ^ a[0]};
            label_one = ~label;
            candidate_zero = path_metric[{a, 1'b0}] + int'(step.metrics[5 * int'(label) +: 5]);
            candidate_one  = path_metric[{a, 1'b1}] + int'(step.metrics[5 * int'(label_one) +: 5]);
            decisions[s] = candidate_one < candidate_zero;
            next_metric[s] = decisions[s] ? candidate_one : candidate_zero;
        end
        best = 0;
        for (int s = 0; s < 64; s++) begin
            path_metric[s] = next_metric[s];
            if (next_metric[s] < next_metric[best]) best = s;
        end
        model_step.push_back(step);
        model_decision.push_back(decisions);
        model_best.push_back(6'(best));
        model_cycle.push_back(cycle);
        n = model_step.size() - 1;

        // At the end of a period, trace 88 steps from its best state, then decode the block before it
        if (n % BLOCK == BLOCK - 1) begin
            logic [5:0] state;
            state = model_best[n];
            for (int t = n; t > n - TRACE_DEPTH; t--)
                state = {state[4:0], (t >= 0) ? model_decision[t][state] : 1'b0};
            trace_state.push_back(state);
            if (trace_state.size() >= 2) begin
                bit coded [BLOCK];
                bit uncoded [BLOCK];
                state = trace_state[trace_state.size() - 2];
                for (int k = 0; k < BLOCK; k++) begin
                    int t;
                    logic decision;
                    logic [1:0] label;
                    t = n - DECODE_BACK - k;
                    coded[k] = state[5];
                    decision = (t >= 0) ? model_decision[t][state] : 1'b0;
                    label = {state[5] ^ state[4] ^ state[3] ^ state[2], state[5] ^ state[3] ^ state[2] ^ state[0]};
                    label ^= {decision, decision};
                    uncoded[k] = (t >= 0) ? uncoded_bit(model_step[t].octant, label[1], label[0]) : 1'b0;
                    state = {state[4:0], decision};
                end
                for (int k = BLOCK - 1; k >= 0; k--)
                    if (n - DECODE_BACK - k >= 0) model_output_step(n - DECODE_BACK - k, coded[k], uncoded[k]);
            end
        end
    endfunction

    // Step bus driver, one pass at every falling edge
    bit     ready_at_edge = 1'b0;
    int     queue_peak = 0;
    longint steps_taken = 0;

    function automatic void drive_steps();
        if (step_valid && ready_at_edge) begin
            model_take(pending.pop_front());
            steps_taken++;
        end
        while (arrivals.size() != 0 && arrivals[0].cycle <= cycle) begin
            arrival_t entry;
            entry = arrivals.pop_front();
            if (entry.cycle < cycle) fail("stimulus fell behind");
            pending.push_back(entry.first);
            if (entry.count == 2'd2) pending.push_back(entry.second);
        end
        if (pending.size() > queue_peak) queue_peak = pending.size();
        step_valid = pending.size() != 0;
        if (step_valid) begin
            step_t head;
            head = pending[0];
            step_metrics   = head.metrics;
            step_restart   = head.restart;
            step_octant    = head.octant;
            step_two_bits  = head.two_bits;
            step_mark_kind = head.mark_kind;
            step_mark_info = head.mark_info;
        end
        ready_at_edge = step_ready;
    endfunction

    // Decision, best state and byte monitors
    int     decisions_seen = 0;
    int     best_due [$];
    longint best_cycle [$];
    int     bytes_seen = 0;

    function automatic void check_outputs();
        if (best_cycle.size() != 0 && best_cycle[0] == cycle) begin
            int d;
            d = best_due.pop_front();
            void'(best_cycle.pop_front());
            if (decision_best_state !== model_best[d])
                fail($sformatf("best state of step %0d is %0d, model %0d", d, decision_best_state, model_best[d]));
        end
        if (decision_valid) begin
            int d;
            d = decisions_seen++;
            if (d >= model_decision.size()) begin
                fail("decision without a step");
            end else begin
                if (decision_bits !== model_decision[d])
                    fail($sformatf("decisions of step %0d are %h, model %h", d, decision_bits, model_decision[d]));
                if ({decision_octant, decision_two_bits, decision_mark_kind, decision_mark_info}
                    !== {model_step[d].octant, model_step[d].two_bits, model_step[d].mark_kind, model_step[d].mark_info})
                    fail($sformatf("side fields of step %0d differ", d));
                if (cycle != model_cycle[d] + 1)
                    fail($sformatf("decisions of step %0d came %0d cycles after the step was taken", d, cycle - model_cycle[d] + 1));
                best_due.push_back(d);
                best_cycle.push_back(cycle + 3);
            end
        end
        if (byte_valid) begin
            bytes_seen++;
            if (expected.size() == 0) begin
                fail($sformatf("unexpected byte %h", byte_data));
            end else begin
                byte_t want;
                want = expected.pop_front();
                if ({byte_data, byte_kind, byte_first, byte_slot, byte_index, byte_frame} !== want)
                    fail($sformatf("byte %0d is %h kind %0d first %0d slot %0d index %0d frame %h, model %h kind %0d first %0d slot %0d index %0d frame %h",
                                   bytes_seen, byte_data, byte_kind, byte_first, byte_slot, byte_index, byte_frame,
                                   want.data, want.kind, want.first, want.slot, want.index, want.frame));
            end
        end
    endfunction

    task automatic start_stream(input longint start);
        arrivals.delete();
        pending.delete();
        symbol_number = 0;
        time_base = start;
        last_arrival = start;
        encoder_state = 6'd0;
    endtask

    initial begin
        int reset_bytes;
        int frame_slots [];
        int phases;
        void'($value$plusargs("code=%d", code));
        void'($value$plusargs("rate=%f", rate));
        void'($value$plusargs("jitter=%f", jitter));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("slots=%d", slots_long));
        noiseless = !$value$plusargs("esn0=%f", esn0);
        sigma = noiseless ? 0.0 : axis_sigma(esn0);
        seed_random(seed);
        frame_slots = '{0, slots_long, 3, 2, 1};
        phases = 2;
        if (code != 5 && code != 6) begin
            $fatal(1, "traceback: FAIL, code %0d is not QPSK 7/8 (5) or TC8PSK 2/3 (6)", code);
        end
        $display("traceback: %0s at %.3f times the symbol rate, jitter %.2f cycles, %0s, %0d slots",
                 (code == 6) ? "TC8PSK 2/3" : "QPSK 7/8", rate, jitter,
                 noiseless ? "no noise" : $sformatf("Es/N0 %.1f dB", esn0), slots_long);

        // Frames 0 to 2 (without decode, a long frame, part of the next) are cut by a reset in the
        // third slot of frame 2, and frames 3 and 4 follow the reset
        model_reset();
        repeat (5) @(negedge clk);
        cycle = 5;
        rst_n = 1'b1;
        for (int phase = 0; phase < phases; phase++) begin
            longint stop;
            longint drained;
            start_stream(cycle + 10);
            for (int frame = 0; frame < frame_slots.size(); frame++) begin
                if ((frame >= 3) != (phase == 1)) continue;
                add_frame(frame != 0, frame == 0 || frame == 1 || frame == 3, frame, frame_slots[frame]);
                if (frame == 1) begin
                    $display("traceback: long frame carries %0d data steps in %0d cycles (%.4f a cycle, %.4f inside a block)",
                             data_steps, data_last_cycle - data_first_cycle + 1,
                             real'(data_steps) / real'(data_last_cycle - data_first_cycle + 1),
                             ((code == 6) ? 1.0 : 1.75) * rate / CYCLES_PER_SYMBOL);
                end
            end
            $display("traceback: %0d symbol arrivals queued, running", arrivals.size());
            stop = (phase == 0) ? arrivals[arrivals.size() - 1].cycle - 1000 : 0;
            drained = -1;
            while ((phase == 0) ? cycle < stop : (drained < 0 || cycle < drained + 3000)) begin
                @(negedge clk);
                cycle++;
                check_outputs();
                drive_steps();
                if (steps_taken == 20000) $display("traceback: %0d steps taken, %0d bytes checked", steps_taken, bytes_seen);
                if (drained < 0 && arrivals.size() == 0 && pending.size() == 0) drained = cycle;
            end
            if (phase == 1) break;

            $display("traceback: reset at cycle %0d after %0d steps, %0d bytes checked, %0d bytes waiting, %0d bit errors in %0d bits",
                     cycle, steps_taken, bytes_seen, expected.size(), bit_errors, bits_checked);
            reset_bytes = bytes_seen;
            rst_n = 1'b0;
            repeat (8) begin
                @(negedge clk);
                cycle++;
                if (byte_valid || decision_valid) fail("output valid during reset");
            end
            model_reset();
            decisions_seen = 0;
            best_due.delete();
            best_cycle.delete();
            step_valid = 1'b0;
            ready_at_edge = 1'b0;
            rst_n = 1'b1;
        end

        $display("traceback: %0d steps taken, %0d bytes checked (%0d after the reset), step queue peak %0d",
                 steps_taken, bytes_seen, bytes_seen - reset_bytes, queue_peak);
        $display("traceback: %0d decoded bit errors against the source in %0d bits", bit_errors, bits_checked);
        if (expected.size() != 0) fail($sformatf("%0d modelled bytes never left", expected.size()));
        if (bytes_seen < 200) fail("too few bytes");
        if (noiseless && bit_errors != 0) fail("decoded bits differ from the source without noise");
        if (errors != 0) $fatal(1, "traceback: FAIL, %0d errors", errors);
        $display("traceback: PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd12 * 64'd1_000_000);
        $fatal(1, "traceback: FAIL, watchdog at cycle %0d", cycle);
    end

endmodule
