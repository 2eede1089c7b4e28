// branch_metric unit testbench
`timescale 1ns/1ps

module branch_metric_tb;

    import unit_pkg::*;

    typedef struct packed {
        logic [19:0] metrics;
        logic        restart;
        logic [2:0]  octant;
        logic        two_bits;
        logic [1:0]  mark_kind;
        logic [7:0]  mark_info;
    } step_t;

    typedef struct packed {
        longint      cycle;
        logic [7:0]  i;
        logic [7:0]  q;
        logic [15:0] tag;
    } symbol_t;

    typedef struct packed {
        step_t  step;
        logic   flush;
        longint ready_cycle;
    } expected_t;

    localparam int LATENCY = 5;
    localparam logic [2:0] KIND_SYNC = 3'd1;
    localparam logic [2:0] KIND_TMCC = 3'd2;
    localparam logic [2:0] KIND_IDENTIFICATION = 3'd3;
    localparam logic [2:0] KIND_DATA = 3'd4;
    localparam logic [2:0] KIND_BURST = 3'd5;

    // Run settings
    string test = "modes";
    int    seed = 1;
    real   cut_share = 0.0;
    bit    half_ready = 1'b0;

    // Clock and DUT
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;

    always #6 clk = ~clk;

    logic        in_valid = 1'b0;
    logic [7:0]  in_i = '0;
    logic [7:0]  in_q = '0;
    logic [15:0] in_tag = '0;
    logic        step_valid;
    logic        step_ready = 1'b1;
    logic [19:0] step_metrics;
    logic        step_restart;
    logic [2:0]  step_octant;
    logic        step_two_bits;
    logic [1:0]  step_mark_kind;
    logic [7:0]  step_mark_info;

    branch_metric dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .in_valid      (in_valid),
        .in_i          (in_i),
        .in_q          (in_q),
        .in_tag        (in_tag),
        .step_valid    (step_valid),
        .step_ready    (step_ready),
        .step_metrics  (step_metrics),
        .step_restart  (step_restart),
        .step_octant   (step_octant),
        .step_two_bits (step_two_bits),
        .step_mark_kind(step_mark_kind),
        .step_mark_info(step_mark_info)
    );

    // Errors
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) $display("branch_metric: ERROR at cycle %0d: %s", cycle, message);
    endfunction

    // Stimulus timing: 2 or 3 cycles (2.887 on average), a share cut to 1 cycle
    symbol_t symbols [$];
    longint  next_cycle;
    real     phase;
    int      cuts = 0;
    int      cuts_in_row = 0;
    int      longest_cut_run = 0;

    function automatic longint symbol_time();
        longint at;
        int spacing;
        phase += 83.333333 / 28.86;
        spacing = int'($floor(phase));
        phase -= real'(spacing);
        if (cut_share > 0.0 && random_uniform() < cut_share) begin
            spacing = 1;
            cuts++;
            cuts_in_row++;
            if (cuts_in_row > longest_cut_run) longest_cut_run = cuts_in_row;
        end else begin
            cuts_in_row = 0;
        end
        at = next_cycle;
        next_cycle += spacing;
        return at;
    endfunction

    // Symbol values: half nominal with noise, half anywhere on the bus
    function automatic void symbol_value(input int kind, input int code, output logic [7:0] i, output logic [7:0] q);
        real sign_i;
        real sign_q;
        if (random_bit()) begin
            i = 8'(random_word());
            q = 8'(random_word());
        end else if (kind == 4 && code == 6) begin
            tc8psk_point(int'(random_word() % 8), 12.0, i, q);
        end else if (kind == 4 && code >= 1 && code <= 5) begin
            sign_i = random_bit() ? 45.25 : -45.25;
            i = to_bus(sign_i + 12.0 * random_gaussian());
            sign_q = random_bit() ? 45.25 : -45.25;
            q = to_bus(sign_q + 12.0 * random_gaussian());
        end else begin
            sign_i = random_bit() ? 64.0 : -64.0;
            i = to_bus(sign_i + 12.0 * random_gaussian());
            q = to_bus(12.0 * random_gaussian());
        end
    endfunction

    // Reference model of the steps, from the symbol sequence alone
    expected_t expected [$];
    bit        frame_seen;
    bit        previous_decode;
    logic [7:0] frame_mark;
    bit        frame_decode;
    bit        tmcc_open;
    int        tmcc_steps;
    bit        pair_waiting;
    logic [4:0] pair_x;
    int        position;
    logic [4:0] pending_x;
    logic [2:0] group_code;
    int        group_slot;
    int        slot_steps;
    int        slots_done;
    int        model_symbol_steps = 0;
    int        model_flush_steps = 0;

    function automatic void model_reset();
        frame_seen = 1'b0;
        previous_decode = 1'b0;
        frame_mark = 8'd0;
        frame_decode = 1'b0;
        tmcc_open = 1'b0;
        pair_waiting = 1'b0;
        position = 0;
        slot_steps = 0;
        slots_done = 0;
        expected.delete();
    endfunction

    function automatic void expect_step(input step_t step, input longint arrival);
        expected_t entry;
        entry.step = step;
        entry.flush = 1'b0;
        entry.ready_cycle = arrival + LATENCY;
        expected.push_back(entry);
        model_symbol_steps++;
    endfunction

    // Mark the first step of every slot of a group
    function automatic void expect_data_step(input step_t step, input longint arrival, input int slot_length);
        if (slot_steps == 0) begin
            step.mark_kind = 2'd2;
            step.mark_info = {2'b00, 6'(group_slot + slots_done)};
        end
        slot_steps++;
        if (slot_steps == slot_length) begin
            slot_steps = 0;
            slots_done++;
        end
        expect_step(step, arrival);
    endfunction

    function automatic int period_bits(input int code);
        case (code)
            2: return 3;
            3: return 4;
            4: return 6;
            5: return 8;
            default: return 2;
        endcase
    endfunction

    // Transmitted order of "Inner code": 1 marks a Y bit
    function automatic bit is_y(input int code, input int bit_position);
        case (code)
            2: return bit_position != 0;
            3: return bit_position == 1 || bit_position == 2;
            4: return bit_position == 1 || bit_position == 2 || bit_position == 4;
            5: return bit_position >= 1 && bit_position <= 4 || bit_position == 6;
            default: return bit_position == 1;
        endcase
    endfunction

    function automatic void model_symbol(input symbol_t symbol);
        logic [2:0] kind;
        logic [2:0] code;
        step_t step;
        kind = symbol.tag[15:13];
        code = symbol.tag[11:9];
        step = '0;

        if (kind == KIND_SYNC && symbol.tag[12]) begin
            previous_decode = frame_decode;
            frame_decode = symbol.tag[11];
            frame_mark = {symbol.tag[11:10], symbol.tag[8:4], 1'b0};
            tmcc_open = 1'b1;
            tmcc_steps = 0;
            pair_waiting = 1'b0;
            position = 0;
        end else if (kind == KIND_TMCC && tmcc_open) begin
            if (!pair_waiting) begin
                pair_x = soft_bit(symbol.i);
                pair_waiting = 1'b1;
            end else begin
                pair_waiting = 1'b0;
                step.metrics = label_metrics(pair_x, soft_bit(symbol.i));
                if (tmcc_steps == 0) begin
                    step.restart = !frame_seen || !previous_decode;
                    step.mark_kind = 2'd1;
                    step.mark_info = frame_mark;
                    frame_seen = 1'b1;
                end
                tmcc_steps++;
                expect_step(step, symbol.cycle);
            end
        end else if (kind == KIND_IDENTIFICATION && tmcc_open) begin
            tmcc_open = 1'b0;
            if (!frame_decode) begin
                for (int k = 0; k < 256; k++) begin
                    expected_t entry;
                    entry = '0;
                    entry.step.metrics = {5'd30, 5'd15, 5'd15, 5'd0};
                    entry.step.mark_kind = (k == 0) ? 2'd3 : 2'd0;
                    entry.flush = 1'b1;
                    expected.push_back(entry);
                end
            end
        end else if (kind == KIND_DATA && frame_decode) begin
            if (symbol.tag[12]) begin
                position = 0;
                pair_waiting = 1'b0;
                group_code = code;
                group_slot = int'(symbol.tag[8:3]);
                slot_steps = 0;
                slots_done = 0;
            end
            if (code == 3'd0) begin
                if (!pair_waiting) begin
                    pair_x = soft_bit(symbol.i);
                    pair_waiting = 1'b1;
                end else begin
                    pair_waiting = 1'b0;
                    step.metrics = label_metrics(pair_x, soft_bit(symbol.i));
                    expect_data_step(step, symbol.cycle, 1624);
                end
            end else if (code <= 3'd5) begin
                logic [7:0] axis [2];
                axis[0] = symbol.i;
                axis[1] = symbol.q;
                for (int half = 0; half < 2; half++) begin
                    logic [4:0] received;
                    received = soft_bit(axis[half]);
                    if (position == 0) begin
                        pending_x = received;
                    end else begin
                        step = '0;
                        if (position == 1) step.metrics = label_metrics(pending_x, received);
                        else if (is_y(code, position)) step.metrics = label_metrics(5'd0, received);
                        else step.metrics = label_metrics(received, 5'd0);
                        expect_data_step(step, symbol.cycle, 1624);
                    end
                    position = (position + 1) % period_bits(code);
                end
            end else if (code == 3'd6) begin
                step.metrics = tc8psk_metrics(symbol.i, symbol.q);
                step.octant = tc8psk_octant(symbol.i, symbol.q);
                step.two_bits = 1'b1;
                expect_data_step(step, symbol.cycle, 812);
            end
        end
    endfunction

    // Frame generation
    logic [2:0] slot_code [48];
    int         group_length [8] = '{4, 2, 3, 4, 6, 8, 1, 1};

    function automatic void add_symbol(input logic [15:0] tag);
        symbol_t symbol;
        symbol.cycle = symbol_time();
        symbol_value(int'(tag[15:13]), int'(tag[11:9]), symbol.i, symbol.q);
        symbol.tag = tag;
        symbols.push_back(symbol);
    endfunction

    function automatic void add_frame(input bit decode, input bit map_change, input int position_in_superframe,
                                      input int tmcc_symbols, input int data_symbols);
        int slot_time;
        int group_start;
        for (int k = 0; k < 32; k++) begin
            if (k == 0) add_symbol({KIND_SYNC, 1'b1, decode, map_change, 1'b0, 2'd1, 3'(position_in_superframe), 4'd0});
            else add_symbol({KIND_SYNC, 13'd0});
        end
        for (int k = 0; k < tmcc_symbols; k++) add_symbol({KIND_TMCC, 13'd0});
        for (int k = 0; k < 20; k++) add_symbol({KIND_IDENTIFICATION, 13'd0});
        group_start = 0;
        for (int k = 0; k < data_symbols; k++) begin
            logic first;
            logic [2:0] code;
            slot_time = k / 812;
            code = slot_code[slot_time];
            if (k % 812 == 0 && (slot_time == 0 || code != slot_code[slot_time - 1]
                                 || slot_time - group_start == group_length[code]))
                group_start = slot_time;
            first = (k == group_start * 812);
            if (decode) add_symbol({KIND_DATA, first, code, 6'(slot_time), 3'd0});
            else add_symbol({KIND_DATA, 13'd0});
            if (k % 203 == 202)
                for (int b = 0; b < 4; b++) add_symbol({KIND_BURST, 13'd0});
        end
    endfunction

    // Step checker, once a cycle at the falling edge
    int     steps_seen = 0;
    int     flush_seen = 0;
    longint last_flush_cycle = -10;
    int     occupancy_peak = 0;
    longint taken_before = 0;

    function automatic void check_steps();
        int waiting;
        if (half_ready) step_ready = cycle[0];

        // Count the steps that the FIFO holds now, seen from its output
        waiting = 0;
        foreach (expected[e]) begin
            if (expected[e].flush || expected[e].ready_cycle > cycle) break;
            waiting++;
        end
        if (waiting > occupancy_peak) occupancy_peak = waiting;

        if (expected.size() != 0 && !expected[0].flush && expected[0].ready_cycle <= cycle && !step_valid)
            fail($sformatf("step due at cycle %0d is missing", expected[0].ready_cycle));
        if (!(step_valid && step_ready)) return;
        steps_seen++;
        if (expected.size() == 0) begin
            fail("step without a symbol");
            return;
        end
        begin
            expected_t want;
            step_t got;
            want = expected.pop_front();
            got = {step_metrics, step_restart, step_octant, step_two_bits, step_mark_kind, step_mark_info};
            if (got !== want.step)
                fail($sformatf("step %0d is metrics %h restart %0d octant %0d two %0d mark %0d/%h, model %h %0d %0d %0d %0d/%h",
                               steps_seen, got.metrics, got.restart, got.octant, got.two_bits, got.mark_kind, got.mark_info,
                               want.step.metrics, want.step.restart, want.step.octant, want.step.two_bits,
                               want.step.mark_kind, want.step.mark_info));
            if (want.flush) begin
                flush_seen++;
                if (cycle - last_flush_cycle < 2) fail("flush steps closer than every other cycle");
                last_flush_cycle = cycle;
            end else if (want.ready_cycle > cycle) begin
                fail($sformatf("step %0d left %0d cycles after its symbol, before the latency of %0d",
                               steps_seen, cycle - want.ready_cycle + LATENCY, LATENCY));
            end
        end
    endfunction

    task automatic run_symbols(input longint stop_cycle);
        while ((symbols.size() != 0 || expected.size() != 0) && cycle < stop_cycle) begin
            @(negedge clk);
            cycle++;
            in_valid = 1'b0;
            if (symbols.size() != 0 && symbols[0].cycle == cycle) begin
                symbol_t symbol;
                symbol = symbols.pop_front();
                model_symbol(symbol);
                in_valid = 1'b1;
                in_i = symbol.i;
                in_q = symbol.q;
                in_tag = symbol.tag;
            end
            check_steps();
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            cycle++;
            in_valid = 1'b0;
            check_steps();
        end
    endtask

    task automatic start_symbols();
        symbols.delete();
        next_cycle = cycle + 3;
        phase = 0.0;
    endtask

    // Frame plan: phase 0 runs out, phase 1 is cut by a reset in its flush, phase 2 follows the reset
    typedef struct packed {
        int phase;
        bit decode;
        bit map_change;
        int position;
        int tmcc_symbols;
        int data_symbols;
    } frame_plan_t;

    frame_plan_t plan [$];
    int          phase_count = 3;

    function automatic void plan_frame(input int phase, input bit decode, input bit map_change, input int position,
                                       input int tmcc_symbols, input int data_symbols);
        frame_plan_t entry;
        entry.phase = phase;
        entry.decode = decode;
        entry.map_change = map_change;
        entry.position = position;
        entry.tmcc_symbols = tmcc_symbols;
        entry.data_symbols = data_symbols;
        plan.push_back(entry);
    endfunction

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        seed_random(seed);
        model_reset();
        repeat (3) @(negedge clk);
        cycle = 3;
        rst_n = 1'b1;

        if (test == "modes") begin
            // Every modulation in one map, a cut TMCC field, frames without decode, a reset in a flush
            int map [48] = '{6, 0, 0, 0, 0, 1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 5, 5, 5, 5,
                             5, 5, 5, 5, 7, 6, 6, 1, 1, 2, 2, 2, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6};
            $display("branch_metric: modes run, every modulation, spacing 2 or 3 cycles");
            foreach (map[s]) slot_code[s] = 3'(map[s]);
            plan_frame(0, 1'b0, 1'b0, 0, 140, 203 * 3);
            plan_frame(0, 1'b1, 1'b1, 1, 140, 48 * 812);
            plan_frame(0, 1'b1, 1'b0, 2, 90, 812 * 2 + 100);
            plan_frame(0, 1'b0, 1'b0, 3, 140, 203);
            plan_frame(0, 1'b1, 1'b0, 4, 140, 812);
            plan_frame(1, 1'b0, 1'b0, 5, 140, 0);
            plan_frame(2, 1'b1, 1'b0, 6, 140, 812 * 3);
        end else if (test == "spacing" || test == "half" || test == "overload") begin
            // QPSK 7/8 with a share of spacings cut to one cycle, or an array that takes every other cycle
            bit slow_code;
            if (test == "spacing") cut_share = 0.05;
            half_ready = test != "spacing";
            slow_code = test == "half";
            foreach (slot_code[s]) slot_code[s] = slow_code ? 3'd2 : 3'd5;
            $display("branch_metric: %0s run, %0s in every slot, %.0f%% of spacings cut to 1 cycle, step_ready %0s",
                     test, slow_code ? "QPSK 2/3" : "QPSK 7/8", 100.0 * cut_share, half_ready ? "every other cycle" : "high");
            plan_frame(0, 1'b1, 1'b0, 0, 140, 48 * 812);
        end else begin
            fail($sformatf("unknown test %0s", test));
        end

        for (int phase = 0; phase < phase_count; phase++) begin
            start_symbols();
            foreach (plan[k])
                if (plan[k].phase == phase)
                    add_frame(plan[k].decode, plan[k].map_change, plan[k].position, plan[k].tmcc_symbols, plan[k].data_symbols);
            if (symbols.size() == 0) break;
            $display("branch_metric: phase %0d, %0d symbols queued, %0d spacings cut, at most %0d in a row",
                     phase, symbols.size(), cuts, longest_cut_run);
            run_symbols(symbols[symbols.size() - 1].cycle + ((phase == 1) ? 200 : 1200));
            $display("branch_metric: %0d steps checked, %0d of them flush steps, FIFO peak %0d",
                     steps_seen, flush_seen, occupancy_peak);
            if (test == "modes" && phase == 0 && occupancy_peak > 2)
                fail($sformatf("FIFO peak %0d above 2 with spacings of 2 or 3 cycles", occupancy_peak));

            // Reset in the middle of the flush, which must stop it
            if (phase == 1) begin
                if (flush_seen <= 512 || flush_seen >= 768) fail("the reset did not fall inside the flush");
                rst_n = 1'b0;
                idle(3);
                if (step_valid) fail("step valid during reset");
                model_reset();
                rst_n = 1'b1;
                idle(600);
            end
        end

        $display("branch_metric: %0d steps checked in all, %0d of them flush steps, FIFO peak %0d",
                 steps_seen, flush_seen, occupancy_peak);
        if (expected.size() != 0) fail($sformatf("%0d modelled steps never left", expected.size()));
        if (steps_seen < 1000) fail("too few steps");
        if (errors != 0) $fatal(1, "branch_metric: FAIL, %0d errors", errors);
        $display("branch_metric: PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd12 * 64'd1_000_000);
        $fatal(1, "branch_metric: FAIL, watchdog at cycle %0d", cycle);
    end

endmodule
