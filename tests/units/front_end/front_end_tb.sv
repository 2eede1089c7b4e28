// Front-end chain testbench: ADC capture to timing recovery
`timescale 1ns/1fs

module front_end_tb;

    import unit_pkg::*;

    localparam real CORE_HALF = 6.0;
    localparam real ADC_HALF = 17.325 / 2.0;
    localparam real ROLL_OFF = 0.35;
    localparam int  PULSE_SPAN = 8;
    localparam real QPSK_LEVEL = 45.254834;

    // Run settings
    real ppm = 100.0;
    int  seed = 1;
    int  symbols_per_stage = 6000;

    // Clocks, offset so that no clk_adc edge meets a clk_core edge
    logic clk_core = 1'b0;
    logic clk_adc = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_adc_n = 1'b0;
    logic [7:0] adc_i = '0;
    logic [7:0] adc_q = '0;

    always #(CORE_HALF) clk_core = ~clk_core;

    initial begin
        #(1.031);
        forever #(ADC_HALF) clk_adc = ~clk_adc;
    end

    // DUT: clock_reset, adc_capture, sample_fifo, rrc_filter, timing_recovery
    logic       core_clk;
    logic       adc_clk;
    logic       core_rst_n;
    logic       adc_rst_n;
    logic       core_rst_in_adc_n;
    logic       adc_rst_in_core_n;
    logic       capture_valid;
    logic [7:0] capture_i;
    logic [7:0] capture_q;
    logic       sample_valid;
    logic [7:0] sample_i;
    logic [7:0] sample_q;
    logic       filtered_valid;
    logic [9:0] filtered_i;
    logic [9:0] filtered_q;
    logic       symbol_valid;
    logic [7:0] symbol_i;
    logic [7:0] symbol_q;

    clock_reset clocks (
        .clk_core          (clk_core),
        .clk_adc           (clk_adc),
        .clk_ring          (1'b0),
        .clk_scan          (1'b0),
        .test_mode         (1'b0),
        .rst_core_n        (rst_core_n),
        .rst_adc_n         (rst_adc_n),
        .rst_ring_n        (1'b0),
        .core_clk          (core_clk),
        .adc_clk           (adc_clk),
        .ring_clk          (),
        .ts_clk            (),
        .ts_clk_out        (),
        .ts_phase          (),
        .core_rst_n        (core_rst_n),
        .adc_rst_n         (adc_rst_n),
        .ring_rst_n        (),
        .ts_rst_n          (),
        .core_rst_in_adc_n (core_rst_in_adc_n),
        .adc_rst_in_core_n (adc_rst_in_core_n),
        .core_rst_in_ring_n(),
        .ring_rst_in_core_n()
    );

    adc_capture capture (
        .clk          (adc_clk),
        .rst_n        (adc_rst_n),
        .peer_rst_n   (core_rst_in_adc_n),
        .adc_i        (adc_i),
        .adc_q        (adc_q),
        .capture_valid(capture_valid),
        .capture_i    (capture_i),
        .capture_q    (capture_q)
    );

    sample_fifo fifo (
        .write_clk       (adc_clk),
        .write_rst_n     (adc_rst_n),
        .write_peer_rst_n(core_rst_in_adc_n),
        .scan_en         (1'b0),
        .write_valid     (capture_valid),
        .write_i         (capture_i),
        .write_q         (capture_q),
        .read_clk        (core_clk),
        .read_rst_n      (core_rst_n),
        .read_peer_rst_n (adc_rst_in_core_n),
        .read_valid      (sample_valid),
        .read_i          (sample_i),
        .read_q          (sample_q)
    );

    rrc_filter filter (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .scan_en  (1'b0),
        .in_valid (sample_valid),
        .in_i     (sample_i),
        .in_q     (sample_q),
        .out_valid(filtered_valid),
        .out_i    (filtered_i),
        .out_q    (filtered_q)
    );

    timing_recovery timing (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .scan_en  (1'b0),
        .in_valid (filtered_valid),
        .in_i     (filtered_i),
        .in_q     (filtered_q),
        .out_valid(symbol_valid),
        .out_i    (symbol_i),
        .out_q    (symbol_q)
    );

    // Errors
    int errors = 0;
    longint cycle = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) $display("front_end: ERROR at cycle %0d: %0s", cycle, message);
    endfunction

    // Transmitter: QPSK through the root-raised-cosine pulse, 48 codes at unit symbol magnitude
    function automatic real pulse(input real t);
        real numerator;
        real denominator;
        real magnitude;
        magnitude = (t < 0.0) ? -t : t;
        if (magnitude < 1.0e-9) return 1.0 - ROLL_OFF + 4.0 * ROLL_OFF / 3.141592653589793;
        if (magnitude - 1.0 / (4.0 * ROLL_OFF) < 1.0e-9 && 1.0 / (4.0 * ROLL_OFF) - magnitude < 1.0e-9)
            return ROLL_OFF / $sqrt(2.0) * ((1.0 + 2.0 / 3.141592653589793) * $sin(3.141592653589793 / (4.0 * ROLL_OFF))
                                          + (1.0 - 2.0 / 3.141592653589793) * $cos(3.141592653589793 / (4.0 * ROLL_OFF)));
        numerator = $sin(3.141592653589793 * t * (1.0 - ROLL_OFF))
                    + 4.0 * ROLL_OFF * t * $cos(3.141592653589793 * t * (1.0 + ROLL_OFF));
        denominator = 3.141592653589793 * t * (1.0 - (4.0 * ROLL_OFF * t) ** 2);
        return numerator / denominator;
    endfunction

    bit  symbol_sign_i [$];
    bit  symbol_sign_q [$];
    real start_phase;

    function automatic void adc_sample(input longint number, output logic [7:0] i, output logic [7:0] q);
        real t;
        real sum_i;
        real sum_q;
        int  nearest;
        t = real'(number) / (2.0 * (1.0 + ppm * 1.0e-6)) + start_phase;
        nearest = int'($floor(t));
        sum_i = 0.0;
        sum_q = 0.0;
        for (int k = nearest - PULSE_SPAN; k <= nearest + PULSE_SPAN + 1; k++) begin
            real weight;
            while (symbol_sign_i.size() <= k) begin
                symbol_sign_i.push_back(random_bit());
                symbol_sign_q.push_back(random_bit());
            end
            weight = pulse(t - real'(k)) * 0.7071067811865476;
            sum_i += symbol_sign_i[k] ? -weight : weight;
            sum_q += symbol_sign_q[k] ? -weight : weight;
        end
        i = to_bus(48.0 * sum_i);
        q = to_bus(48.0 * sum_q);
    endfunction

    // ADC pins: the value on the pins at edge e is driven 3 ns after edge e - 1
    longint     adc_edges = 0;
    // Edge e is entry e of each list, entry 0 unused
    logic [15:0] pins_at_edge [$] = '{16'd0};
    realtime    edge_time [$] = '{0.0};

    always @(posedge clk_adc) begin
        adc_edges++;
        pins_at_edge.push_back({adc_i, adc_q});
        edge_time.push_back($realtime);
        #3;
        adc_sample(adc_edges + 1, adc_i, adc_q);
    end

    // Reset events seen by the checkers
    bit     adc_reset_held = 1'b0;
    bit     core_reset_held = 1'b0;
    longint release_edge = 0;
    bit     awaiting_first = 1'b1;
    longint next_sample = 0;
    longint samples_in = 0;
    int     first_edge_count [5];

    // Filter reference: 17 taps, folded coefficients from the centre outwards
    int     filter_coefficient [9] = '{376, 208, -29, -46, 17, 10, -7, 0, 1};
    int     history_i [$];
    int     history_q [$];
    logic [19:0] filter_expected [$];
    longint filter_due [$];
    longint filter_outputs = 0;

    function automatic int filter_output(input bit use_q);
        int sum;
        sum = 128;
        for (int k = 0; k < 17; k++)
            sum += filter_coefficient[(k > 8) ? k - 8 : 8 - k] * (use_q ? history_q[k] : history_i[k]);
        return sum >>> 8;
    endfunction

    function automatic void filter_reset();
        history_i.delete();
        history_q.delete();
        for (int k = 0; k < 17; k++) begin
            history_i.push_back(0);
            history_q.push_back(0);
        end
        filter_expected.delete();
        filter_due.delete();
    endfunction

    // Symbol checks: spacing, windows, EVM
    longint last_symbol_cycle = -1;
    longint filtered_since_reset = 0;
    longint seventh_sample_cycle = -1;
    bit     first_symbol_checked = 1'b0;
    longint previous_filtered_cycle = -10;
    longint previous_sample_cycle = -10;
    int     spacing_count [6];
    longint symbol_cycles [$];
    int     window_peak [9];
    longint symbols_out = 0;
    int     fifo_peak = 0;
    int     latency_count [6];

    // EVM of blocks of 200 symbols
    real    block_error = 0.0;
    int     block_symbols = 0;
    int     blocks_since_event = 0;
    int     last_bad_block = -1;
    real    stage_error = 0.0;
    int     stage_good_blocks = 0;
    bit     stage_open = 1'b0;

    function automatic void symbol_arrived(input logic signed [7:0] i, input logic signed [7:0] q);
        real error_i;
        real error_q;
        int  spacing;
        symbols_out++;
        if (last_symbol_cycle >= 0) begin
            spacing = int'(cycle - last_symbol_cycle);
            spacing_count[(spacing > 5) ? 5 : spacing]++;
        end
        last_symbol_cycle = cycle;

        // Count the symbols in every window of 1 to 8 cycles that ends here
        symbol_cycles.push_back(cycle);
        while (cycle - symbol_cycles[0] >= 8) void'(symbol_cycles.pop_front());
        for (int width = 1; width <= 8; width++) begin
            int in_window;
            in_window = 0;
            foreach (symbol_cycles[k]) if (cycle - symbol_cycles[k] < width) in_window++;
            if (in_window > window_peak[width]) window_peak[width] = in_window;
        end

        error_i = real'(i) - ((i < 0) ? -QPSK_LEVEL : QPSK_LEVEL);
        error_q = real'(q) - ((q < 0) ? -QPSK_LEVEL : QPSK_LEVEL);
        block_error += error_i * error_i + error_q * error_q;
        block_symbols++;
        if (block_symbols == 200) begin
            real evm;
            evm = $sqrt(block_error / 200.0) / 64.0;
            if (evm >= 0.08) last_bad_block = blocks_since_event;
            else begin
                stage_error += block_error;
                stage_good_blocks++;
            end
            blocks_since_event++;
            block_error = 0.0;
            block_symbols = 0;
        end
    endfunction

    function automatic void start_stage();
        block_error = 0.0;
        block_symbols = 0;
        blocks_since_event = 0;
        last_bad_block = -1;
        stage_error = 0.0;
        stage_good_blocks = 0;
        stage_open = 1'b1;
    endfunction

    // Judge a stage: locked within 2,600 symbols and below 8% EVM from then on
    function automatic void end_stage(input string name);
        int lock_symbols;
        lock_symbols = (last_bad_block + 1) * 200;
        if (blocks_since_event < 10) fail($sformatf("%0s: only %0d blocks of 200 symbols", name, blocks_since_event));
        else if (lock_symbols > 2600) fail($sformatf("%0s: EVM above 8%% until symbol %0d", name, lock_symbols));
        $display("front_end: %0s: lock after %0d symbols, EVM %.2f%% over the %0d blocks after lock",
                 name, lock_symbols, 100.0 * $sqrt(stage_error / (200.0 * real'(stage_good_blocks))) / 64.0,
                 blocks_since_event - last_bad_block - 1);
        stage_open = 1'b0;
    endfunction

    // Core-side checks at every falling clk_core edge, where the core outputs are stable
    always @(negedge clk_core) begin
        cycle++;

        // Samples into the filter, in order and without loss
        if (sample_valid) begin
            logic [15:0] value;
            value = {sample_i, sample_q};
            samples_in++;
            if (adc_reset_held || core_reset_held) begin
                fail("sample delivered during a reset");
            end else if (awaiting_first) begin
                int offset;
                offset = 0;
                for (int k = 3; k <= 4; k++)
                    if (offset == 0 && release_edge + k < pins_at_edge.size() && pins_at_edge[release_edge + k] == value)
                        offset = k;
                if (offset == 0) fail($sformatf("first sample %h after the reset is not the one at the third or fourth clk_adc edge", value));
                else begin
                    first_edge_count[offset]++;
                    $display("front_end: first sample after the release was on the pins at clk_adc edge %0d after it", offset);
                    next_sample = release_edge + offset + 1;
                end
                awaiting_first = 1'b0;
            end else begin
                if (next_sample >= pins_at_edge.size() || pins_at_edge[next_sample] != value)
                    fail($sformatf("sample %h is not the one at clk_adc edge %0d", value, next_sample));
                next_sample++;
            end

            // FIFO content when the filter takes this sample, and the latency of the sample's crossing
            if (!awaiting_first) begin
                longint written;
                longint write_edge;
                int crossing;
                written = adc_edges;
                if (edge_time[adc_edges] + 2.0 * ADC_HALF <= $realtime + CORE_HALF) written++;
                if (int'(written - (next_sample - 1)) > fifo_peak) fifo_peak = int'(written - (next_sample - 1));
                // Time the crossing where sample_valid rises, from the clk_adc edge that writes the sample
                if (previous_sample_cycle != cycle - 1) begin
                    write_edge = next_sample;
                    crossing = int'($floor(($realtime - CORE_HALF - edge_time[write_edge]) / (2.0 * CORE_HALF))) + 1;
                    latency_count[(crossing < 0) ? 0 : (crossing > 5) ? 5 : crossing]++;
                end
            end

            // Filter reference
            history_i.push_front(int'($signed(sample_i)));
            history_q.push_front(int'($signed(sample_q)));
            void'(history_i.pop_back());
            void'(history_q.pop_back());
            filter_expected.push_back({10'(filter_output(1'b0)), 10'(filter_output(1'b1))});
            filter_due.push_back(cycle + 4);
        end

        if (sample_valid) previous_sample_cycle = cycle;

        // Filter output, exactly 4 cycles after each input
        if (filtered_valid) begin
            filter_outputs++;
            if (filter_due.size() == 0) fail("filter output without an input");
            else begin
                logic [19:0] want;
                longint due;
                want = filter_expected.pop_front();
                due = filter_due.pop_front();
                if (due != cycle) fail($sformatf("filter output %0d cycles after its input", cycle - due + 4));
                if ({filtered_i, filtered_q} !== want)
                    fail($sformatf("filter output %0d,%0d, reference %0d,%0d", $signed(filtered_i), $signed(filtered_q),
                                   $signed(want[19:10]), $signed(want[9:0])));
            end
            filtered_since_reset++;
            if (filtered_since_reset == 7) seventh_sample_cycle = cycle;
        end
        if (filter_due.size() != 0 && filter_due[0] < cycle) begin
            fail("filter output missing");
            void'(filter_due.pop_front());
            void'(filter_expected.pop_front());
        end

        // Symbols: one cycle after a filtered sample, the first after the seventh sample since reset
        if (symbol_valid) begin
            if (previous_filtered_cycle != cycle - 1) fail("symbol without a filtered sample in the cycle before");
            if (!first_symbol_checked) begin
                first_symbol_checked = 1'b1;
                if (seventh_sample_cycle < 0 || cycle != seventh_sample_cycle + 1)
                    fail($sformatf("first symbol after reset came after filtered sample %0d, not the seventh", filtered_since_reset));
                else
                    $display("front_end: first symbol after reset follows the seventh filtered sample");
            end
            if (stage_open) symbol_arrived(symbol_i, symbol_q);
        end
        if (filtered_valid) previous_filtered_cycle = cycle;

        // No transfer while the core is in reset
        if (!core_rst_n && (sample_valid || filtered_valid || symbol_valid)) fail("valid output during the core reset");
    end

    // Writes into the FIFO stop during either reset
    always @(negedge clk_adc) begin
        if ((!rst_adc_n || !rst_core_n) && capture_valid) fail("capture valid during a reset");
    end

    // Assert a reset 3 ns after a clk_core edge, hold it, and release it between clk_adc edges
    task automatic pulse_reset(input bit core, input realtime length);
        @(posedge clk_core);
        #3;
        if (core) begin
            rst_core_n = 1'b0;
            core_reset_held = 1'b1;
            filter_reset();
        end else begin
            rst_adc_n = 1'b0;
            adc_reset_held = 1'b1;
        end
        #(length);
        @(posedge clk_adc);
        #(1.0 + 12.0 * random_uniform());
        release_edge = adc_edges;
        awaiting_first = 1'b1;
        if (core) begin
            rst_core_n = 1'b1;
            filtered_since_reset = 0;
            seventh_sample_cycle = -1;
            first_symbol_checked = 1'b0;
        end else begin
            rst_adc_n = 1'b1;
        end
        // The first sample can't reach the filter before the release has passed both synchronizers
        @(posedge clk_adc);
        adc_reset_held = 1'b0;
        core_reset_held = 1'b0;
    endtask

    task automatic wait_symbols(input longint count);
        longint target;
        target = symbols_out + count;
        while (symbols_out < target) @(negedge clk_core);
    endtask

    initial begin
        void'($value$plusargs("ppm=%f", ppm));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("symbols=%d", symbols_per_stage));
        seed_random(seed);
        start_phase = 50.0 + random_uniform();
        filter_reset();
        $display("front_end: QPSK at %.0f ppm sampling offset, seed %0d, %0d symbols a stage", ppm, seed, symbols_per_stage);

        // Release the adc reset at 600 ns and the core reset 100 ns later
        adc_reset_held = 1'b1;
        core_reset_held = 1'b1;
        #600;
        rst_adc_n = 1'b1;
        #100;
        release_edge = adc_edges;
        rst_core_n = 1'b1;
        @(posedge clk_adc);
        adc_reset_held = 1'b0;
        core_reset_held = 1'b0;
        start_stage();
        wait_symbols(symbols_per_stage);
        end_stage("acquisition from reset");

        // ADC reset alone in traffic
        pulse_reset(1'b0, 1000.0);
        start_stage();
        wait_symbols(symbols_per_stage);
        end_stage("after an ADC reset of 1 us");

        // Core reset alone in traffic
        pulse_reset(1'b1, 1000.0);
        start_stage();
        wait_symbols(symbols_per_stage);
        end_stage("after a core reset of 1 us");

        // A short ADC reset and a short core reset, one clk_core cycle each
        pulse_reset(1'b0, 12.0);
        start_stage();
        wait_symbols(symbols_per_stage / 2);
        end_stage("after an ADC reset of one cycle");
        pulse_reset(1'b1, 12.0);
        start_stage();
        wait_symbols(symbols_per_stage / 2);
        end_stage("after a core reset of one cycle");

        // Summary
        $display("front_end: %0d samples into the filter, %0d filter outputs checked, %0d symbols", samples_in, filter_outputs, symbols_out);
        $display("front_end: symbol spacing 1, 2, 3, 4, 5+ cycles: %0d, %0d, %0d, %0d, %0d",
                 spacing_count[1], spacing_count[2], spacing_count[3], spacing_count[4], spacing_count[5]);
        $display("front_end: most symbols in a window of 1 to 8 cycles: %0d %0d %0d %0d %0d %0d %0d %0d",
                 window_peak[1], window_peak[2], window_peak[3], window_peak[4],
                 window_peak[5], window_peak[6], window_peak[7], window_peak[8]);
        $display("front_end: sample FIFO held at most %0d words; rising sample_valid 1, 2, 3, 4 cycles after the write: %0d, %0d, %0d, %0d",
                 fifo_peak, latency_count[1], latency_count[2], latency_count[3], latency_count[4]);
        begin
            int limit [9] = '{0, 1, 2, 2, 2, 3, 3, 3, 4};
            for (int width = 1; width <= 8; width++)
                if (window_peak[width] > limit[width])
                    fail($sformatf("%0d symbols in a window of %0d cycles, above %0d", window_peak[width], width, limit[width]));
        end
        if (fifo_peak > 4) fail($sformatf("sample FIFO held %0d words, above 4", fifo_peak));
        if (latency_count[0] + latency_count[1] + latency_count[4] + latency_count[5] != 0)
            fail("a sample crossed in fewer than 2 or more than 3 clk_core cycles");
        if (errors != 0) $fatal(1, "front_end: FAIL, %0d errors", errors);
        $display("front_end: PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd20_000_000);
        $fatal(1, "front_end: FAIL, watchdog at cycle %0d", cycle);
    end

endmodule
