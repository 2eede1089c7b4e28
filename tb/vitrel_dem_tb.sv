// Vitrel-DEM top-level testbench
module vitrel_dem_tb;

    import transmitter_pkg::*;
    import bench_pkg::*;

    localparam realtime ADC_PERIOD = 17.325;
    localparam realtime SYMBOL_NS  = 34.65;
    localparam realtime FRAME_NS   = FRAME_SYMBOLS * SYMBOL_NS;

    // Clock timing in picoseconds
    localparam longint ADC_PERIOD_PS     = 17325;
    localparam longint ADC_DATA_EARLIEST = 1200;
    localparam longint ADC_DATA_LATEST   = 7000;
    localparam longint RING_PERIOD_PS    = 50000;
    localparam longint RING_DRIVE_FIRST  = 1000;
    localparam longint RING_DRIVE_LAST   = 22000;

    // Registers
    localparam logic [7:0] ID               = 8'h00;
    localparam logic [7:0] CONTROL          = 8'h01;
    localparam logic [7:0] STATUS           = 8'h02;
    localparam logic [7:0] INTERRUPT        = 8'h03;
    localparam logic [7:0] INTERRUPT_ENABLE = 8'h04;
    localparam logic [7:0] RS_FAILURES      = 8'h05;
    localparam logic [7:0] RS_CORRECTED     = 8'h06;

    localparam logic [7:0] FRAME_LOCK      = 8'h01;
    localparam logic [7:0] SUPERFRAME_LOCK = 8'h02;
    localparam logic [7:0] MAP_VALID       = 8'h04;
    localparam logic [7:0] OUTPUT_VALID    = 8'h08;
    localparam logic [7:0] CARRIER_LOCK    = 8'h10;

    localparam logic [7:0] LOCK_LOST       = 8'h01;
    localparam logic [7:0] UNCORRECTABLE   = 8'h02;
    localparam logic [7:0] FIFO_OVERFLOW   = 8'h04;
    localparam logic [7:0] TMCC_FAILURE    = 8'h08;

    localparam logic [1:0] DONE         = 2'b01;
    localparam logic [1:0] NOT_ACCEPTED = 2'b11;

    // Header length, and the last symbol of the sync word
    localparam int HEADER_SYMBOLS = 192;
    localparam int SYNC_END       = 31;

    // A status level may change this long before the ADC delivers the symbol that sets
    // it, and must have changed this long after
    localparam realtime EARLY = 1000.0;
    localparam realtime LATE  = 3000.0;

    localparam realtime FOREVER  = 1.0e15;
    localparam realtime POLL_GAP = 800.0;

    realtime core_period = period_argument();

    function automatic realtime period_argument();
        realtime period;
        period = 12.0;
        void'($value$plusargs("period_ns=%f", period));
        return period;
    endfunction

    // Clocks, resets and pins
    logic        clk_core = 0;
    logic        clk_adc = 0;
    logic        clk_ring = 0;
    logic        clk_scan = 0;
    logic        rst_core_n = 0;
    logic        rst_adc_n = 0;
    logic        rst_ring_n = 0;
    logic [7:0]  adc_i = 0;
    logic [7:0]  adc_q = 0;
    logic        sm_wr_en;
    logic [14:0] sm_wr_addr;
    logic [31:0] sm_wr_data;
    logic        sm_rd_en;
    logic [14:0] sm_rd_addr;
    logic [31:0] sm_rd_data;
    logic        ts_clk;
    logic [7:0]  ts_data;
    logic        ts_valid;
    logic        ts_sync;
    logic [7:0]  ring_in_data;
    logic        ring_in_strobe;
    logic [7:0]  ring_out_data;
    logic        ring_out_strobe;
    logic        test_mode = 0;
    logic        scan_en = 0;
    logic [7:0]  scan_in = 0;
    logic [7:0]  scan_out;

    bit          adc_running = 1;
    transmitter  tx;
    modulator    modem;

    vitrel_dem dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_adc        (clk_adc),
        .rst_adc_n      (rst_adc_n),
        .ADC_I          (adc_i),
        .ADC_Q          (adc_q),
        .SM_WR_EN       (sm_wr_en),
        .SM_WR_ADDR     (sm_wr_addr),
        .SM_WR_DATA     (sm_wr_data),
        .SM_RD_EN       (sm_rd_en),
        .SM_RD_ADDR     (sm_rd_addr),
        .SM_RD_DATA     (sm_rd_data),
        .TS_CLK         (ts_clk),
        .TS_DATA        (ts_data),
        .TS_VALID       (ts_valid),
        .TS_SYNC        (ts_sync),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .RING_IN_DATA   (ring_in_data),
        .RING_IN_STROBE (ring_in_strobe),
        .RING_OUT_DATA  (ring_out_data),
        .RING_OUT_STROBE(ring_out_strobe),
        .clk_scan       (clk_scan),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    stream_memory memory (
        .clk          (clk_core),
        .write_enable (sm_wr_en),
        .write_address(sm_wr_addr),
        .write_data   (sm_wr_data),
        .read_enable  (sm_rd_en),
        .read_address (sm_rd_addr),
        .read_data    (sm_rd_data)
    );

    ts_receiver receiver (
        .ts_clk  (ts_clk),
        .ts_data (ts_data),
        .ts_valid(ts_valid),
        .ts_sync (ts_sync),
        .in_reset(!rst_core_n)
    );

    ring_master ring (
        .clk            (clk_ring),
        .in_reset       (!rst_ring_n),
        .ring_in_data   (ring_in_data),
        .ring_in_strobe (ring_in_strobe),
        .ring_out_data  (ring_out_data),
        .ring_out_strobe(ring_out_strobe)
    );

    // Clock edges, in integer picoseconds from one process. The rising edges
    // keep their periods. The edges that the interfaces leave free (the falling
    // edges of clk_adc and clk_ring, the ADC data change and the ring drive) are
    // put on clk_core edges where the budgets allow, because every separate time
    // step costs a whole evaluation of the design.
    longint core_half;
    longint now_ps;
    longint core_edge;
    longint adc_rise;
    longint adc_fall;
    longint ring_rise;
    longint ring_fall;
    longint ring_drive;

    // ADC edges after a restart of clk_adc that keep the sample on the pins
    int      adc_hold_edges = 0;

    // When the ADC delivered the first sample of each frame
    realtime frame_start [int];

    initial begin
        core_half = longint'(core_period * 500.0);
        now_ps = 0;
        core_edge = core_half;
        adc_rise = 3100;
        adc_fall = -1;
        ring_rise = 7700;
        ring_fall = -1;
        ring_drive = -1;
        forever begin
            longint next;
            next = core_edge;
            next = earliest(next, adc_rise);
            next = earliest(next, adc_fall);
            next = earliest(next, ring_rise);
            next = earliest(next, ring_fall);
            next = earliest(next, ring_drive);
            #((next - now_ps) / 1000.0);
            now_ps = next;

            if (now_ps == core_edge) begin
                clk_core = ~clk_core;
                core_edge += core_half;
            end

            // ADC: data changes 1.2 to 7.0 ns after the rising edge, with the falling edge
            if (now_ps == adc_rise) begin
                if (adc_running) begin
                    clk_adc = 1;
                    adc_fall = first_core_edge(adc_rise + ADC_DATA_EARLIEST, adc_rise + ADC_DATA_LATEST);
                end
                adc_rise += ADC_PERIOD_PS;
            end
            if (now_ps == adc_fall) begin
                clk_adc = 0;
                if (adc_hold_edges > 0) begin
                    adc_hold_edges--;
                end else if (modem != null) begin
                    modem.next(adc_i, adc_q);
                    note_frame_start();
                end
                adc_fall = -1;
            end

            // Ring: drive 1 to 22.5 ns after the rising edge, sample at the falling edge
            if (now_ps == ring_rise) begin
                clk_ring = 1;
                ring_drive = first_core_edge(ring_rise + RING_DRIVE_FIRST, ring_rise + RING_DRIVE_LAST);
                ring_fall = first_core_edge(ring_rise + RING_PERIOD_PS / 2 - 3000, ring_rise + RING_PERIOD_PS / 2 + 3000);
                ring_rise += RING_PERIOD_PS;
            end
            if (now_ps == ring_drive) begin
                ring.drive();
                ring_drive = -1;
            end
            if (now_ps == ring_fall) begin
                clk_ring = 0;
                ring_fall = -1;
            end
        end
    end

    function automatic longint earliest(longint a, longint b);
        return (b >= 0 && b < a) ? b : a;
    endfunction

    // First clk_core edge in a window, else the window's end
    function automatic longint first_core_edge(longint from, longint to);
        longint edge_time;
        edge_time = core_edge + ((from - core_edge + core_half - 1) / core_half) * core_half;
        if (from <= core_edge) edge_time = core_edge;
        return edge_time <= to ? edge_time : to;
    endfunction

    // Record the time of a frame's first sample, counted back from the sample just put on the pins
    function automatic void note_frame_start();
        real    position;
        longint frame;
        position = modem.position() - modem.rate;
        frame = longint'($floor(position / FRAME_SYMBOLS));
        if (!frame_start.exists(int'(frame)))
            frame_start[int'(frame)] = $realtime - (position - real'(frame) * FRAME_SYMBOLS) * ADC_PERIOD / modem.rate;
    endfunction

    // Time at which the ADC delivers a symbol of a frame
    function automatic realtime at_symbol(int frame, real symbol);
        if (!frame_start.exists(frame)) begin
            fail($sformatf("frame %0d has not started", frame));
            return 0.0;
        end
        return frame_start[frame] + symbol * ADC_PERIOD / modem.rate;
    endfunction

    // Last symbol of burst m (from 0) of a frame
    function automatic realtime at_burst(int frame, int burst);
        return at_symbol(frame, HEADER_SYMBOLS + (burst + 1) * (BLOCK_DATA + BURST_LENGTH) - 1);
    endfunction

    // Time until the ADC reaches a frame, if clk_adc keeps running
    function automatic realtime time_to_frame(int frame);
        return (real'(frame) * FRAME_SYMBOLS - modem.position()) * ADC_PERIOD / modem.rate;
    endfunction

    // Outputs idle while the core is in reset, once the reset has reached every flop,
    // and the stream memory and TS port idle for a while after it
    realtime quiet_until = -1.0;

    always @(negedge clk_core) begin
        if (!rst_core_n && $realtime > 50.0) begin
            if (sm_wr_en || sm_rd_en) fail("SM_WR_EN or SM_RD_EN high during core reset");
            if (ts_valid || ts_sync || ts_clk) fail("TS_VALID, TS_SYNC or TS_CLK high during core reset");
        end
        if (rst_core_n && $realtime < quiet_until) begin
            if (sm_wr_en || sm_rd_en) fail("stream memory access after a core reset, before frame lock");
            if (ts_valid) fail("TS_VALID high after a core reset, before the deinterleaver has filled");
        end
    end

    // TS_CLK high and low for four clk_core cycles, the first high phase after a core reset for three
    realtime ts_clk_rise = 0.0;
    realtime ts_clk_fall = -1.0;
    bit      ts_clk_restart = 1;

    always @(negedge rst_core_n) begin
        ts_clk_fall = -1.0;
        ts_clk_restart = 1;
    end

    always @(posedge ts_clk) begin
        if (ts_clk_fall >= 0.0 && !close($realtime - ts_clk_fall, 4.0 * core_period))
            fail($sformatf("TS_CLK low for %0.3f ns", $realtime - ts_clk_fall));
        ts_clk_rise = $realtime;
    end

    always @(negedge ts_clk) begin
        if (!rst_core_n) begin
            ts_clk_fall = -1.0;
            ts_clk_restart = 1;
        end else begin
            if (!close($realtime - ts_clk_rise, 4.0 * core_period)
                    && !(ts_clk_restart && close($realtime - ts_clk_rise, 3.0 * core_period)))
                fail($sformatf("TS_CLK high for %0.3f ns", $realtime - ts_clk_rise));
            ts_clk_fall = $realtime;
            ts_clk_restart = 0;
        end
    end

    function automatic bit close(realtime a, realtime b);
        return a - b < 0.01 && b - a < 0.01;
    endfunction

    // Status polling. STATUS and INTERRUPT are read over the ring all through a
    // test, and every read is held against the levels that the test expects over
    // spans of time. The interrupt bit of each status byte is held against
    // INTERRUPT and INTERRUPT_ENABLE.
    typedef struct {
        string      name;
        logic [7:0] address;
        logic [7:0] mask;
        logic [7:0] value;
        realtime    from;
        realtime    ending;
        int         reads;
    } expectation;

    typedef struct {
        realtime    at;
        logic [7:0] address;
        logic [7:0] value;
    } register_read;

    expectation   expectations [$];
    register_read polls [$];
    bit           polling = 0;
    bit           poll_busy = 0;
    logic [7:0]   enable_written = 8'h00;
    realtime      interrupt_settled = 0.0;
    realtime      core_released = 0.0;

    initial begin
        logic [7:0] previous_value;
        bit         previous_bit;
        realtime    previous_at;
        bit         have_previous;
        have_previous = 0;
        forever begin
            logic [7:0] value;
            realtime    at;
            bit         interrupt;
            bit         ok;
            wait (polling);
            poll_busy = 1;
            poll_register(STATUS, value, at, interrupt, ok);
            poll_register(INTERRUPT, value, at, interrupt, ok);

            // The interrupt bit of the last INTERRUPT read is known once INTERRUPT is seen unchanged after it
            if (ok && have_previous && value == previous_value && previous_at > interrupt_settled
                    && previous_bit != |(value & enable_written))
                fail($sformatf("ring status byte carried interrupt %0d with INTERRUPT 0x%02h and INTERRUPT_ENABLE 0x%02h",
                               previous_bit, value, enable_written));
            have_previous = ok;
            previous_value = value;
            previous_bit = interrupt;
            previous_at = at;
            poll_busy = 0;
            #(POLL_GAP);
        end
    end

    task automatic poll_register(input logic [7:0] address, output logic [7:0] value, output realtime at,
                                 output bit interrupt, output bit ok);
        logic [1:0] response;
        ring.access_at(0, address, 8'h00, value, response, at, interrupt);
        ok = response == DONE;
        if (!ok) begin
            fail($sformatf("poll of %s answered %b", register_name(address), response));
            return;
        end
        record_read(address, value, at);
    endtask

    task automatic start_polling();
        polling = 1;
    endtask

    // Stop polling and wait for the poll in flight, before a reset or an access that needs exact timing
    task automatic pause_polling();
        polling = 0;
        wait (!poll_busy);
    endtask

    function automatic string register_name(logic [7:0] address);
        case (address)
            STATUS:    return "STATUS";
            INTERRUPT: return "INTERRUPT";
            default:   return $sformatf("register 0x%02h", address);
        endcase
    endfunction

    function automatic void judge(int index, register_read read);
        expectation wanted;
        wanted = expectations[index];
        expectations[index].reads++;
        if ((read.value & wanted.mask) != (wanted.value & wanted.mask))
            fail($sformatf("%s: %s read 0x%02h at %0.3f us, expected 0x%02h under mask 0x%02h from %0.3f us",
                           wanted.name, register_name(read.address), read.value, read.at / 1000.0,
                           wanted.value & wanted.mask, wanted.mask, wanted.from / 1000.0));
    endfunction

    function automatic void record_read(logic [7:0] address, logic [7:0] value, realtime at);
        register_read read;
        read = '{at, address, value};
        polls.push_back(read);
        foreach (expectations[k])
            if (expectations[k].address == address && at >= expectations[k].from && at <= expectations[k].ending) judge(k, read);
    endfunction

    // Expect bits of STATUS or INTERRUPT over a span, judged on the polls taken and those to come
    function automatic void expect_bits(string name, logic [7:0] address, logic [7:0] mask, logic [7:0] value,
                                        realtime from, realtime ending = FOREVER);
        expectation wanted;
        wanted = '{name, address, mask, value, from, ending, 0};
        expectations.push_back(wanted);
        foreach (polls[k])
            if (polls[k].address == address && polls[k].at >= from && polls[k].at <= ending) judge(expectations.size() - 1, polls[k]);
        if (ending < $realtime) covered(expectations.size() - 1);
    endfunction

    // Cut every span of a register at a change that the test makes
    function automatic void end_expectations(logic [7:0] address, realtime at);
        foreach (expectations[k]) begin
            if (expectations[k].address == address && expectations[k].ending > at) begin
                expectations[k].ending = at;
                covered(k);
            end
        end
    endfunction

    // A span longer than a few polls must have been polled
    function automatic void covered(int index);
        if (expectations[index].reads == 0 && expectations[index].ending - expectations[index].from > 4.0 * (POLL_GAP + 1400.0))
            fail($sformatf("%s: no poll of %s from %0.3f to %0.3f us", expectations[index].name, register_name(expectations[index].address),
                           expectations[index].from / 1000.0, expectations[index].ending / 1000.0));
    endfunction

    // Register writes that change the interrupt level
    task automatic write_register(input logic [7:0] address, input logic [7:0] data);
        ring.write_register(address, data);
        if (address == INTERRUPT_ENABLE) enable_written = data & 8'h0F;
        if (address == INTERRUPT || address == INTERRUPT_ENABLE) interrupt_settled = $realtime + 1000.0;
    endtask

    // Run limit, set by each test
    realtime limit_ns = 1.0e6;

    initial begin
        while ($realtime < limit_ns) #(limit_ns - $realtime < 1.0e5 ? limit_ns - $realtime : 1.0e5);
        fail($sformatf("watchdog: test %s still running after %0.3f ms", test_name, limit_ns / 1.0e6));
        finish_test();
    end

    // Limit a test to a frame of the signal
    task automatic run_until_frame(int frame);
        limit_ns = $realtime + time_to_frame(frame);
        void'($value$plusargs("limit_ns=%f", limit_ns));
    endtask

    // Test selection
    initial begin
        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        keep_going = $test$plusargs("keep_going");
        note($sformatf("test %s, clk_core period %0.3f ns", test_name, core_period));
        case (test_name)
            "workload": test_workload();
            "modes":    test_modes();
            default:    fail($sformatf("unknown test %s", test_name));
        endcase
        finish_test();
    end

    task automatic finish_test();
        foreach (expectations[k]) if (expectations[k].ending < $realtime) covered(k);
        note($sformatf("%0d TS packets, %0d ring frames (%0d bytes checked), %0d status polls, %0d stream memory writes and %0d reads, %0d samples clipped",
                       received.size(), ring.frames, ring.checked_bytes, polls.size(), memory.writes, memory.reads,
                       modem == null ? 0 : modem.clipped));
        if (failures != 0) begin
            $display("BENCH FAIL: %0d errors in test %s", failures, test_name);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    // Signal set-up: transmitter from first_frame, samples from 1,436 symbols before the
    // sync word of the frame after it, so that frame sync confirms lock one frame later
    localparam real START_SYMBOL = 38500.0;

    task automatic start_link(int first_frame, real symbol_ppm, real carrier_hz, real phase_degrees, real timing_phase);
        tx = new(first_frame);
        modem = new(tx, real'(first_frame) * FRAME_SYMBOLS + START_SYMBOL + timing_phase);
        modem.set_offsets(symbol_ppm, carrier_hz, phase_degrees, ADC_PERIOD);
    endtask

    // Release the resets in domain order. The ring reset lasts more than eight ring
    // cycles, so that the ring delay line, which has no reset, is flushed before it ends.
    task automatic release_resets();
        #(600.0);
        rst_adc_n = 1;
        rst_ring_n = 1;
        #(100.0);
        rst_core_n = 1;
        core_released = $realtime;
    endtask

    // Wait until the ADC has reached a symbol position
    task automatic wait_symbol(longint position);
        while (modem.position() < real'(position))
            #((real'(position) - modem.position()) * SYMBOL_NS + ADC_PERIOD);
    endtask

    task automatic wait_frame(int frame, int offset = 0);
        wait_symbol(longint'(frame) * FRAME_SYMBOLS + offset);
    endtask

    function automatic int current_frame();
        return int'($floor(modem.position() / FRAME_SYMBOLS));
    endfunction

    task automatic wait_packets(int count, realtime timeout_ns);
        realtime deadline;
        deadline = $realtime + timeout_ns;
        while (received.size() < count && $realtime < deadline) #(10000.0);
    endtask

    task automatic read_status(output logic [7:0] value);
        ring.read_register(STATUS, value);
    endtask

    // Register reset values, access rules and frames that are not served
    task automatic check_registers_after_reset();
        logic [7:0] value;
        logic [7:0] header;
        logic [7:0] address;
        logic [7:0] data;
        logic [7:0] status;
        realtime at;
        bit returned;
        ring.read_register(ID, value);
        expect_equal("ID", value, 8'hD5);
        ring.read_register(CONTROL, value);
        expect_equal("CONTROL after reset", value, 8'h00);
        ring.read_register(INTERRUPT_ENABLE, value);
        expect_equal("INTERRUPT_ENABLE after reset", value, 8'h00);
        ring.read_register(STATUS, value);
        expect_equal("STATUS after reset", value, 8'h00);
        ring.read_register(INTERRUPT, value);
        expect_equal("INTERRUPT after reset", value, 8'h00);
        ring.read_register(RS_FAILURES, value);
        expect_equal("RS_FAILURES after reset", value, 8'h00);
        ring.read_register(RS_CORRECTED, value);
        expect_equal("RS_CORRECTED after reset", value, 8'h00);
        ring.read_register(8'h07, value);
        expect_equal("register 0x07", value, 8'h00);
        ring.write_register(ID, 8'h12);
        ring.read_register(ID, value);
        expect_equal("ID after a write", value, 8'hD5);
        ring.write_register(STATUS, 8'h1F);
        ring.read_register(STATUS, value);
        expect_equal("STATUS after a write", value, 8'h00);
        ring.write_register(8'h40, 8'hFF);
        ring.read_register(8'h40, value);
        expect_equal("register 0x40 after a write", value, 8'h00);
        ring.frame(8'h38, CONTROL, 8'h34, 8'h41, header, address, data, status, returned, 0, at);
        if (!returned) fail("a frame for node 3 was not repeated");
        ring.frame(8'h50, CONTROL, 8'h05, 8'h00, header, address, data, status, returned, 0, at);
        if (!returned || header != 8'h53 || data != 8'h05)
            fail($sformatf("a frame for node 5 with command 00 came back as 0x%02h with data 0x%02h", header, data));
        ring.read_register(CONTROL, value);
        expect_equal("CONTROL after frames that are not served", value, 8'h00);
    endtask

    // Packets from first_index on: whole, of one stream, in order, without gaps,
    // flagged exactly where a codeword was made uncorrectable
    function automatic int check_stream(int stream, int first_index, int last_index, int damaged [$] = {});
        int expected;
        int count;
        expected = -1;
        count = 0;
        for (int k = first_index; k <= last_index && k < received.size(); k++) begin
            packet_record record;
            bit flagged;
            record = received[k];
            flagged = record.number inside {damaged};
            if (record.stream != stream) begin
                fail($sformatf("TS packet %0d is of stream %0d (number %0d), expected stream %0d", k, record.stream, record.number, stream));
                continue;
            end
            if (flagged && !record.error_indicator)
                fail($sformatf("TS packet %0d (number %0d) from an uncorrectable codeword has no transport_error_indicator", k, record.number));
            if (!flagged && (record.error_indicator || !record.intact))
                fail($sformatf("TS packet %0d (stream %0d number %0d) is damaged, indicator %0d", k, stream, record.number, record.error_indicator));
            if (expected >= 0 && record.number != expected)
                fail($sformatf("TS packet %0d is stream %0d number %0d, expected number %0d", k, stream, record.number, expected));
            expected = record.number + 1;
            count++;
        end
        return count;
    endfunction

    function automatic int first_frame_of(int index);
        return received.size() > index ? tx.frame_of_packet(received[index].stream, received[index].number) : -1;
    endfunction

    // Lock declared at the sync word of lock_frame, and carrier lock at a burst of it.
    // In the first frame of a superframe superframe lock follows at its identification.
    task automatic expect_lock(int lock_frame, int carrier_burst, realtime from);
        bit superframe_start;
        superframe_start = tx.position_of(lock_frame) == 0;
        wait_frame(lock_frame, HEADER_SYMBOLS + (carrier_burst + 2) * (BLOCK_DATA + BURST_LENGTH));
        expect_bits("frame lock before its sync word", STATUS, 8'h1F, 8'h00, from, at_symbol(lock_frame, SYNC_END) - EARLY);
        expect_bits("frame lock", STATUS, FRAME_LOCK, FRAME_LOCK, at_symbol(lock_frame, SYNC_END) + LATE);
        if (superframe_start) begin
            expect_bits("superframe lock before the identification", STATUS, SUPERFRAME_LOCK, 8'h00, from, at_symbol(lock_frame, HEADER_SYMBOLS) - EARLY);
            expect_bits("superframe lock", STATUS, SUPERFRAME_LOCK, SUPERFRAME_LOCK, at_symbol(lock_frame, HEADER_SYMBOLS) + LATE);
        end else begin
            expect_bits("no superframe lock before a first frame", STATUS, SUPERFRAME_LOCK, 8'h00, from);
        end
        expect_bits($sformatf("carrier lock before burst %0d", carrier_burst), STATUS, CARRIER_LOCK, 8'h00, from, at_burst(lock_frame, carrier_burst) - EARLY);
        expect_bits($sformatf("carrier lock at burst %0d", carrier_burst), STATUS, CARRIER_LOCK, CARRIER_LOCK, at_burst(lock_frame, carrier_burst) + LATE);
        if (superframe_start) note($sformatf("frame %0d: frame lock, superframe lock and carrier lock at burst %0d", lock_frame, carrier_burst));
        else note($sformatf("frame %0d: frame lock and carrier lock at burst %0d", lock_frame, carrier_burst));
    endtask

    // Slot map valid from the first symbol of first_decoded, and output valid with the
    // first TMCC byte of the eighth decoded frame through the Viterbi decoder
    task automatic expect_output_valid(int first_decoded, realtime from);
        wait_frame(first_decoded + 7, 2000);
        expect_bits("slot map valid before its superframe", STATUS, MAP_VALID, 8'h00, from, at_symbol(first_decoded, 0) - EARLY);
        expect_bits("slot map valid", STATUS, MAP_VALID, MAP_VALID, at_symbol(first_decoded, 0) + LATE);
        expect_bits("output valid before the eighth decoded frame", STATUS, OUTPUT_VALID, 8'h00, from, at_symbol(first_decoded + 7, 200));
        expect_bits("output valid", STATUS, OUTPUT_VALID, OUTPUT_VALID, at_symbol(first_decoded + 7, 1000));
        note($sformatf("frame %0d: slot map valid since frame %0d, output valid", first_decoded + 7, first_decoded));
    endtask

    // Wait for the first packet, which must be the first of first_decoded in the stream
    task automatic wait_first_packet(int stream, int first_decoded, output bit ok);
        ok = 0;
        wait_packets(1, time_to_frame(first_decoded + 9));
        if (received.size() == 0) begin
            fail($sformatf("no TS packet by frame %0d", first_decoded + 9));
            return;
        end
        note($sformatf("first TS packet: stream %0d number %0d, sent in frame %0d", received[0].stream, received[0].number, first_frame_of(0)));
        if (received[0].stream != stream || received[0].number != tx.first_number(first_decoded, stream)) begin
            fail($sformatf("TS output began with stream %0d packet %0d, expected packet %0d, the first of frame %0d",
                           received[0].stream, received[0].number, tx.first_number(first_decoded, stream), first_decoded));
            return;
        end
        if (received[0].sync_time < at_symbol(first_decoded + 7, 0) || received[0].sync_time > at_symbol(first_decoded + 7, FRAME_SYMBOLS))
            fail($sformatf("the first TS packet left at %0.3f us, outside frame %0d", received[0].sync_time / 1000.0, first_decoded + 7));
        ok = 1;
    endtask

    // Sustained TC8PSK, all slots one stream. Frame sync confirms lock on frame 8 and
    // finds it to be the start of superframe 1, the TMCC of superframe 1 gives the
    // first map, and superframe 2 is the first decoded. Its codewords leave while
    // frame 23 arrives.
    localparam int FIRST_DECODED = 16;

    task automatic test_workload();
        logic [7:0] value;
        bit ok;
        int skip;
        int measured;
        realtime at;
        realtime span;
        real mbps;

        start_link(6, 20.0, 3000.0, 25.0, 0.37);
        run_until_frame(FIRST_DECODED + 18);
        release_resets();
        check_registers_after_reset();
        start_polling();
        expect_bits("no interrupt flag", INTERRUPT, 8'h0F, 8'h00, core_released);
        expect_lock(8, 16, core_released);
        expect_output_valid(FIRST_DECODED, core_released);

        // Eight frames of packets, after a few to settle
        wait_first_packet(0, FIRST_DECODED, ok);
        if (!ok) return;
        skip = 4;
        measured = 8 * SLOTS;
        wait_packets(skip + measured + 1, 9.0 * FRAME_NS);
        if (received.size() < skip + measured + 1) begin
            fail($sformatf("only %0d TS packets", received.size()));
            return;
        end
        span = received[skip + measured].sync_time - received[skip].sync_time;
        mbps = real'(measured) * PACKET_BYTES * 8.0 / span * 1000.0;
        $display("FIGURE ts_mbps %0.3f", mbps);
        note($sformatf("%0d packets in %0.1f us, %0.3f Mb/s", measured, span / 1000.0, mbps));
        if (mbps < 52.0) fail($sformatf("TS rate %0.3f Mb/s is under 52.0", mbps));

        // Ring resets and an ADC reset while clk_adc stops lose nothing
        ring_reset_in_traffic();
        ring_reset_after_read();
        adc_reset_in_clock_stop();
        ring.read_register(RS_FAILURES, value);
        expect_equal("RS_FAILURES", value, 0);
        ring.read_register(RS_CORRECTED, value);
        expect_equal("RS_CORRECTED", value, 0);
        ring.read_register(INTERRUPT, value);
        expect_equal("INTERRUPT", value, 0);
        read_status(value);
        expect_equal("STATUS", value, FRAME_LOCK | SUPERFRAME_LOCK | MAP_VALID | OUTPUT_VALID | CARRIER_LOCK);

        // A relock leaves only the packets already in the smoothing FIFO, then every packet is checked
        forced_relock(3'd0, 1, at);
        void'(check_stream(0, 0, received.size() - 1));
    endtask

    // Ring reset alone while a write is in flight, then a frame whose header arrives at
    // the first edge after it. A second ring reset takes a write for this block in its
    // last cycles, which is answered 11 and not performed.
    task automatic ring_reset_in_traffic();
        logic [7:0] value;
        logic [1:0] response;
        logic [7:0] control;
        int earlier;
        earlier = received.size();
        pause_polling();
        ring.read_register(CONTROL, control);
        fork
            ring.access(1, INTERRUPT_ENABLE, 8'h0C, value, response);
            begin
                repeat (6) @(posedge clk_ring);
                @(negedge clk_ring);
                rst_ring_n = 0;
                note("ring reset asserted with a write in flight");
            end
        join
        repeat (10) @(posedge clk_ring);
        @(negedge clk_ring);
        fork
            ring.access(0, ID, 8'h00, value, response, 1);
            begin
                @(negedge clk_ring);
                rst_ring_n = 1;
                note("ring reset released");
            end
        join
        if (response != DONE || value != 8'hD5)
            fail($sformatf("read of ID at the first edge after a ring reset answered %b with 0x%02h", response, value));
        ring.read_register(INTERRUPT_ENABLE, value);
        if (value != 8'h00 && value != 8'h0C) fail($sformatf("INTERRUPT_ENABLE is 0x%02h after a write cut by a ring reset", value));
        ring.read_register(CONTROL, value);
        expect_equal("CONTROL after a ring reset", value, control);
        write_register(INTERRUPT_ENABLE, 8'h00);

        @(negedge clk_ring);
        rst_ring_n = 0;
        repeat (12) @(posedge clk_ring);
        @(negedge clk_ring);
        fork
            ring.access(1, CONTROL, 8'h05, value, response, 1);
            begin
                repeat (4) @(negedge clk_ring);
                rst_ring_n = 1;
            end
        join
        note("ring reset released with a write in its last cycles");
        if (response != NOT_ACCEPTED)
            fail($sformatf("a write that arrived in the last cycles of a ring reset answered %b, expected 11", response));
        ring.read_register(CONTROL, value);
        expect_equal("CONTROL after a write answered 11", value, control);
        start_polling();
        wait_packets(earlier + 3, 200000.0);
        if (received.size() < earlier + 3) fail("TS output stopped after a ring reset");
    endtask

    // Ring reset right after a read answered 01, then the tail of a frame whose head a ring
    // reset upstream cut off. The tail must leave unchanged, because the reset also clears
    // what the block keeps of the read for its data byte.
    task automatic ring_reset_after_read();
        logic [7:0] value;
        pause_polling();
        ring.read_register(ID, value);
        @(negedge clk_ring);
        rst_ring_n = 0;
        repeat (12) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1;
        note("ring reset after a read, then the data and status bytes of a cut frame");
        ring.frame_tail('{8'hA5, 8'h00});
        ring.read_register(ID, value);
        expect_equal("ID after a frame tail", value, 8'hD5);
        start_polling();
    endtask

    // Stop clk_adc for 20 us, with a short ADC reset while it stands. The sample FIFO
    // empties and both pointers clear. The reset drops the sample registered at the
    // last edge before the stop, and the first sample taken after it is the one on
    // the pins at the third edge after the restart. The modulator therefore sends the
    // dropped sample again at that edge, so that the samples go on without a gap and
    // nothing is lost.
    task automatic adc_reset_in_clock_stop();
        int earlier;
        earlier = received.size();
        adc_running = 0;
        note("clk_adc stopped");
        #(2000.0);
        rst_adc_n = 0;
        #(30.0);
        rst_adc_n = 1;
        note("ADC reset for 30 ns while clk_adc stands");
        #(18000.0);
        modem.rewind(2);
        adc_hold_edges = 1;
        adc_running = 1;
        note("clk_adc restarted");
        wait_packets(earlier + 8, 400000.0);
        if (received.size() < earlier + 8) fail("TS output stopped after a clk_adc stop and ADC reset");
    endtask

    // Relock: lock and map drop at once and carrier lock follows. In traffic the
    // deinterleaver restarts, and nothing but the packets already in the smoothing
    // FIFO leaves.
    task automatic forced_relock(logic [2:0] select, bit in_traffic, output realtime at);
        logic [7:0] value;
        logic [1:0] response;
        bit interrupt;
        int earlier;
        int position;
        position = tx.position_of(current_frame());
        end_expectations(STATUS, $realtime);
        ring.access_at(1, CONTROL, {5'b10000, select}, value, response, at, interrupt);
        if (response != DONE) fail($sformatf("relock write answered %b", response));
        expect_bits("frame lock, superframe lock and map after a relock", STATUS, FRAME_LOCK | SUPERFRAME_LOCK | MAP_VALID, 8'h00, at + 200.0,
                    in_traffic ? FOREVER : $realtime + time_to_frame(current_frame() + 1));
        expect_bits("carrier lock after a relock", STATUS, CARRIER_LOCK, 8'h00, at + LATE, in_traffic ? FOREVER : $realtime + time_to_frame(current_frame() + 1));
        earlier = received.size();
        note($sformatf("relock forced in frame position %0d", position));
        read_status(value);
        expect_equal("STATUS after a relock", value & (FRAME_LOCK | SUPERFRAME_LOCK | MAP_VALID), 0);
        ring.read_register(CONTROL, value);
        expect_equal("CONTROL after a relock", value, select);
        if (!in_traffic) return;
        #(FRAME_NS / 4.0);
        if (received.size() > earlier + 21) fail($sformatf("%0d TS packets after a relock, more than the smoothing FIFO holds", received.size() - earlier));
        earlier = received.size();
        #(FRAME_NS / 8.0);
        if (received.size() != earlier) fail("TS packets still leave a quarter frame after a relock");
        ring.read_register(RS_FAILURES, value);
        expect_equal("RS_FAILURES after a relock", value, 0);
        ring.read_register(INTERRUPT, value);
        expect_equal("INTERRUPT after a relock", value, 0);
    endtask

    // Core reset alone in traffic: idle outputs, frames not accepted, then a frame at
    // the first edge after it, and every register at its reset value
    task automatic core_reset_in_traffic();
        logic [7:0] value;
        logic [1:0] response;
        pause_polling();
        end_expectations(STATUS, $realtime);
        end_expectations(INTERRUPT, $realtime);
        @(posedge clk_core);
        #(3.0);
        rst_core_n = 0;
        note("core reset asserted");
        ring.access(0, ID, 8'h00, value, response);
        if (response != NOT_ACCEPTED) fail($sformatf("read during a core reset answered %b, expected 11", response));
        ring.access(1, CONTROL, 8'h03, value, response);
        if (response != NOT_ACCEPTED) fail($sformatf("write during a core reset answered %b, expected 11", response));
        repeat (2) @(posedge clk_ring);
        @(negedge clk_ring);
        fork
            ring.access(1, CONTROL, 8'h01, value, response, 1);
            begin
                @(negedge clk_ring);
                rst_core_n = 1;
                core_released = $realtime;
                note("core reset released");
            end
        join
        enable_written = 8'h00;
        interrupt_settled = $realtime + 1000.0;
        if (response != DONE) fail($sformatf("write at the first edge after a core reset answered %b, expected 01", response));
        ring.read_register(CONTROL, value);
        expect_equal("CONTROL written at the first edge after a core reset", value, 8'h01);
        ring.write_register(CONTROL, 8'h00);
        check_registers_after_reset();
        start_polling();
    endtask

    // Mode mix over slots with three streams, stream select, a stream map change,
    // codeword errors, noise, a TMCC that fails, a modulation map change to QPSK 7/8
    // in every slot at the fastest symbol rate, then an ADC reset and a core reset in
    // traffic. Before all this the link locks on frame -2, loses lock after an ADC
    // reset and locks again on frame 4, locks on frame 6 after a core reset, and a
    // relock in frame 6 starts the acquisition that the rest of the run follows.
    localparam int EIGHTHS = FIRST_DECODED + 16;

    task automatic test_modes();
        slot_map mix;
        slot_map swapped;
        logic [7:0] value;
        realtime at;
        bit ok;
        int damaged [$];
        int first_two;
        int restart_index;
        int count;

        start_link(-4, 60.0, 15000.0, 140.0, 0.81);
        run_until_frame(EIGHTHS + 17);
        modem.noise_sigma = 1.5;
        mix = new(TC8PSK_2_3, 1);
        mix.set(8, 4, QPSK_3_4, 0);
        mix.set(12, 2, QPSK_1_2, 1);
        mix.set(14, 3, QPSK_2_3, 2);
        mix.set(17, 6, QPSK_5_6, 1);
        mix.set(23, 8, QPSK_7_8, 1);
        mix.set(31, 4, BPSK_1_2, 1);
        mix.set(35, 6, TC8PSK_2_3, 2);
        tx.maps[0] = mix;

        // The next superframe swaps streams 1 and 2 between slots, modulations unchanged
        swapped = mix.copy();
        swapped.set(0, 8, TC8PSK_2_3, 2);
        swapped.set(35, 6, TC8PSK_2_3, 1);
        tx.maps[FIRST_DECODED / SUPERFRAME + 1] = swapped;

        // The one after moves every slot to QPSK 7/8, which restarts the deinterleaver.
        // Its TMCC announces the reserved code for slot 47, which frame sync rejects,
        // so superframe 5 keeps the map. The TMCC of superframe 5 can't be corrected,
        // and superframe 6 has no map.
        tx.maps[EIGHTHS / SUPERFRAME] = new(QPSK_7_8, 2);
        tx.tmcc_reserved_code[EIGHTHS / SUPERFRAME] = 1;
        tx.tmcc_corrupt[EIGHTHS / SUPERFRAME + 1] = 12;

        // First decoded frame: one uncorrectable codeword of stream 1, and 8 + 3 corrected
        // bytes. In the frame after it 7 bytes of every codeword from slot 2 on, more than
        // RS_CORRECTED counts.
        tx.corrupt[FIRST_DECODED * 64 + 2] = 12;
        tx.corrupt[FIRST_DECODED * 64 + 5] = 8;
        tx.corrupt[FIRST_DECODED * 64 + 9] = 3;
        for (int s = 2; s < SLOTS; s++) tx.corrupt[(FIRST_DECODED + 1) * 64 + s] = 7;

        release_resets();
        check_registers_after_reset();
        write_register(CONTROL, 8'h01);
        write_register(INTERRUPT_ENABLE, LOCK_LOST | UNCORRECTABLE | TMCC_FAILURE);
        start_polling();
        expect_bits("no interrupt flag before the ADC reset", INTERRUPT, 8'h0F, 8'h00, core_released);
        expect_lock(-2, 18, core_released);

        // ADC reset, lock lost at frame 2 and found at frame 4
        adc_reset_lock_loss(-2);

        // Core reset, lock at frame 6 from a carrier frequency of zero
        wait_frame(4, 37000);
        core_reset_in_traffic();
        quiet_until = $realtime + time_to_frame(6);
        write_register(CONTROL, 8'h01);
        write_register(INTERRUPT_ENABLE, LOCK_LOST | UNCORRECTABLE | TMCC_FAILURE);
        expect_bits("no lock lost, no TS FIFO overflow", INTERRUPT, LOCK_LOST | FIFO_OVERFLOW, 8'h00, core_released);
        expect_bits("no uncorrectable codeword before the first output", INTERRUPT, UNCORRECTABLE, 8'h00, core_released, time_to_frame(FIRST_DECODED + 7) + $realtime);
        expect_bits("no TMCC failure before superframe 5 ends", INTERRUPT, TMCC_FAILURE, 8'h00, core_released, time_to_frame(EIGHTHS + 15) + $realtime);
        expect_lock(6, 18, core_released);

        // Relock, lock at frame 8 with the carrier frequency kept, then the acquisition to the first TS packet
        wait_frame(6, 30000);
        forced_relock(3'd1, 0, at);
        expect_lock(8, 16, at + LATE);
        expect_output_valid(FIRST_DECODED, core_released);
        wait_first_packet(1, FIRST_DECODED, ok);
        if (!ok) return;
        damaged.push_back(tx.first_number(FIRST_DECODED, 1) + 2);

        // Counters and interrupt once the first decoded frame is out
        wait_frame(FIRST_DECODED + 8, 2000);
        ring.read_register(RS_FAILURES, value);
        expect_equal("RS_FAILURES", value, 1);
        ring.read_register(RS_FAILURES, value);
        expect_equal("RS_FAILURES after its read", value, 0);
        ring.read_register(RS_CORRECTED, value);
        expect_equal("RS_CORRECTED", value, 11);
        ring.read_register(INTERRUPT, value);
        expect_equal("INTERRUPT", value, UNCORRECTABLE);
        write_register(INTERRUPT, UNCORRECTABLE);
        ring.read_register(INTERRUPT, value);
        expect_equal("INTERRUPT after its clear", value, 0);
        at = $realtime;
        expect_bits("no uncorrectable codeword under noise", INTERRUPT, UNCORRECTABLE, 8'h00, at);

        // Codewords of the first decoded superframe leave under the next map; then select stream 2
        wait_frame(FIRST_DECODED + 8, 20000);
        write_register(CONTROL, 8'h02);

        // Noise from here on, about 9 dB Es/N0, which the Viterbi and RS decoders correct
        wait_frame(FIRST_DECODED + 9);
        modem.noise_sigma = 17.0;
        note("noise on, sigma 17 codes");

        // Corrections of the second decoded frame saturate the counter
        wait_frame(FIRST_DECODED + 10);
        ring.read_register(RS_CORRECTED, value);
        expect_equal("RS_CORRECTED after more than 255 corrections", value, 8'hFF);
        ring.read_register(RS_FAILURES, value);
        expect_equal("RS_FAILURES after corrected codewords", value, 0);

        // After the map change the output stops, and starts again exactly with its first frame
        wait_frame(EIGHTHS - 1, 30000);
        end_expectations(STATUS, $realtime);
        expect_bits("locks and map through the map change", STATUS, 8'h17, 8'h17, $realtime);
        expect_bits("output valid up to the map change", STATUS, OUTPUT_VALID, OUTPUT_VALID, $realtime, time_to_frame(EIGHTHS) + $realtime);
        expect_output_valid(EIGHTHS, time_to_frame(EIGHTHS) + $realtime + 1000.0 * SYMBOL_NS);

        // Superframe 5 keeps the map of superframe 4, and output goes on
        wait_frame(EIGHTHS + 8, 10000);
        ring.read_register(INTERRUPT, value);
        expect_equal("INTERRUPT after a TMCC with a reserved code", value, 8'h00);
        ring.read_register(RS_FAILURES, value);
        expect_equal("RS_FAILURES under noise", value, 0);
        ring.read_register(RS_CORRECTED, value);
        note($sformatf("%0d bytes corrected under noise", value));
        if (value == 0) fail("no corrected byte under noise");
        read_status(value);
        expect_equal("STATUS with the kept map", value, 8'h1F);

        first_two = 0;
        while (first_two < received.size() && received[first_two].stream == 1) first_two++;
        restart_index = first_two;
        while (restart_index < received.size() && received[restart_index].number < tx.first_number(EIGHTHS, 2)) restart_index++;
        count = check_stream(1, 0, first_two - 1, damaged);
        note($sformatf("%0d packets of stream 1 up to the select change", count));
        count = check_stream(2, first_two, restart_index - 1);
        note($sformatf("%0d packets of stream 2 up to the map change", count));
        if (restart_index == 0 || received[restart_index - 1].number != tx.first_number(FIRST_DECODED + 9, 2) - 1)
            fail($sformatf("the last packet before the map change is stream 2 number %0d, expected the last of frame %0d",
                           restart_index > 0 ? received[restart_index - 1].number : -1, FIRST_DECODED + 8));
        if (restart_index >= received.size() || received[restart_index].number != tx.first_number(EIGHTHS, 2))
            fail($sformatf("output after the map change began with packet %0d, expected the first of frame %0d",
                           restart_index < received.size() ? received[restart_index].number : -1, EIGHTHS));

        // Counters and packets before an ADC reset in traffic in frame 46. The output goes
        // on from the smoothing FIFO, and frame lock holds for the rest of the run.
        wait_frame(EIGHTHS + 14, 10000);
        ring.read_register(RS_FAILURES, value);
        expect_equal("RS_FAILURES under noise", value, 0);

        // Allow a few corrections only. With traces started from the best state, QPSK 7/8
        // at 9 dB decodes far below 1e-5 bit errors, where a fixed start state leaves
        // 8e-5, about 30 bit errors in these six frames.
        ring.read_register(RS_CORRECTED, value);
        note($sformatf("%0d bytes corrected under noise in QPSK 7/8", value));
        if (value > 8) fail($sformatf("%0d bytes corrected in six frames of QPSK 7/8 at 9 dB, more than 8", value));
        count = check_stream(2, restart_index, received.size() - 1);
        note($sformatf("%0d packets of stream 2 in QPSK 7/8", count));
        if (count < 6 * 42) fail("too few QPSK 7/8 packets");
        adc_reset_in_traffic();

        // The failed TMCC of superframe 5 is flagged, and the map, kept once already, is
        // dropped at superframe 6, which restarts the deinterleaver
        wait_frame(EIGHTHS + 15, 30000);
        end_expectations(STATUS, $realtime);
        expect_bits("locks held without a map", STATUS, FRAME_LOCK | SUPERFRAME_LOCK, FRAME_LOCK | SUPERFRAME_LOCK, $realtime);
        expect_bits("map and output valid up to superframe 6", STATUS, MAP_VALID | OUTPUT_VALID, MAP_VALID | OUTPUT_VALID, $realtime,
                    time_to_frame(EIGHTHS + 16) + $realtime - EARLY);
        wait_frame(EIGHTHS + 16, 8000);
        expect_bits("TMCC failure flagged", INTERRUPT, TMCC_FAILURE, TMCC_FAILURE, at_symbol(EIGHTHS + 15, 5000));
        expect_bits("no map at superframe 6", STATUS, MAP_VALID, 8'h00, at_symbol(EIGHTHS + 16, 0) + LATE);
        expect_bits("output valid until the restart", STATUS, OUTPUT_VALID, OUTPUT_VALID, at_symbol(EIGHTHS + 16, 0) - EARLY, at_symbol(EIGHTHS + 16, 200));
        expect_bits("no output valid after the restart", STATUS, OUTPUT_VALID, 8'h00, at_symbol(EIGHTHS + 16, 1000));
        ring.read_register(INTERRUPT, value);
        expect_equal("INTERRUPT after a failed TMCC", value & TMCC_FAILURE, TMCC_FAILURE);

        core_reset_in_traffic();
        quiet_until = $realtime + 30000.0;
        #(30000.0);
    endtask

    // ADC reset alone while locked in reset_frame: the dropped samples break the symbol
    // count, three sync words are missed, lock is lost at the fourth, and the next sync
    // word is a candidate that the frame after it confirms
    task automatic adc_reset_lock_loss(int reset_frame);
        realtime reset_at;
        int lost;
        lost = reset_frame + 4;
        wait_frame(reset_frame, 9000);
        end_expectations(STATUS, $realtime);
        end_expectations(INTERRUPT, $realtime);
        @(posedge clk_adc);
        #(2.0);
        rst_adc_n = 0;
        reset_at = $realtime;
        note("ADC reset asserted while locked");
        #(1000.0);
        @(negedge clk_adc);
        rst_adc_n = 1;
        note("ADC reset released");
        wait_frame(lost + 2, 1000);
        expect_bits("frame lock held through three missed sync words", STATUS, FRAME_LOCK, FRAME_LOCK, reset_at, at_symbol(lost, 0) - 10000.0);
        expect_bits("no flag before the fourth missed sync word", INTERRUPT, 8'h0F, 8'h00, reset_at, at_symbol(lost, 0) - 10000.0);
        expect_bits("lock lost at the fourth missed sync word", STATUS, 8'h1F, 8'h00, at_symbol(lost, SYNC_END) + 10000.0, at_symbol(lost + 2, SYNC_END) - EARLY);
        expect_bits("lock loss flagged", INTERRUPT, 8'h0F, LOCK_LOST, at_symbol(lost, SYNC_END) + 10000.0);
        expect_bits("frame lock again", STATUS, FRAME_LOCK | SUPERFRAME_LOCK, FRAME_LOCK, at_symbol(lost + 2, SYNC_END) + LATE);
        note($sformatf("frame %0d: lock lost at frame %0d and found again", lost + 2, lost));
    endtask

    // ADC reset alone in traffic: the output goes on from the smoothing FIFO, every packet whole or flagged
    task automatic adc_reset_in_traffic();
        int earlier;
        int flagged;
        realtime reset_at;
        earlier = received.size();
        end_expectations(STATUS, $realtime);
        end_expectations(INTERRUPT, $realtime);
        @(posedge clk_adc);
        #(2.0);
        rst_adc_n = 0;
        reset_at = $realtime;
        note("ADC reset asserted");
        #(1000.0);
        @(negedge clk_adc);
        rst_adc_n = 1;
        note("ADC reset released");
        expect_bits("frame lock held after an ADC reset", STATUS, FRAME_LOCK | SUPERFRAME_LOCK, FRAME_LOCK | SUPERFRAME_LOCK, reset_at, reset_at + 2.0 * FRAME_NS);
        expect_bits("no lock lost within two frames of an ADC reset", INTERRUPT, LOCK_LOST, 8'h00, reset_at, reset_at + 2.0 * FRAME_NS);
        #(FRAME_NS / 3.0);
        flagged = 0;
        for (int k = earlier; k < received.size(); k++) begin
            if (received[k].error_indicator) flagged++;
            else if (!received[k].intact) fail($sformatf("TS packet %0d is damaged without transport_error_indicator", k));
            else if (received[k].number <= received[k - 1].number)
                fail($sformatf("TS packet %0d (stream %0d number %0d) is out of order after an ADC reset", k, received[k].stream, received[k].number));
        end
        note($sformatf("%0d TS packets after the ADC reset, %0d of them flagged", received.size() - earlier, flagged));
    endtask

endmodule
