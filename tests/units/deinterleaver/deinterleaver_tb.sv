// deinterleaver unit testbench
`timescale 1ns/1ps

module deinterleaver_tb;

    import unit_pkg::*;

    localparam int WORDS_USED = 19520;
    localparam int TMCC_BASE = 77952;

    typedef struct packed {
        logic [1:0]  kind;
        logic [5:0]  slot;
        logic [1:0]  superframe;
        int          frame;
    } codeword_t;

    // Run settings
    int seed = 1;

    // Clock and DUT
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;

    always #6 clk = ~clk;

    logic        byte_valid = 1'b0;
    logic [7:0]  byte_data = '0;
    logic [1:0]  byte_kind = '0;
    logic        byte_first = 1'b0;
    logic [5:0]  byte_slot = '0;
    logic [7:0]  byte_index = '0;
    logic [7:0]  byte_frame = '0;
    logic        sm_wr_en;
    logic [14:0] sm_wr_addr;
    logic [31:0] sm_wr_data;
    logic        sm_rd_en;
    logic [14:0] sm_rd_addr;
    logic [31:0] sm_rd_data;
    logic        rs_ready = 1'b1;
    logic        codeword_valid;
    logic [7:0]  codeword_data;
    logic        codeword_first;
    logic        codeword_last;
    logic [1:0]  codeword_kind;
    logic [5:0]  codeword_slot;
    logic [1:0]  codeword_superframe;
    logic        output_valid;

    deinterleaver dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .byte_valid         (byte_valid),
        .byte_data          (byte_data),
        .byte_kind          (byte_kind),
        .byte_first         (byte_first),
        .byte_slot          (byte_slot),
        .byte_index         (byte_index),
        .byte_frame         (byte_frame),
        .sm_wr_en           (sm_wr_en),
        .sm_wr_addr         (sm_wr_addr),
        .sm_wr_data         (sm_wr_data),
        .sm_rd_en           (sm_rd_en),
        .sm_rd_addr         (sm_rd_addr),
        .sm_rd_data         (sm_rd_data),
        .rs_ready           (rs_ready),
        .codeword_valid     (codeword_valid),
        .codeword_data      (codeword_data),
        .codeword_first     (codeword_first),
        .codeword_last      (codeword_last),
        .codeword_kind      (codeword_kind),
        .codeword_slot      (codeword_slot),
        .codeword_superframe(codeword_superframe),
        .output_valid       (output_valid)
    );

    // Errors
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) $display("deinterleaver: ERROR at cycle %0d: %0s", cycle, message);
    endfunction

    // Stream memory: the address taken at edge n + 1 gives data for edge n + 2, unwritten words hold noise
    logic [31:0] memory [32768];
    int          writes = 0;
    int          reads = 0;

    initial begin
        logic [31:0] noise;
        noise = 32'h3C6E_F372;
        for (int w = 0; w < 32768; w++) begin
            noise ^= noise << 13;
            noise ^= noise >> 17;
            noise ^= noise << 5;
            memory[w] = noise;
        end
    end

    always @(posedge clk) begin
        sm_rd_data <= sm_rd_en ? memory[sm_rd_addr] : 32'hDEAD_BEEF;
        if (sm_wr_en) memory[sm_wr_addr] <= sm_wr_data;
    end

    // Transmitted contents: byte b of the slot s codeword of frame f, and TMCC byte i of frame f
    function automatic logic [7:0] data_byte(input int frame, input int slot, input int index);
        int unsigned mix;
        mix = 32'(frame) * 32'h9E37_79B1 + 32'(slot) * 32'h85EB_CA6B + 32'(index) * 32'hC2B2_AE35;
        mix ^= mix >> 15;
        mix *= 32'h2C1B_3C6D;
        mix ^= mix >> 12;
        return mix[7:0];
    endfunction

    function automatic logic [7:0] tmcc_byte(input int frame, input int index);
        return data_byte(frame, 100, index);
    endfunction

    function automatic int position_of(input int frame);
        return frame % 8;
    endfunction

    function automatic int superframe_of(input int frame);
        return (frame / 8) % 4;
    endfunction

    // Reference model of the fill, the codeword queue and TMCC collection
    codeword_t  expected_data [$];
    codeword_t  expected_tmcc [$];
    int         written_count;
    int         previous_frame;
    bit         any_frame;
    bit         tmcc_collecting;
    bit         model_output_valid;
    longint     output_valid_change;
    int         slots_in_frame [$];

    function automatic void model_reset();
        expected_data.delete();
        expected_tmcc.delete();
        written_count = 0;
        any_frame = 1'b0;
        tmcc_collecting = 1'b0;
        model_output_valid = 1'b0;
    endfunction

    function automatic void model_frame_start(input int frame, input bit decode, input bit map_change);
        bit in_sequence;
        in_sequence = any_frame && frame == previous_frame + 1;
        if (!any_frame || !decode || map_change || !in_sequence) begin
            written_count = decode ? 1 : 0;
            expected_data.delete();
        end else begin
            written_count++;
        end
        if (position_of(frame) == 0) tmcc_collecting = 1'b1;
        else if (!in_sequence) tmcc_collecting = 1'b0;
        any_frame = 1'b1;
        previous_frame = frame;
        if (model_output_valid != (written_count >= 8)) output_valid_change = cycle;
        model_output_valid = written_count >= 8;
    endfunction

    function automatic void model_tmcc_end(input int frame);
        codeword_t entry;
        if (position_of(frame) == 7 && tmcc_collecting) begin
            entry.kind = 2'd1;
            entry.slot = 6'd0;
            entry.superframe = 2'(superframe_of(frame));
            entry.frame = frame - 7;
            expected_tmcc.push_back(entry);
        end
    endfunction

    function automatic void model_slot_end(input int frame, input int slot);
        codeword_t entry;
        if (model_output_valid && slot < 48) begin
            entry.kind = 2'd2;
            entry.slot = 6'(slot);
            entry.superframe = 2'(superframe_of(frame - 7));
            entry.frame = frame - 7;
            expected_data.push_back(entry);
        end
    endfunction

    // Byte source, at least four cycles between bytes
    longint last_sent_cycle = 0;
    bit     hold_ready_here = 1'b0;
    bit     hold_ready_frame = 1'b0;
    bit     hold_two_slots = 1'b0;

    task automatic send_byte(input logic [7:0] value, input logic [1:0] kind, input bit first,
                             input int slot, input int index, input logic [7:0] fields);
        @(negedge clk);
        cycle++;
        check_outputs();
        if (hold_ready_here) begin
            ready_random = 1'b0;
            rs_ready = 1'b0;
            hold_ready_here = 1'b0;
        end
        last_sent_cycle = cycle;
        byte_valid = 1'b1;
        byte_data  = value;
        byte_kind  = kind;
        byte_first = first;
        byte_slot  = 6'(slot);
        byte_index = 8'(index);
        byte_frame = fields;
        @(negedge clk);
        cycle++;
        byte_valid = 1'b0;
        check_outputs();
        idle(2 + int'(random_word() % 3));
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            cycle++;
            check_outputs();
        end
    endtask

    // Check the stream memory image of a received frame at the addresses of the memory map
    function automatic void check_image(input int frame, input bit decode);
        int position;
        position = position_of(frame);
        for (int i = 0; i < 8; i++) begin
            int address;
            address = TMCC_BASE + 64 * (superframe_of(frame) % 2) + 8 * position + i;
            if (memory[address / 4][8 * (address % 4) +: 8] !== tmcc_byte(frame, i))
                fail($sformatf("TMCC byte %0d of frame %0d is not at byte address %0d", i, frame, address));
        end
        if (decode) begin
            foreach (slots_in_frame[k]) begin
                int slot;
                slot = slots_in_frame[k];
                if (slot >= 48) continue;
                for (int b = 0; b < 203; b++) begin
                    int address;
                    address = 9744 * position + 203 * slot + b;
                    if (memory[address / 4][8 * (address % 4) +: 8] !== data_byte(frame - b % 8, slot, b)) begin
                        fail($sformatf("byte %0d of slot %0d of frame %0d is not at byte address %0d", b, slot, frame, address));
                        break;
                    end
                end
            end
        end
    endfunction

    // One received frame: 8 TMCC bytes, then the data slots when decoded
    int last_frame_sent = -1;
    bit last_decode = 1'b0;
    int frames_sent = 0;
    longint last_byte_cycle [$];

    task automatic send_frame(input int frame, input bit decode, input bit map_change);
        logic [7:0] fields;
        if (last_frame_sent >= 0) check_image(last_frame_sent, last_decode);
        fields = {decode, map_change, 2'(superframe_of(frame)), 3'(position_of(frame)), 1'b0};
        for (int i = 0; i < 8; i++) begin
            if (i == 0) model_frame_start(frame, decode, map_change);
            send_byte(tmcc_byte(frame, i), 2'd1, i == 0, 0, i, fields);
        end
        model_tmcc_end(frame);
        if (decode) begin
            foreach (slots_in_frame[k]) begin
                int slot;
                slot = slots_in_frame[k];
                for (int b = 0; b < 203; b++) begin
                    if (hold_ready_frame && k == slots_in_frame.size() - 1 && b == 202) hold_ready_here = 1'b1;
                    if (hold_two_slots && k == slots_in_frame.size() - 2 && b == 202) hold_ready_here = 1'b1;
                    send_byte(data_byte(frame - b % 8, slot, b), 2'd2, b == 0, slot, b, fields);
                    if (b == 202) begin
                        last_byte_cycle.push_back(last_sent_cycle);
                        model_slot_end(frame, slot);
                    end
                end
            end
        end
        if (hold_two_slots) begin
            idle(2);
            rs_ready = 1'b1;
            ready_random = 1'b1;
        end
        last_frame_sent = frame;
        last_decode = decode;
        frames_sent++;
        idle(300);
    endtask

    // Output checker
    bit         receiving = 1'b0;
    codeword_t  current;
    int         received_index;
    bit         ready_before = 1'b0;
    int         data_codewords = 0;
    int         tmcc_codewords = 0;
    int         first_latency_min = 1000;
    int         first_latency_max = 0;
    longint     last_codeword_end = -100;
    int         gap_min = 1000;
    bit         in_reset = 1'b0;

    function automatic void check_outputs();
        // Stream memory ports
        if (sm_wr_en) begin
            writes++;
            if (int'(sm_wr_addr) >= WORDS_USED) fail($sformatf("write of word %0d beyond word %0d", sm_wr_addr, WORDS_USED - 1));
        end
        if (sm_rd_en) begin
            reads++;
            if (int'(sm_rd_addr) >= WORDS_USED) fail($sformatf("read of word %0d beyond word %0d", sm_rd_addr, WORDS_USED - 1));
        end
        if (sm_wr_en && sm_rd_en && sm_wr_addr == sm_rd_addr) fail($sformatf("read and write of word %0d at one edge", sm_wr_addr));
        if (in_reset && ({sm_wr_en, sm_wr_addr, sm_wr_data, sm_rd_en, sm_rd_addr} != '0
                         || codeword_valid || codeword_first || codeword_last || output_valid))
            fail("outputs not idle during the core reset");

        // output_valid follows the fill, allowing two cycles after the first TMCC byte
        if (!in_reset && cycle > output_valid_change + 2 && output_valid !== model_output_valid)
            fail($sformatf("output_valid is %0d, model %0d", output_valid, model_output_valid));

        // Codeword bytes
        if (codeword_valid) begin
            if (codeword_first) begin
                if (receiving) fail("codeword started inside another");
                if (!ready_before) fail("codeword started without rs_ready in the cycle before");
                if (cycle - last_codeword_end - 1 < gap_min) gap_min = int'(cycle - last_codeword_end - 1);
                receiving = 1'b1;
                received_index = 0;
                if (codeword_kind == 2'd2) begin
                    if (expected_data.size() == 0) begin
                        fail($sformatf("data codeword of slot %0d not expected", codeword_slot));
                        current = '0;
                        current.kind = 2'd0;
                    end else begin
                        current = expected_data.pop_front();
                        data_codewords++;
                        if (last_byte_cycle.size() != 0) begin
                            int latency;
                            latency = int'(cycle - last_byte_cycle[last_byte_cycle.size() - 1]);
                            if (latency < first_latency_min) first_latency_min = latency;
                            if (latency > first_latency_max && latency < 20) first_latency_max = latency;
                        end
                    end
                end else if (codeword_kind == 2'd1) begin
                    if (expected_tmcc.size() == 0) begin
                        fail("TMCC codeword not expected");
                        current = '0;
                    end else begin
                        current = expected_tmcc.pop_front();
                        tmcc_codewords++;
                    end
                end else begin
                    fail($sformatf("codeword kind %0d", codeword_kind));
                    current = '0;
                end
            end else if (!receiving) begin
                fail("codeword byte without a first byte");
            end
            if (receiving && current.kind != 2'd0) begin
                logic [7:0] want;
                int length;
                length = (current.kind == 2'd1) ? 64 : 203;
                want = (current.kind == 2'd1) ? tmcc_byte(current.frame + received_index / 8, received_index % 8)
                                              : data_byte(current.frame, int'(current.slot), received_index);
                if ({codeword_kind, codeword_slot, codeword_superframe} !== {current.kind, current.slot, current.superframe})
                    fail($sformatf("codeword fields kind %0d slot %0d superframe %0d, model %0d %0d %0d",
                                   codeword_kind, codeword_slot, codeword_superframe, current.kind, current.slot, current.superframe));
                if (codeword_data !== want)
                    fail($sformatf("byte %0d of the kind %0d codeword of slot %0d from frame %0d is %h, model %h",
                                   received_index, current.kind, current.slot, current.frame, codeword_data, want));
                if (codeword_last != (received_index == length - 1))
                    fail($sformatf("codeword_last at byte %0d", received_index));
            end
            if (codeword_last) begin
                receiving = 1'b0;
                last_codeword_end = cycle;
            end
            received_index++;
        end else if (receiving) begin
            fail("gap inside a codeword");
            receiving = 1'b0;
        end
    endfunction

    always @(posedge clk) ready_before = rs_ready;

    // rs_ready drops at random inside the slots, for up to 150 cycles
    bit ready_random = 1'b0;
    int ready_low_left = 0;

    always @(negedge clk) begin
        if (ready_random) begin
            if (ready_low_left > 0) begin
                ready_low_left--;
            end else if (random_word() % 1000 == 0) begin
                ready_low_left = 1 + int'(random_word() % 150);
            end
            rs_ready = ready_low_left == 0;
        end
    end

    task automatic core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        in_reset = 1'b1;
        receiving = 1'b0;
        idle(5);
        in_reset = 1'b0;
        model_reset();
        rst_n = 1'b1;
        output_valid_change = cycle;
        idle(10);
    endtask

    // Frame plan: every frame sent, with what happens around it
    typedef struct packed {
        int frame;
        bit decode;
        bit map_change;
        bit reset_before;
        bit hold_last_slot;
        bit hold_two_slots;
        bit wide_slots;
        bit count_start;
        bit count_end;
        bit tmcc_alone;
        int restart_cause;
    } plan_t;

    plan_t plan [$];

    function automatic void plan_frame(input int frame, input bit decode);
        plan_t entry;
        entry = '0;
        entry.frame = frame;
        entry.decode = decode;
        entry.restart_cause = -1;
        plan.push_back(entry);
    endfunction

    function automatic void plan_frames(input int first, input int last, input bit decode);
        for (int frame = first; frame <= last; frame++) plan_frame(frame, decode);
    endfunction

    // A superframe without decode, a restart at each of the eight frame positions, then held codewords and slot 52
    function automatic void make_plan();
        int frame;
        int restart_position [8] = '{3, 0, 6, 1, 7, 4, 2, 5};
        plan_frames(5, 17, 1'b0);
        plan[plan.size() - 1].tmcc_alone = 1'b1;
        frame = 18;
        for (int r = 0; r < 8; r++) begin
            int restart;
            restart = frame + 3 + (restart_position[r] - position_of(frame + 3) + 8) % 8;
            case (r % 4)
                0: begin
                    plan_frames(frame, restart, 1'b1);
                    plan[plan.size() - 1].reset_before = 1'b1;
                end
                1: begin
                    plan_frames(frame, restart - 1, 1'b1);
                    plan_frame(restart, 1'b0);
                    restart++;
                    plan_frame(restart, 1'b1);
                end
                2: begin
                    plan_frames(frame, restart, 1'b1);
                    plan[plan.size() - 2].hold_last_slot = 1'b1;
                    plan[plan.size() - 1].map_change = 1'b1;
                end
                3: begin
                    plan_frames(frame, restart - 3, 1'b1);
                    plan_frame(restart, 1'b1);
                end
            endcase
            plan[plan.size() - 1].restart_cause = r % 4;
            plan[plan.size() - 1].count_start = 1'b1;
            plan_frames(restart + 1, restart + 9, 1'b1);
            plan[plan.size() - 1].count_end = 1'b1;
            frame = restart + 10;
        end
        plan_frames(frame, frame + 2, 1'b1);
        plan[plan.size() - 3].hold_two_slots = 1'b1;
        plan[plan.size() - 2].wide_slots = 1'b1;
        plan[plan.size() - 1].wide_slots = 1'b1;
    endfunction

    initial begin
        int codewords_at_restart;
        string cause [4] = '{"core reset", "frame without decode", "map change", "frame out of sequence"};
        void'($value$plusargs("seed=%d", seed));
        seed_random(seed);
        make_plan();
        model_reset();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        ready_random = 1'b1;
        $display("deinterleaver: %0d frames planned, frames without decode from position 5 first", plan.size());

        foreach (plan[p]) begin
            plan_t entry;
            entry = plan[p];
            if (entry.reset_before) core_reset();
            if (entry.restart_cause >= 0)
                $display("deinterleaver: restart by %0s at frame %0d, position %0d",
                         cause[entry.restart_cause], entry.frame, position_of(entry.frame));
            if (entry.map_change && (rs_ready || expected_data.size() != 1))
                fail("no codeword waits before the map change");
            if (entry.wide_slots) slots_in_frame = '{0, 1, 2, 3, 44, 45, 46, 47, 52};
            else slots_in_frame = '{0, 1, 2, 3, 44, 45, 46, 47};

            // Hold rs_ready low from the last slot's end over the map change, so the codeword that waits is dropped
            hold_ready_frame = entry.hold_last_slot;
            hold_two_slots = entry.hold_two_slots;
            send_frame(entry.frame, entry.decode, entry.map_change);
            hold_ready_frame = 1'b0;
            hold_two_slots = 1'b0;
            if (entry.map_change) begin
                rs_ready = 1'b1;
                ready_random = 1'b1;
            end

            if (entry.count_start) codewords_at_restart = data_codewords;
            if (entry.count_end) begin
                $display("deinterleaver: %0d data codewords since the restart, %0d TMCC codewords in all",
                         data_codewords - codewords_at_restart, tmcc_codewords);
                if (data_codewords - codewords_at_restart != 3 * slots_in_frame.size())
                    fail($sformatf("%0d data codewords after the restart, expected %0d",
                                   data_codewords - codewords_at_restart, 3 * slots_in_frame.size()));
            end
            if (entry.tmcc_alone) begin
                $display("deinterleaver: %0d TMCC codewords, %0d data codewords, output_valid %0d",
                         tmcc_codewords, data_codewords, output_valid);
                if (tmcc_codewords != 1 || data_codewords != 0) fail("the TMCC codeword of superframe 1 did not leave alone");
            end
        end
        idle(400);

        $display("deinterleaver: %0d frames, %0d data and %0d TMCC codewords checked, %0d writes, %0d reads",
                 frames_sent, data_codewords, tmcc_codewords, writes, reads);
        $display("deinterleaver: last byte of a slot to codeword_first %0d to %0d cycles, smallest gap between codewords %0d cycles",
                 first_latency_min, first_latency_max, gap_min);
        if (expected_data.size() != 0 || expected_tmcc.size() != 0)
            fail($sformatf("%0d data and %0d TMCC codewords never left", expected_data.size(), expected_tmcc.size()));
        if (first_latency_min != 6) fail($sformatf("last byte to codeword_first %0d cycles at best, not 6", first_latency_min));
        if (gap_min != 4) fail($sformatf("smallest gap between codewords %0d cycles, not 4", gap_min));
        if (errors != 0) $fatal(1, "deinterleaver: FAIL, %0d errors", errors);
        $display("deinterleaver: PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd12 * 64'd3_000_000);
        $fatal(1, "deinterleaver: FAIL, watchdog at cycle %0d", cycle);
    end

endmodule
