// Inter-frame deinterleaver
module deinterleaver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        byte_valid,
    input  logic [7:0]  byte_data,
    input  logic [1:0]  byte_kind,
    input  logic        byte_first,
    input  logic [5:0]  byte_slot,
    input  logic [7:0]  byte_index,
    input  logic [7:0]  byte_frame,

    output logic        sm_wr_en,
    output logic [14:0] sm_wr_addr,
    output logic [31:0] sm_wr_data,
    output logic        sm_rd_en,
    output logic [14:0] sm_rd_addr,
    input  logic [31:0] sm_rd_data,

    input  logic        rs_ready,
    output logic        codeword_valid,
    output logic [7:0]  codeword_data,
    output logic        codeword_first,
    output logic        codeword_last,
    output logic [1:0]  codeword_kind,
    output logic [5:0]  codeword_slot,
    output logic [1:0]  codeword_superframe,
    output logic        output_valid
);

    localparam logic [1:0]  KIND_TMCC      = 2'd1;
    localparam logic [1:0]  KIND_DATA      = 2'd2;
    localparam logic [5:0]  SLOTS          = 6'd48;
    localparam logic [7:0]  LAST_DATA_BYTE = 8'd202;
    localparam logic [7:0]  LAST_TMCC_BYTE = 8'd7;
    localparam logic [7:0]  OUTPUT_STEP    = 8'd3;
    localparam logic [7:0]  DATA_END_STEP  = 8'd205;
    localparam logic [7:0]  TMCC_END_STEP  = 8'd66;
    localparam logic [16:0] FRAME_BYTES    = 17'd9744;
    localparam logic [16:0] SLOT_BYTES     = 17'd203;
    localparam logic [9:0]  TMCC_AREA      = 10'd609;

    // Classify input bytes
    logic tmcc_byte;
    logic data_byte;
    logic frame_start;

    assign tmcc_byte   = byte_valid && byte_kind == KIND_TMCC;
    assign data_byte   = byte_valid && byte_kind == KIND_DATA && byte_slot < SLOTS;
    assign frame_start = tmcc_byte && byte_first;

    // Check the frame sequence
    logic [4:0] frame_number;
    logic [2:0] position;
    logic [1:0] superframe;
    logic       frame_seen;
    logic       in_sequence;
    logic       restart;
    logic [3:0] written_frames;
    logic       tmcc_in_sequence;

    assign position    = frame_number[2:0];
    assign superframe  = frame_number[4:3];
    assign in_sequence = frame_seen && byte_frame[5:1] == frame_number + 5'd1;
    assign restart     = !byte_frame[7] || byte_frame[6] || !in_sequence;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_number     <= '0;
            frame_seen       <= 1'b0;
            written_frames   <= '0;
            tmcc_in_sequence <= 1'b0;
        end else if (frame_start) begin
            frame_number     <= byte_frame[5:1];
            frame_seen       <= 1'b1;
            tmcc_in_sequence <= byte_frame[3:1] == 3'd0 || (in_sequence && tmcc_in_sequence);
            if (restart) begin
                written_frames <= {3'b000, byte_frame[7]};
            end else if (!written_frames[3]) begin
                written_frames <= written_frames + 4'd1;
            end
        end
    end

    assign output_valid = written_frames[3];

    // Keep the last three bytes for word packing
    logic       history_clk;
    logic [7:0] history [3];

    clock_gate history_gate (
        .clk        (clk),
        .enable     (byte_valid),
        .test_enable(scan_en),
        .gated_clk  (history_clk)
    );

    always_ff @(posedge history_clk) begin
        history[0] <= byte_data;
        history[1] <= history[0];
        history[2] <= history[1];
    end

    // Find the byte's place in its frame buffer, or in the TMCC buffers
    logic [13:0] byte_offset;
    logic [1:0]  write_lane;

    assign byte_offset = tmcc_byte ? 14'({superframe[0], position, byte_index[2:0]})
                                   : SLOT_BYTES[13:0] * 14'(byte_slot) + 14'(byte_index);
    assign write_lane  = byte_offset[1:0];

    // Pack a word on its lane 3 byte or on the last byte of a slot
    logic        word_done;
    logic [31:0] word_data;

    assign word_done = (tmcc_byte || data_byte) && (write_lane == 2'd3 || data_byte && byte_index == LAST_DATA_BYTE);
    assign word_data = {byte_data, history[0], history[1], history[2]} >> {~write_lane, 3'b000};

    // Register the word and its place
    logic        write_clk;
    logic        write_pending;
    logic        write_tmcc;
    logic [2:0]  write_buffer;
    logic [13:0] write_offset;

    clock_gate write_gate (
        .clk        (clk),
        .enable     (word_done),
        .test_enable(scan_en),
        .gated_clk  (write_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= word_done;
            assert (!(word_done && write_pending)) else $error("stream memory words packed in consecutive cycles");
        end
    end

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            sm_wr_data <= '0;
        end else begin
            sm_wr_data <= word_data;
        end
    end

    always_ff @(posedge write_clk) begin
        write_tmcc   <= tmcc_byte;
        write_buffer <= position;
        write_offset <= byte_offset;
    end

    // Add the frame buffer one cycle later, to split the address sum over two
    // cycles. SM_WR_DATA leads the address by a cycle, which is safe because
    // words are at least four cycles apart.
    logic [16:0] write_address;
    logic        address_clk;

    assign write_address = write_tmcc ? {TMCC_AREA, write_offset[6:0]} : FRAME_BYTES * 17'(write_buffer) + 17'(write_offset);

    clock_gate address_gate (
        .clk        (clk),
        .enable     (write_pending),
        .test_enable(scan_en),
        .gated_clk  (address_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sm_wr_en <= 1'b0;
        end else begin
            sm_wr_en <= write_pending;
        end
    end

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            sm_wr_addr <= '0;
        end else begin
            sm_wr_addr <= write_address[16:2];
        end
    end

    // Queue a codeword when its slot is complete in the eighth frame, tagged
    // with the buffer and superframe of the frame seven back
    logic        slot_done;
    logic [10:0] slot_entry;
    logic        tmcc_set;

    assign slot_done  = data_byte && byte_index == LAST_DATA_BYTE && output_valid;
    assign slot_entry = {position + 3'd1, byte_slot, superframe - {1'b0, position != 3'd7}};
    assign tmcc_set   = tmcc_byte && byte_index == LAST_TMCC_BYTE && position == 3'd7 && tmcc_in_sequence;

    // Hold waiting data codewords
    logic             start_data;
    logic             start_tmcc;
    logic [1:0]       queue_count;
    logic [1:0][10:0] queue_entry;
    logic [1:0]       queue_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
        end else if (frame_start && restart) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + {1'b0, slot_done} - {1'b0, start_data};
            assert (!(slot_done && !start_data && queue_count == 2'd2)) else $error("codeword queue overflow");
        end
    end

    assign queue_load[0] = start_data ? queue_count == 2'd2 || slot_done : slot_done && queue_count == 2'd0;
    assign queue_load[1] = slot_done && queue_count == (start_data ? 2'd2 : 2'd1);

    for (genvar n = 0; n < 2; n++) begin : queue
        logic        entry_clk;
        logic [10:0] entry;

        clock_gate entry_gate (
            .clk        (clk),
            .enable     (queue_load[n]),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (n == 0 && start_data && queue_count == 2'd2) begin
                entry <= queue_entry[1];
            end else begin
                entry <= slot_entry;
            end
        end

        assign queue_entry[n] = entry;
    end

    // Hold the finished TMCC codeword
    logic       tmcc_pending;
    logic [1:0] tmcc_superframe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmcc_pending    <= 1'b0;
            tmcc_superframe <= '0;
        end else if (tmcc_set) begin
            tmcc_pending    <= 1'b1;
            tmcc_superframe <= superframe;
            assert (!tmcc_pending || start_tmcc) else $error("TMCC codeword overwritten");
        end else if (start_tmcc) begin
            tmcc_pending <= 1'b0;
        end
    end

    // Step through one codeword
    logic        busy;
    logic        current_tmcc;
    logic [7:0]  step;
    logic [2:0]  current_base;
    logic [5:0]  current_slot;
    logic [1:0]  current_superframe;
    logic [13:0] current_offset;
    logic        current_clk;
    logic        advance;
    logic        emit;
    logic        final_step;
    logic        cancel;

    assign start_data = !busy && queue_count != 2'd0 && !(frame_start && restart);
    assign start_tmcc = !busy && queue_count == 2'd0 && tmcc_pending;
    assign advance    = busy && (step != OUTPUT_STEP || rs_ready);
    assign emit       = advance && step >= OUTPUT_STEP;
    assign final_step = step == (current_tmcc ? TMCC_END_STEP : DATA_END_STEP);

    // Drop a data codeword that has not sent its first byte at a restart,
    // because the new frame may overwrite the words it still has to read.
    assign cancel = frame_start && restart && busy && !current_tmcc && step <= OUTPUT_STEP && !emit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            current_tmcc <= 1'b0;
            step         <= '0;
        end else if (cancel) begin
            busy <= 1'b0;
        end else if (start_data || start_tmcc) begin
            busy         <= 1'b1;
            current_tmcc <= start_tmcc;
            step         <= '0;
        end else if (advance) begin
            busy <= !final_step;
            step <= step + 8'd1;
        end
    end

    clock_gate current_gate (
        .clk        (clk),
        .enable     (start_data || start_tmcc),
        .test_enable(scan_en),
        .gated_clk  (current_clk)
    );

    always_ff @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_base       <= '0;
            current_slot       <= '0;
            current_superframe <= '0;
            current_offset     <= '0;
        end else if (start_tmcc) begin
            current_slot       <= '0;
            current_superframe <= tmcc_superframe;
        end else begin
            {current_base, current_slot, current_superframe} <= queue_entry[0];
            current_offset <= SLOT_BYTES[13:0] * 14'(queue_entry[0][7:2]);
        end
    end

    // Read each byte three steps before it leaves
    logic        read_issue;
    logic [2:0]  read_buffer;
    logic [16:0] data_read_address;
    logic [16:0] read_address;
    logic        read_clk;

    assign read_issue        = advance && (current_tmcc ? !step[6] : step <= LAST_DATA_BYTE);
    assign read_buffer       = current_base + step[2:0];
    assign data_read_address = FRAME_BYTES * 17'(read_buffer) + 17'(current_offset) + 17'(step);
    assign read_address      = current_tmcc ? {TMCC_AREA, current_superframe[0], step[5:0]} : data_read_address;

    clock_gate read_gate (
        .clk        (clk),
        .enable     (read_issue),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            sm_rd_addr <= '0;
        end else begin
            sm_rd_addr <= read_address[16:2];
        end
    end

    // Track reads in flight
    logic       return_valid;
    logic [1:0] issued_lane;
    logic [1:0] issued_entry;
    logic [1:0] return_lane;
    logic [1:0] return_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sm_rd_en     <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            sm_rd_en     <= read_issue;
            return_valid <= sm_rd_en;
        end
    end

    always_ff @(posedge clk) begin
        issued_lane  <= read_address[1:0];
        issued_entry <= step[1:0];
        return_lane  <= issued_lane;
        return_entry <= issued_entry;
    end

    // Hold returned bytes until they leave, four entries by step
    logic [3:0]      entry_load;
    logic [3:0][7:0] byte_buffer;
    logic [7:0]      returned_byte;

    assign entry_load    = return_valid ? 4'd1 << return_entry : 4'd0;
    assign returned_byte = sm_rd_data[8 * return_lane +: 8];

    for (genvar n = 0; n < 4; n++) begin : buffer
        logic       entry_clk;
        logic [7:0] entry;

        clock_gate entry_gate (
            .clk        (clk),
            .enable     (entry_load[n]),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= returned_byte;
        end

        assign byte_buffer[n] = entry;
    end

    // Send the byte read three steps back
    logic [1:0] out_entry;
    logic       data_out_clk;

    assign out_entry = step[1:0] - OUTPUT_STEP[1:0];

    clock_gate data_out_gate (
        .clk        (clk),
        .enable     (emit),
        .test_enable(scan_en),
        .gated_clk  (data_out_clk)
    );

    always_ff @(posedge data_out_clk) begin
        codeword_data <= byte_buffer[out_entry];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codeword_valid <= 1'b0;
            codeword_first <= 1'b0;
            codeword_last  <= 1'b0;
        end else begin
            codeword_valid <= emit;
            codeword_first <= emit && step == OUTPUT_STEP;
            codeword_last  <= emit && final_step;
        end
    end

    assign codeword_kind       = current_tmcc ? KIND_TMCC : KIND_DATA;
    assign codeword_slot       = current_slot;
    assign codeword_superframe = current_superframe;

endmodule
