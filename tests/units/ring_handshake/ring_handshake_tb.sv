// Ring handshake testbench: ring_interface and registers across resets
`timescale 1ns/1ps

module ring_handshake_tb;

    import unit_pkg::*;

    localparam logic [7:0] HEADER_WRITE             = 8'h54;
    localparam logic [7:0] HEADER_READ              = 8'h58;
    localparam logic [7:0] ADDRESS_CONTROL          = 8'h01;
    localparam logic [7:0] ADDRESS_INTERRUPT        = 8'h03;
    localparam logic [7:0] ADDRESS_INTERRUPT_ENABLE = 8'h04;
    localparam logic [1:0] RESPONSE_DONE            = 2'b01;
    localparam logic [1:0] RESPONSE_BUSY            = 2'b11;
    localparam logic [7:0] CONTROL_KEPT             = 8'h05;
    localparam logic [7:0] CONTROL_WRITTEN          = 8'h86;
    localparam logic [7:0] HOST_DATA                = 8'hA6;
    localparam real        RING_FIRST_EDGE          = 26.25;
    localparam real        RING_PERIOD              = 50.0;

    // Reset pins as they reach each synchronizer
    localparam int RING_AT_RING = 0;
    localparam int RING_AT_CORE = 1;
    localparam int CORE_AT_CORE = 2;
    localparam int CORE_AT_RING = 3;

    // Run settings
    string test = "ring_reset";
    int    seed = 1;
    real   crossing = 0.0;
    bit    skew = 1'b0;
    int    earliest;
    int    latest = 24;
    int    phases = 6;

    // Clocks, placed so that no clk_ring edge meets a clk_core edge
    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;
    longint ring_edge = -1;

    always #6 clk_core = ~clk_core;

    initial begin
        #(1.25);
        forever #25 clk_ring = ~clk_ring;
    end

    always @(posedge clk_ring) ring_edge++;

    function automatic realtime edge_time(input longint edge_number);
        return RING_FIRST_EDGE + RING_PERIOD * real'(edge_number);
    endfunction

    // Reset synchronizers, as clock_reset builds them
    logic [3:0] reset_pin_n = '0;
    logic       ring_rst_n;
    logic       ring_rst_in_core_n;
    logic       core_rst_n;
    logic       core_rst_in_ring_n;

    reset_sync ring_reset (
        .clk      (clk_ring),
        .rst_in_n (reset_pin_n[RING_AT_RING]),
        .test_mode(1'b0),
        .rst_out_n(ring_rst_n)
    );

    reset_sync ring_reset_in_core (
        .clk      (clk_core),
        .rst_in_n (reset_pin_n[RING_AT_CORE]),
        .test_mode(1'b0),
        .rst_out_n(ring_rst_in_core_n)
    );

    reset_sync core_reset (
        .clk      (clk_core),
        .rst_in_n (reset_pin_n[CORE_AT_CORE]),
        .test_mode(1'b0),
        .rst_out_n(core_rst_n)
    );

    reset_sync core_reset_in_ring (
        .clk      (clk_ring),
        .rst_in_n (reset_pin_n[CORE_AT_RING]),
        .test_mode(1'b0),
        .rst_out_n(core_rst_in_ring_n)
    );

    // Clear each pin at its own time once armed
    realtime clear_at [4] = '{-1.0, -1.0, -1.0, -1.0};
    event    clears_armed;

    for (genvar pin = 0; pin < 4; pin++) begin : scheduled_clear
        initial forever begin
            @(clears_armed);
            if (clear_at[pin] >= 0.0) begin
                #(clear_at[pin] - $realtime);
                reset_pin_n[pin] = 1'b0;
            end
        end
    end

    // Ring interface and registers
    logic [7:0] ring_in_data = '0;
    logic       ring_in_strobe = 1'b0;
    logic [7:0] ring_out_data;
    logic       ring_out_strobe;
    logic       request_ring;
    logic       request_write_ring;
    logic [7:0] request_address_ring;
    logic [7:0] request_data_ring;
    logic       acknowledge_core;
    logic [7:0] response_data_core;
    logic       interrupt_core;
    logic [2:0] stream_select;
    logic       relock_request;
    logic       lock_lost_event = 1'b0;
    logic       rs_failure_event = 1'b0;
    logic       ts_overflow_event = 1'b0;
    logic       tmcc_failure_event = 1'b0;
    logic [17:0] toward_core = '0;
    logic [9:0]  toward_ring = '0;

    ring_interface ring_side (
        .clk            (clk_ring),
        .rst_n          (ring_rst_n),
        .peer_rst_n     (core_rst_in_ring_n),
        .scan_en        (1'b0),
        .ring_in_data   (ring_in_data),
        .ring_in_strobe (ring_in_strobe),
        .ring_out_data  (ring_out_data),
        .ring_out_strobe(ring_out_strobe),
        .request        (request_ring),
        .request_write  (request_write_ring),
        .request_address(request_address_ring),
        .request_data   (request_data_ring),
        .acknowledge    (toward_ring[9]),
        .response_data  (toward_ring[8:1]),
        .interrupt      (toward_ring[0])
    );

    registers core_registers (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .peer_rst_n        (ring_rst_in_core_n),
        .scan_en           (1'b0),
        .request           (toward_core[17]),
        .request_write     (toward_core[16]),
        .request_address   (toward_core[15:8]),
        .request_data      (toward_core[7:0]),
        .acknowledge       (acknowledge_core),
        .response_data     (response_data_core),
        .frame_lock        (1'b0),
        .superframe_lock   (1'b0),
        .map_valid         (1'b0),
        .output_valid      (1'b0),
        .carrier_lock      (1'b0),
        .lock_lost_event   (lock_lost_event),
        .rs_failure_event  (rs_failure_event),
        .rs_corrected_event(1'b0),
        .ts_overflow_event (ts_overflow_event),
        .tmcc_failure_event(tmcc_failure_event),
        .stream_select     (stream_select),
        .relock_request    (relock_request),
        .interrupt         (interrupt_core)
    );

    // Crossing wires, each bit with its own transport delay. Delays drawn per bit also spread the
    // asynchronous clear of the request fields and of response_data, as a reset tree does.
    logic [17:0] toward_core_source;
    logic [9:0]  toward_ring_source;
    realtime     toward_core_delay [18];
    realtime     toward_ring_delay [10];

    assign toward_core_source = {request_ring, request_write_ring, request_address_ring, request_data_ring};
    assign toward_ring_source = {acknowledge_core, response_data_core, interrupt_core};

    for (genvar index = 0; index < 18; index++) begin : toward_core_wire
        initial forever begin
            @(toward_core_source[index]);
            fork
                begin
                    automatic logic    value = toward_core_source[index];
                    automatic realtime delay = toward_core_delay[index];
                    #(delay) toward_core[index] = value;
                end
            join_none
        end
    end

    for (genvar index = 0; index < 10; index++) begin : toward_ring_wire
        initial forever begin
            @(toward_ring_source[index]);
            fork
                begin
                    automatic logic    value = toward_ring_source[index];
                    automatic realtime delay = toward_ring_delay[index];
                    #(delay) toward_ring[index] = value;
                end
            join_none
        end
    end

    function automatic void choose_delays();
        foreach (toward_core_delay[index]) toward_core_delay[index] = skew ? real'(random_word() % 12) : crossing;
        foreach (toward_ring_delay[index]) toward_ring_delay[index] = skew ? real'(random_word() % 12) : crossing;
    endfunction

    // Count accesses. No port shows a write of INTERRUPT, so its strobe inside registers is counted.
    realtime acknowledge_rise = -1.0;
    int      interrupt_writes = 0;
    int      control_writes = 0;
    int      relock_cycles = 0;

    always @(posedge acknowledge_core) acknowledge_rise = $realtime;

    always @(posedge clk_core) begin
        if (core_registers.write_interrupt) interrupt_writes++;
        if (core_registers.write_control) control_writes++;
        if (relock_request) relock_cycles++;
    end

    // Trial results
    int    trials = 0;
    int    passed = 0;
    int    failed = 0;
    string reasons;

    function automatic void fault(input string reason);
        reasons = (reasons == "") ? reason : {reasons, "; ", reason};
    endfunction

    // Ring frames, driven at the falling edge before the edge that samples them
    task automatic wait_ring_slot(input int phase);
        do @(negedge clk_ring); while ((ring_edge + 1) % 6 != longint'(phase));
    endtask

    task automatic send_frame(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                              output longint header_edge);
        header_edge = ring_edge + 1;
        ring_in_strobe = 1'b1;
        ring_in_data = header;
        @(negedge clk_ring) ring_in_data = address;
        @(negedge clk_ring) ring_in_data = data;
        @(negedge clk_ring) ring_in_data = 8'h00;
        @(negedge clk_ring);
        ring_in_strobe = 1'b0;
    endtask

    task automatic collect_frame(input longint header_edge, output logic [7:0] bytes [4], output int strobes);
        strobes = 0;
        while (ring_edge < header_edge + 8) @(negedge clk_ring);
        for (int index = 0; index < 4; index++) begin
            bytes[index] = ring_out_data;
            strobes += int'(ring_out_strobe);
            if (index < 3) @(negedge clk_ring);
        end
    endtask

    task automatic ring_access(input bit write, input logic [7:0] address, input logic [7:0] data,
                               input string name, output logic [7:0] value);
        longint     header_edge;
        logic [7:0] header;
        logic [7:0] bytes [4];
        int         strobes;
        header = write ? HEADER_WRITE : HEADER_READ;
        @(negedge clk_ring);
        send_frame(header, address, data, header_edge);
        collect_frame(header_edge, bytes, strobes);
        value = bytes[2];
        if (strobes != 4 || bytes[0] != {header[7:2], RESPONSE_DONE})
            fault($sformatf("%0s left with %0d strobes and header %h, not served", name, strobes, bytes[0]));
        repeat (4) @(negedge clk_ring);
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [7:0] expected, input string name);
        logic [7:0] value;
        ring_access(1'b0, address, HOST_DATA, $sformatf("read of %0s", name), value);
        if (value != expected) fault($sformatf("%0s reads %h, expected %h", name, value, expected));
    endtask

    task automatic expect_write(input logic [7:0] address, input logic [7:0] data, input string name);
        logic [7:0] value;
        ring_access(1'b1, address, data, $sformatf("write of %0s", name), value);
    endtask

    // Set every INTERRUPT bit by its event
    task automatic raise_interrupts();
        @(negedge clk_core);
        {tmcc_failure_event, ts_overflow_event, rs_failure_event, lock_lost_event} = 4'hF;
        @(negedge clk_core);
        {tmcc_failure_event, ts_overflow_event, rs_failure_event, lock_lost_event} = 4'h0;
    endtask

    task automatic release_pins();
        reset_pin_n = '1;
        clear_at = '{-1.0, -1.0, -1.0, -1.0};
    endtask

    function automatic string offset_text(input int offset);
        real shifted;
        shifted = real'(offset) + 0.5;
        return $sformatf("%0s %.1f ns", shifted < 0.0 ? "-" : "+", shifted < 0.0 ? -shifted : shifted);
    endfunction

    function automatic string times_text(input int count);
        return (count == 1) ? "once" : (count == 2) ? "twice" : $sformatf("%0d times", count);
    endfunction

    function automatic string pulses_text(input int count);
        return (count == 1) ? "1 relock pulse" : $sformatf("%0d relock pulses", count);
    endfunction

    function automatic void report_trial(input string setting);
        trials++;
        if (reasons == "") begin
            passed++;
        end else begin
            failed++;
            $display("ring_handshake: ERROR %0s: %0s", setting, reasons);
        end
    endfunction

    // A ring reset around the edge that accepts a write, each side cleared at its own offset from that edge
    realtime    accept_delay;
    logic [7:0] control_value_last = 8'hFF;
    logic [7:0] interrupt_value_last = 8'hFF;

    task automatic ring_reset_trial(input int phase, input int ring_offset, input int core_offset, input bit control_write);
        longint     reference_edge;
        longint     header_edge;
        logic [7:0] bytes [4];
        int         strobes;
        realtime    accept_edge;
        realtime    ring_clear;
        realtime    core_clear;
        int         interrupt_start;
        int         control_start;
        int         relock_start;
        int         interrupt_count;
        int         control_count;
        int         relock_count;
        logic [7:0] control_value;
        logic [7:0] interrupt_value;
        bit         performed;
        string      outcome;
        string      write_name;

        reasons = "";
        choose_delays();
        write_name = control_write ? "CONTROL 86" : "INTERRUPT 0F";

        // Restore the registers that the last trial changed
        if (control_value_last != CONTROL_KEPT) expect_write(ADDRESS_CONTROL, CONTROL_KEPT, "CONTROL before the trial");
        if (interrupt_value_last != 8'h0F) raise_interrupts();

        // Find the accepting edge from a write at the same clock phase
        wait_ring_slot(phase);
        acknowledge_rise = -1.0;
        send_frame(HEADER_WRITE, ADDRESS_INTERRUPT_ENABLE, 8'h00, reference_edge);
        collect_frame(reference_edge, bytes, strobes);
        if (strobes != 4 || bytes[0] != {HEADER_WRITE[7:2], RESPONSE_DONE} || acknowledge_rise < edge_time(reference_edge))
            fault("reference write of INTERRUPT_ENABLE not served");
        accept_delay = acknowledge_rise - edge_time(reference_edge);

        // Send the write with the ring reset cleared on both sides around its accepting edge
        while (ring_edge + 1 < reference_edge + 18) @(negedge clk_ring);
        accept_edge = edge_time(ring_edge + 1) + accept_delay;
        ring_clear = accept_edge + real'(ring_offset) + 0.5;
        core_clear = accept_edge + real'(core_offset) + 0.5;
        clear_at[RING_AT_RING] = ring_clear;
        clear_at[RING_AT_CORE] = core_clear;
        -> clears_armed;
        interrupt_start = interrupt_writes;
        control_start = control_writes;
        relock_start = relock_cycles;
        if (control_write) send_frame(HEADER_WRITE, ADDRESS_CONTROL, CONTROL_WRITTEN, header_edge);
        else send_frame(HEADER_WRITE, ADDRESS_INTERRUPT, 8'h0F, header_edge);
        collect_frame(header_edge, bytes, strobes);
        if (strobes != 0) fault($sformatf("%0d bytes of the cut frame left during the ring reset", strobes));

        // Release at edge k + 12 and read back
        while (ring_edge < header_edge + 12) @(negedge clk_ring);
        release_pins();
        repeat (8) @(negedge clk_ring);
        ring_access(1'b0, ADDRESS_CONTROL, HOST_DATA, "read of CONTROL", control_value);
        ring_access(1'b0, ADDRESS_INTERRUPT, HOST_DATA, "read of INTERRUPT", interrupt_value);
        control_value_last = reasons == "" ? control_value : 8'hFF;
        interrupt_value_last = reasons == "" ? interrupt_value : 8'hFF;
        interrupt_count = interrupt_writes - interrupt_start;
        control_count = control_writes - control_start;
        relock_count = relock_cycles - relock_start;

        // Check the register contents and the write counts
        if (control_write) begin
            performed = control_value == {5'd0, CONTROL_WRITTEN[2:0]};
            outcome = performed ? "written" : control_value == CONTROL_KEPT ? "kept" : "changed";
            if (outcome == "changed")
                fault($sformatf("CONTROL reads %h, neither %h nor %h", control_value, CONTROL_KEPT, CONTROL_WRITTEN & 8'h07));
            if (control_count > 1) fault($sformatf("CONTROL written %0s", times_text(control_count)));
            if (performed && relock_count != 1) fault($sformatf("CONTROL written with %0s", pulses_text(relock_count)));
            if (!performed && (control_count != 0 || relock_count != 0))
                fault($sformatf("CONTROL written %0s with %0s but reads %h", times_text(control_count),
                                pulses_text(relock_count), control_value));
            if (interrupt_value != 8'h0F) fault($sformatf("INTERRUPT reads %h, expected 0F", interrupt_value));
            if (interrupt_count != 0) fault($sformatf("INTERRUPT written %0s", times_text(interrupt_count)));
        end else begin
            performed = interrupt_value == 8'h00;
            outcome = performed ? "written" : interrupt_value == 8'h0F ? "kept" : "changed";
            if (outcome == "changed") fault($sformatf("INTERRUPT reads %h, neither 0F nor 00", interrupt_value));
            if (interrupt_count > 1) fault($sformatf("INTERRUPT written %0s", times_text(interrupt_count)));
            if (interrupt_count == 1 && !performed) fault("INTERRUPT written once with other data than 0F");
            if (interrupt_count == 0 && performed) fault("INTERRUPT cleared without a write");
            if (control_value != CONTROL_KEPT) fault($sformatf("CONTROL reads %h, expected %h", control_value, CONTROL_KEPT));
            if (control_count != 0 || relock_count != 0)
                fault($sformatf("CONTROL written %0s with %0s", times_text(control_count), pulses_text(relock_count)));
        end
        if (stream_select != control_value[2:0])
            fault($sformatf("stream_select is %0d with CONTROL %h", stream_select, control_value));

        // Check the outcome that the cut's timing fixes
        if (performed && ring_clear < edge_time(header_edge + 4))
            fault("performed although the ring side was in reset at edge k + 4");
        if (!performed && ring_clear > edge_time(header_edge + 5) && core_clear > edge_time(header_edge + 5))
            fault("not performed although the reset came after edge k + 5");

        report_trial($sformatf("write of %0s, phase %0d, ring side cleared at E %0s, core side at E %0s (%0s %0s)",
                               write_name, phase, offset_text(ring_offset), offset_text(core_offset),
                               control_write ? "CONTROL" : "INTERRUPT", outcome));
    endtask

    // A core reset around the edge at which a read's header leaves, each side cleared at its own offset
    task automatic core_reset_trial(input int phase, input int core_offset, input int ring_offset);
        longint     header_edge;
        realtime    departure;
        logic [7:0] bytes [4];
        int         strobes;
        string      response;

        reasons = "";
        choose_delays();

        // Prepare CONTROL
        expect_write(ADDRESS_CONTROL, CONTROL_KEPT, "CONTROL before the trial");

        // Read CONTROL with the core reset cleared on both sides around the header's departure
        wait_ring_slot(phase);
        departure = edge_time(ring_edge + 1 + 8);
        clear_at[CORE_AT_CORE] = departure + real'(core_offset) + 0.5;
        clear_at[CORE_AT_RING] = departure + real'(ring_offset) + 0.5;
        -> clears_armed;
        send_frame(HEADER_READ, ADDRESS_CONTROL, HOST_DATA, header_edge);
        collect_frame(header_edge, bytes, strobes);

        // Check the departing frame
        response = "lost";
        if (strobes != 4) begin
            fault($sformatf("the frame left with %0d strobes during the core reset", strobes));
        end else if (bytes[0][7:2] != HEADER_READ[7:2] || bytes[1] != ADDRESS_CONTROL || bytes[3] != 8'h00) begin
            fault($sformatf("the frame left as %h %h %h %h", bytes[0], bytes[1], bytes[2], bytes[3]));
        end else if (bytes[0][1:0] == RESPONSE_DONE) begin
            response = "01";
            if (bytes[2] != CONTROL_KEPT)
                fault($sformatf("read answered 01 carries %h%0s, not CONTROL's %h", bytes[2],
                                bytes[2] == HOST_DATA ? " (the host's own byte)" : bytes[2] == 8'h00 ? " (a cleared value)" : "",
                                CONTROL_KEPT));
        end else if (bytes[0][1:0] == RESPONSE_BUSY) begin
            response = "11";
            if (bytes[2] != HOST_DATA) fault($sformatf("read answered 11 carries %h, not the host's %h", bytes[2], HOST_DATA));
            if (core_offset >= 0 && ring_offset >= 0) fault("answered 11 although the header left before the reset");
        end else begin
            response = $sformatf("%b", bytes[0][1:0]);
            fault($sformatf("response %b", bytes[0][1:0]));
        end

        // Release at edge k + 12 and read back the reset value
        while (ring_edge < header_edge + 12) @(negedge clk_ring);
        release_pins();
        repeat (8) @(negedge clk_ring);
        expect_read(ADDRESS_CONTROL, 8'h00, "CONTROL after the core reset");
        if (stream_select != 3'd0) fault($sformatf("stream_select is %0d after the core reset", stream_select));

        report_trial($sformatf("read of CONTROL, phase %0d, core side cleared at H %0s, ring side at H %0s (answered %0s)",
                               phase, offset_text(core_offset), offset_text(ring_offset), response));
    endtask

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("crossing=%f", crossing));
        void'($value$plusargs("skew=%d", skew));
        // Reach back to edge k + 7 for a core reset, where the read value is normally taken
        earliest = (test == "core_reset") ? -60 : -36;
        void'($value$plusargs("earliest=%d", earliest));
        void'($value$plusargs("latest=%d", latest));
        void'($value$plusargs("phases=%d", phases));
        seed_random(seed);
        if (test != "ring_reset" && test != "core_reset") $fatal(1, "ring_handshake: FAIL, unknown test %0s", test);
        if (skew) $display("ring_handshake: %0s run, crossing bits delayed 0 to 11 ns each, drawn per trial, seed %0d", test, seed);
        else $display("ring_handshake: %0s run, crossing delay %.1f ns", test, crossing);
        $display("ring_handshake: both clears swept from %.1f to %.1f ns about the %0s, in 1 ns steps, at %0d clock phases",
                 real'(earliest) + 0.5, real'(latest) + 0.5, test == "ring_reset" ? "accepting clk_core edge E" : "clk_ring edge H at which the header leaves", phases);

        // Come out of reset
        choose_delays();
        repeat (4) @(negedge clk_ring);
        release_pins();
        repeat (8) @(negedge clk_ring);

        for (int phase = 0; phase < phases; phase++) begin
            int phase_trials;
            int phase_failed;
            phase_trials = trials;
            phase_failed = failed;
            for (int first = earliest; first <= latest; first++) begin
                for (int second = earliest; second <= latest; second++) begin
                    if (test == "ring_reset") begin
                        ring_reset_trial(phase, first, second, 1'b0);
                        ring_reset_trial(phase, first, second, 1'b1);
                    end else begin
                        core_reset_trial(phase, first, second);
                    end
                end
            end
            if (test == "ring_reset" && !skew)
                $display("ring_handshake: phase %0d, E at k + 4 + %.1f ns: %0d trials, %0d failed",
                         phase, accept_delay - 4.0 * RING_PERIOD, trials - phase_trials, failed - phase_failed);
            else
                $display("ring_handshake: phase %0d: %0d trials, %0d failed", phase, trials - phase_trials, failed - phase_failed);
        end

        $display("ring_handshake: %0d trials, %0d passed, %0d failed", trials, passed, failed);
        if (failed != 0) $fatal(1, "ring_handshake: FAIL, %0d of %0d trials failed", failed, trials);
        $display("ring_handshake: PASS");
        $finish;
    end

endmodule
