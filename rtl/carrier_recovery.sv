// Carrier recovery on the burst symbols
module carrier_recovery (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [7:0]  in_i,
    input  logic [7:0]  in_q,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] in_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [6:0]  frame_fields,
    output logic        out_valid,
    output logic [7:0]  out_i,
    output logic [7:0]  out_q,
    output logic [15:0] out_tag,
    output logic        carrier_lock
);

    localparam logic [2:0] KIND_SYNC = 3'd1;
    localparam logic [2:0] KIND_TMCC = 3'd2;
    localparam logic [2:0] KIND_IDENTIFICATION = 3'd3;
    localparam logic [2:0] KIND_DATA = 3'd4;
    localparam logic [2:0] KIND_BURST = 3'd5;

    // Phases in 2^-26 turn, frequencies and slopes in 2^-26 turn a symbol
    localparam int PHASE_BITS = 26;
    localparam int FREQUENCY_BITS = 19;
    localparam int SLOPE_BITS = 20;

    // Phase sums are cut into parts that each fit a clock cycle as a ripple adder. The input NCO
    // and the values taken from it add one part a cycle, low part first.
    localparam int LOW_BITS = 9;
    localparam int MIDDLE_BITS = 9;
    localparam int UPPER = LOW_BITS + MIDDLE_BITS;
    localparam int HIGH_BITS = PHASE_BITS - UPPER;

    // Loop sums add one half in each of the last two loop states. The start correction has at
    // least three zero bits at the bottom, so its low half can be the wider.
    localparam int HALF_BITS = 13;
    localparam int START_HALF = 14;
    localparam int SLOPE_HALF = 10;

    // The derotator NCO keeps the carries between its parts in registers
    localparam int OUTPUT_LOW_BITS = 8;
    localparam int OUTPUT_UPPER = 16;
    localparam int OUTPUT_MIDDLE_BITS = OUTPUT_UPPER - OUTPUT_LOW_BITS;
    localparam int OUTPUT_HIGH_BITS = PHASE_BITS - OUTPUT_UPPER;

    // Read each symbol 13 cycles after its write. The loop needs that long to finish the burst
    // that ends just before the block's first data symbol.
    localparam int READ_DELAY = 13;
    localparam logic [8:0] READ_START = 9'd305;

    // Frame layout as symbols
    localparam logic [7:0] SYNC_LAST = 8'd31;
    localparam logic [7:0] TMCC_LAST = 8'd171;
    localparam logic [7:0] HEADER_LAST = 8'd191;
    localparam logic [7:0] DATA_LAST = 8'd202;
    localparam logic [7:0] BLOCK_LAST = 8'd206;

    localparam logic [14:0] PRBS_SEED = 15'b100101010000000;
    localparam logic [4:0] APPLY_INDEX = 5'd15;
    localparam logic [4:0] REFERENCE_INDEX = 5'd16;
    localparam logic [4:0] INDEX_LIMIT = 5'd17;
    localparam logic [3:0] WIDE_BURSTS = 4'd8;
    localparam logic [4:0] LOCK_BURSTS = 5'd16;
    localparam logic [2:0] UNLOCK_BURSTS = 3'd4;
    localparam logic [3:0] CORDIC_LAST = 4'd10;
    localparam logic signed [SLOPE_BITS:0] FREQUENCY_MAX = 21'sd262143;
    localparam logic signed [SLOPE_BITS:0] FREQUENCY_MIN = -21'sd262144;

    typedef enum logic [2:0] {
        IDLE,
        FOLD,
        ROTATE,
        ERROR,
        GAIN,
        UPDATE
    } loop_state_t;

    function automatic logic [13:0] arctangent(input logic [3:0] step);
        case (step)
            4'd0: return 14'd2048;
            4'd1: return 14'd1209;
            4'd2: return 14'd639;
            4'd3: return 14'd324;
            4'd4: return 14'd163;
            4'd5: return 14'd81;
            4'd6: return 14'd41;
            4'd7: return 14'd20;
            4'd8: return 14'd10;
            4'd9: return 14'd5;
            default: return 14'd3;
        endcase
    endfunction

    // Cosine and sine of k x 45/64 degrees, 256 for one
    function automatic logic [17:0] trigonometry(input logic [6:0] step);
        logic [17:0] trig;
        case (step)
            7'd0: trig = {9'd256, 9'd0};
            7'd1: trig = {9'd256, 9'd3};
            7'd2: trig = {9'd256, 9'd6};
            7'd3: trig = {9'd256, 9'd9};
            7'd4: trig = {9'd256, 9'd13};
            7'd5: trig = {9'd256, 9'd16};
            7'd6: trig = {9'd255, 9'd19};
            7'd7: trig = {9'd255, 9'd22};
            7'd8: trig = {9'd255, 9'd25};
            7'd9: trig = {9'd254, 9'd28};
            7'd10: trig = {9'd254, 9'd31};
            7'd11: trig = {9'd254, 9'd34};
            7'd12: trig = {9'd253, 9'd38};
            7'd13: trig = {9'd253, 9'd41};
            7'd14: trig = {9'd252, 9'd44};
            7'd15: trig = {9'd252, 9'd47};
            7'd16: trig = {9'd251, 9'd50};
            7'd17: trig = {9'd250, 9'd53};
            7'd18: trig = {9'd250, 9'd56};
            7'd19: trig = {9'd249, 9'd59};
            7'd20: trig = {9'd248, 9'd62};
            7'd21: trig = {9'd248, 9'd65};
            7'd22: trig = {9'd247, 9'd68};
            7'd23: trig = {9'd246, 9'd71};
            7'd24: trig = {9'd245, 9'd74};
            7'd25: trig = {9'd244, 9'd77};
            7'd26: trig = {9'd243, 9'd80};
            7'd27: trig = {9'd242, 9'd83};
            7'd28: trig = {9'd241, 9'd86};
            7'd29: trig = {9'd240, 9'd89};
            7'd30: trig = {9'd239, 9'd92};
            7'd31: trig = {9'd238, 9'd95};
            7'd32: trig = {9'd237, 9'd98};
            7'd33: trig = {9'd235, 9'd101};
            7'd34: trig = {9'd234, 9'd104};
            7'd35: trig = {9'd233, 9'd107};
            7'd36: trig = {9'd231, 9'd109};
            7'd37: trig = {9'd230, 9'd112};
            7'd38: trig = {9'd229, 9'd115};
            7'd39: trig = {9'd227, 9'd118};
            7'd40: trig = {9'd226, 9'd121};
            7'd41: trig = {9'd224, 9'd123};
            7'd42: trig = {9'd223, 9'd126};
            7'd43: trig = {9'd221, 9'd129};
            7'd44: trig = {9'd220, 9'd132};
            7'd45: trig = {9'd218, 9'd134};
            7'd46: trig = {9'd216, 9'd137};
            7'd47: trig = {9'd215, 9'd140};
            7'd48: trig = {9'd213, 9'd142};
            7'd49: trig = {9'd211, 9'd145};
            7'd50: trig = {9'd209, 9'd147};
            7'd51: trig = {9'd207, 9'd150};
            7'd52: trig = {9'd206, 9'd152};
            7'd53: trig = {9'd204, 9'd155};
            7'd54: trig = {9'd202, 9'd157};
            7'd55: trig = {9'd200, 9'd160};
            7'd56: trig = {9'd198, 9'd162};
            7'd57: trig = {9'd196, 9'd165};
            7'd58: trig = {9'd194, 9'd167};
            7'd59: trig = {9'd192, 9'd170};
            7'd60: trig = {9'd190, 9'd172};
            7'd61: trig = {9'd188, 9'd174};
            7'd62: trig = {9'd185, 9'd177};
            7'd63: trig = {9'd183, 9'd179};
            default: trig = {9'd181, 9'd181};
        endcase
        return trig;
    endfunction

    function automatic logic [7:0] saturate(input logic signed [19:0] value);
        if (value > 20'sd127) begin
            return 8'h7F;
        end
        if (value < -20'sd128) begin
            return 8'h80;
        end
        return value[7:0];
    endfunction

    // Classify input symbols
    logic [2:0] input_kind;
    logic       input_data;
    logic       input_burst;
    logic       input_restart;
    logic       header_start;

    assign input_kind = in_tag[15:13];
    assign input_data = input_kind == KIND_DATA;
    assign input_burst = input_kind == KIND_BURST;
    assign input_restart = in_valid && input_kind == 3'd0;
    assign header_start = input_kind == KIND_SYNC && in_tag[12];

    // Delay the stream by one block in M1, two symbols to a word
    logic [8:0]          write_pointer;
    logic [8:0]          read_pointer;
    logic [READ_DELAY:0] read_delay;
    logic                read_request;
    logic                read_step;
    logic                buffer_full;
    logic                read_enable;
    logic                read_pending;
    logic                half_pending;
    logic                read_half;
    logic [31:0]         read_data;
    logic [15:0]         even_symbol;
    logic                even_clk;

    assign read_request = read_delay[READ_DELAY - 1];
    assign read_step = read_delay[READ_DELAY];
    assign read_enable = read_request && buffer_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= READ_START;
            read_delay <= '0;
            buffer_full <= 1'b0;
            read_pending <= 1'b0;
            half_pending <= 1'b0;
            read_half <= 1'b0;
        end else begin
            read_delay <= {read_delay[READ_DELAY - 1:0], in_valid};
            read_pending <= read_enable;
            half_pending <= read_pointer[0];
            read_half <= half_pending;
            if (in_valid) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (read_request) begin
                read_pointer <= read_pointer + 9'd1;
            end
            if (read_request && read_pointer == 9'd511) begin
                buffer_full <= 1'b1;
            end
        end
    end

    // Hold each even symbol until its odd partner completes the word
    clock_gate even_gate (
        .clk        (clk),
        .enable     (in_valid && !write_pointer[0]),
        .test_enable(scan_en),
        .gated_clk  (even_clk)
    );

    always_ff @(posedge even_clk) begin
        even_symbol <= {in_i, in_q};
    end

    sram_256x32 symbol_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (scan_en),
        .write_enable (in_valid && write_pointer[0]),
        .write_address(write_pointer[8:1]),
        .write_data   ({in_i, in_q, even_symbol}),
        .read_enable  (read_enable),
        .read_address (read_pointer[8:1]),
        .read_data    (read_data)
    );

    // Loop state
    loop_state_t                       loop_state;
    logic [3:0]                        cordic_step;
    logic signed [FREQUENCY_BITS - 1:0] frequency;
    logic signed [FREQUENCY_BITS - 1:0] frequency_pending;
    logic [PHASE_BITS - 1:0]           corrected_step;
    logic                              armed;
    logic [PHASE_BITS - 1:0]           next_start;
    logic [START_HALF - 1:0]            next_start_low;
    logic [PHASE_BITS - START_HALF - 1:0] next_start_high;
    logic signed [SLOPE_BITS - 1:0]    next_slope;
    logic [SLOPE_HALF - 1:0]           next_slope_low;
    logic [SLOPE_BITS - SLOPE_HALF - 1:0] next_slope_high;
    logic                              next_valid;
    logic                              output_load;

    // Apply each update at data symbol 15 of the next block, which is at least 16 cycles after
    // its burst, and take the block's reference phase at data symbol 16.
    logic       previous_input_data;
    logic [4:0] data_count;
    logic [4:0] data_index;
    logic       apply;
    logic       capture_reference;

    assign data_index = previous_input_data ? data_count : '0;
    assign apply = in_valid && input_data && data_index == APPLY_INDEX && armed;
    assign capture_reference = in_valid && input_data && data_index == REFERENCE_INDEX;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_input_data <= 1'b0;
            data_count <= '0;
        end else if (in_valid) begin
            previous_input_data <= input_data;
            if (input_data) begin
                data_count <= data_index == INDEX_LIMIT ? INDEX_LIMIT : data_index + 5'd1;
            end
        end
    end

    // Note where frames open and close in the buffer. A frame opens at its first sync symbol and
    // closes at the first symbol with tag 0. Both can be pending at once, when a frame fails its
    // confirmation in the sync word, but a second open or close comes a frame later at the soonest.
    logic       input_open;
    logic       frame_opens;
    logic       frame_closes;
    logic       open_pending;
    logic       close_pending;
    logic [8:0] open_address;
    logic [8:0] close_address;
    logic       open_match;
    logic       close_match;
    logic       open_found;
    logic       close_found;

    assign frame_opens = in_valid && header_start;
    assign frame_closes = input_restart && input_open;
    assign open_found = read_request && open_pending && read_pointer == open_address;
    assign close_found = read_request && close_pending && read_pointer == close_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_open <= 1'b0;
            open_pending <= 1'b0;
            close_pending <= 1'b0;
            open_match <= 1'b0;
            close_match <= 1'b0;
        end else begin
            open_match <= open_found;
            close_match <= close_found;
            if (frame_opens) begin
                input_open <= 1'b1;
            end else if (frame_closes) begin
                input_open <= 1'b0;
            end
            if (frame_opens) begin
                open_pending <= 1'b1;
            end else if (open_found) begin
                open_pending <= 1'b0;
            end
            if (frame_closes) begin
                close_pending <= 1'b1;
            end else if (close_found) begin
                close_pending <= 1'b0;
            end
            assert (!(frame_opens && open_pending && !open_found)) else $error("carrier_recovery: frame opened twice within the buffer");
            assert (!(frame_closes && close_pending && !close_found)) else $error("carrier_recovery: frame closed twice within the buffer");
        end
    end

    always_ff @(posedge clk) begin
        if (frame_opens) begin
            open_address <= write_pointer;
        end
        if (frame_closes) begin
            close_address <= write_pointer;
        end
    end

    // Keep the data fields of the last two blocks, by block parity. A block's first data symbol
    // gives its first flag and code, and its second symbol shows whether the fields stay, which
    // they do not when frame_sync drops the slot map after that first symbol.
    logic       input_parity;
    logic [5:0] fields_even;
    logic [5:0] fields_odd;
    logic       head_fields;
    logic       rest_fields;
    logic       block_head;
    logic       block_second;

    assign head_fields = in_tag[12:3] != '0;
    assign rest_fields = in_tag[11:3] != '0;
    assign block_head = in_valid && input_data && data_index == '0;
    assign block_second = in_valid && input_data && data_index == 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_parity <= 1'b0;
        end else begin
            if (block_head) begin
                input_parity <= !input_parity;
            end
            assert (!(block_second && rest_fields && in_tag[11:9] != (input_parity ? fields_odd[3:1] : fields_even[3:1])))
                else $error("carrier_recovery: code changed within a block");
        end
    end

    always_ff @(posedge clk) begin
        if (block_head && !input_parity) begin
            fields_odd[5:1] <= {head_fields, in_tag[12:9]};
        end
        if (block_head && input_parity) begin
            fields_even[5:1] <= {head_fields, in_tag[12:9]};
        end
        if (block_second && input_parity) begin
            fields_odd[0] <= rest_fields;
        end
        if (block_second && !input_parity) begin
            fields_even[0] <= rest_fields;
        end
    end

    // Advance the input NCO. Each part takes the carry of the part below one cycle later, so the
    // phase seen at a symbol is the low part in its cycle, the middle part in the next and the
    // high part in the one after.
    logic [LOW_BITS - 1:0]    input_low;
    logic [MIDDLE_BITS - 1:0] input_middle;
    logic [HIGH_BITS - 1:0]   input_high;
    logic                     low_carry;
    logic                     middle_carry;
    logic                     middle_pending;
    logic                     high_pending;
    logic                     applied;
    logic [PHASE_BITS - 1:0]  frequency_wide;
    logic [LOW_BITS - 1:0]    low_step;
    logic [MIDDLE_BITS - 1:0] middle_step;
    logic [HIGH_BITS - 1:0]   high_step;
    logic                     frequency_clk;

    assign frequency_wide = PHASE_BITS'(frequency);
    assign low_step = apply ? corrected_step[LOW_BITS - 1:0] : frequency_wide[LOW_BITS - 1:0];
    // Only an apply changes the frequency, so a cycle after any other symbol it is still that symbol's step
    assign middle_step = applied ? corrected_step[UPPER - 1:LOW_BITS] : frequency_wide[UPPER - 1:LOW_BITS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_low <= '0;
            input_middle <= '0;
            input_high <= '0;
            low_carry <= 1'b0;
            middle_carry <= 1'b0;
            middle_pending <= 1'b0;
            high_pending <= 1'b0;
            applied <= 1'b0;
            high_step <= '0;
        end else begin
            middle_pending <= in_valid;
            high_pending <= middle_pending;
            applied <= apply;
            if (in_valid) begin
                {low_carry, input_low} <= {1'b0, input_low} + {1'b0, low_step};
            end
            if (middle_pending) begin
                {middle_carry, input_middle} <= {1'b0, input_middle} + {1'b0, middle_step} + (MIDDLE_BITS + 1)'(low_carry);
                // Hold the high step, because the next symbol can be an apply that changes the frequency
                high_step <= applied ? corrected_step[PHASE_BITS - 1:UPPER] : frequency_wide[PHASE_BITS - 1:UPPER];
            end
            if (high_pending) begin
                input_high <= input_high + high_step + HIGH_BITS'(middle_carry);
            end
        end
    end

    clock_gate frequency_gate (
        .clk        (clk),
        .enable     (apply),
        .test_enable(scan_en),
        .gated_clk  (frequency_clk)
    );

    always_ff @(posedge frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= '0;
        end else begin
            frequency <= frequency_pending;
        end
    end

    // Capture the block's reference phase one part a cycle, as the NCO's parts come in. Each
    // subtraction adds the inverted offset with the inverted borrow as carry, in one adder.
    logic [PHASE_BITS - 1:0]  reference_offset;
    logic [PHASE_BITS - 1:0]  reference_base;
    logic [LOW_BITS - 1:0]    reference_low;
    logic [MIDDLE_BITS - 1:0] reference_middle;
    logic [HIGH_BITS - 1:0]   reference_high;
    logic                     low_borrow;
    logic                     middle_borrow;
    logic                     reference_middle_pending;
    logic                     reference_high_pending;
    logic                     reference_low_clk;
    logic                     reference_middle_clk;
    logic                     reference_high_clk;

    assign reference_offset = frequency_wide << 4;
    assign reference_base = {reference_high, reference_middle, reference_low};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_middle_pending <= 1'b0;
            reference_high_pending <= 1'b0;
        end else begin
            reference_middle_pending <= capture_reference;
            reference_high_pending <= reference_middle_pending;
        end
    end

    clock_gate reference_low_gate (
        .clk        (clk),
        .enable     (capture_reference),
        .test_enable(scan_en),
        .gated_clk  (reference_low_clk)
    );

    always_ff @(posedge reference_low_clk) begin
        {low_borrow, reference_low} <= {1'b0, input_low} - {1'b0, reference_offset[LOW_BITS - 1:0]};
    end

    clock_gate reference_middle_gate (
        .clk        (clk),
        .enable     (reference_middle_pending),
        .test_enable(scan_en),
        .gated_clk  (reference_middle_clk)
    );

    always_ff @(posedge reference_middle_clk) begin
        {middle_borrow, reference_middle} <= {1'b0, input_middle} + {1'b1, ~reference_offset[UPPER - 1:LOW_BITS]} + (MIDDLE_BITS + 1)'(!low_borrow);
    end

    clock_gate reference_high_gate (
        .clk        (clk),
        .enable     (reference_high_pending),
        .test_enable(scan_en),
        .gated_clk  (reference_high_clk)
    );

    always_ff @(posedge reference_high_clk) begin
        reference_high <= input_high + ~reference_offset[PHASE_BITS - 1:UPPER] + HIGH_BITS'(!middle_borrow);
    end

    // Sum the burst symbols
    logic [14:0]       prbs;
    logic [14:0]       prbs_state;
    logic              prbs_reload;
    logic              burst_bit;
    logic [1:0]        burst_index;
    logic signed [10:0] burst_i;
    logic signed [10:0] burst_q;
    logic signed [10:0] term_i;
    logic signed [10:0] term_q;
    logic signed [10:0] sum_i;
    logic signed [10:0] sum_q;
    logic              predict;
    logic              burst_symbol;
    logic              burst_end;
    logic              burst_clk;

    assign burst_symbol = in_valid && input_burst;
    assign burst_end = burst_symbol && burst_index == 2'd3;
    assign predict = burst_symbol && burst_index == 2'd1;
    assign prbs_state = prbs_reload ? PRBS_SEED : prbs;
    assign burst_bit = prbs_state[1] ^ prbs_state[0];
    // Negate by inversion and carry in, so that the sum takes one adder
    assign term_i = 11'(signed'(in_i)) ^ {11{burst_bit}};
    assign term_q = 11'(signed'(in_q)) ^ {11{burst_bit}};
    assign sum_i = (burst_index == 2'd0 ? 11'sd0 : burst_i) + term_i + 11'(burst_bit);
    assign sum_q = (burst_index == 2'd0 ? 11'sd0 : burst_q) + term_q + 11'(burst_bit);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prbs <= '0;
            prbs_reload <= 1'b0;
            burst_index <= '0;
        end else if (in_valid) begin
            if (input_burst) begin
                prbs <= {burst_bit, prbs_state[14:1]};
                prbs_reload <= 1'b0;
                burst_index <= burst_index + 2'd1;
            end else begin
                burst_index <= '0;
                if (header_start) begin
                    prbs_reload <= 1'b1;
                end
            end
        end
    end

    clock_gate burst_gate (
        .clk        (clk),
        .enable     (burst_symbol),
        .test_enable(scan_en),
        .gated_clk  (burst_clk)
    );

    always_ff @(posedge burst_clk) begin
        burst_i <= sum_i;
        burst_q <= sum_q;
    end

    // Predict the phase of the burst centre, half a symbol after burst symbol 1, one part a cycle
    logic [PHASE_BITS - 1:0]  half_frequency;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LOW_BITS:0]        predict_low;
    logic [MIDDLE_BITS:0]     predict_middle;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                     predict_middle_pending;
    logic                     predict_high_pending;
    logic                     predict_low_carry;
    logic                     predict_middle_carry;
    logic [UPPER - 13:0]      predicted_low;
    logic [13:0]              predicted;
    logic                     predicted_clk;

    assign half_frequency = PHASE_BITS'(frequency >>> 1);
    assign predict_low = {1'b0, input_low} + {1'b0, half_frequency[LOW_BITS - 1:0]};
    assign predict_middle = {1'b0, input_middle} + {1'b0, half_frequency[UPPER - 1:LOW_BITS]} + (MIDDLE_BITS + 1)'(predict_low_carry);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            predict_middle_pending <= 1'b0;
            predict_high_pending <= 1'b0;
        end else begin
            predict_middle_pending <= predict;
            predict_high_pending <= predict_middle_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (predict) begin
            predict_low_carry <= predict_low[LOW_BITS];
        end
        if (predict_middle_pending) begin
            predict_middle_carry <= predict_middle[MIDDLE_BITS];
            predicted_low <= predict_middle[MIDDLE_BITS - 1:12 - LOW_BITS];
        end
    end

    clock_gate predicted_gate (
        .clk        (clk),
        .enable     (predict_high_pending),
        .test_enable(scan_en),
        .gated_clk  (predicted_clk)
    );

    always_ff @(posedge predicted_clk) begin
        predicted <= {input_high + half_frequency[PHASE_BITS - 1:UPPER] + HIGH_BITS'(predict_middle_carry), predicted_low};
    end

    // Find the burst angle in 2^-14 turn
    logic signed [11:0] cordic_x;
    logic signed [11:0] cordic_y;
    logic [13:0]        cordic_z;
    logic signed [11:0] shifted_x;
    logic signed [11:0] shifted_y;
    logic               cordic_load;
    logic               cordic_run;
    logic               cordic_clk;

    assign cordic_load = burst_end;
    assign cordic_run = loop_state == FOLD || loop_state == ROTATE;
    assign shifted_x = cordic_x >>> cordic_step;
    assign shifted_y = cordic_y >>> cordic_step;

    clock_gate cordic_gate (
        .clk        (clk),
        .enable     (cordic_load || cordic_run),
        .test_enable(scan_en),
        .gated_clk  (cordic_clk)
    );

    always_ff @(posedge cordic_clk) begin
        if (cordic_load) begin
            cordic_x <= 12'(sum_i);
            cordic_y <= 12'(sum_q);
        end else if (loop_state == FOLD) begin
            // Fold into the right half plane, and start the angle at minus the prediction, so that it
            // ends as the phase error. The prediction is written two cycles after burst symbol 1.
            if (cordic_x[11]) begin
                cordic_x <= -cordic_x;
                cordic_y <= -cordic_y;
            end
            cordic_z <= -predicted ^ {cordic_x[11], 13'b0};
        end else if (cordic_y[11]) begin
            cordic_x <= cordic_x - shifted_y;
            cordic_y <= cordic_y + shifted_x;
            cordic_z <= cordic_z - arctangent(cordic_step);
        end else begin
            cordic_x <= cordic_x + shifted_y;
            cordic_y <= cordic_y - shifted_x;
            cordic_z <= cordic_z + arctangent(cordic_step);
        end
    end

    // Compute the phase error and the next block's start phase and slope
    logic signed [11:0]             angle_error;
    logic signed [11:0]             phase_error;
    logic signed [14:0]             error_five;
    logic signed [13:0]             error_three;
    logic signed [15:0]             error_fifteen;
    logic signed [19:0]             error_207;
    logic [7:0]                     error_207_middle;
    logic [5:0]                     error_207_high;
    logic                           error_207_carry;
    logic [3:0]                     bursts;
    logic                           acquisition;
    logic                           wide;
    logic signed [SLOPE_BITS - 1:0] slope_correction;
    logic signed [SLOPE_BITS:0]     frequency_step;
    logic [SLOPE_BITS:0]            frequency_extended;
    logic [SLOPE_BITS - HALF_BITS:0] frequency_high;
    logic                           frequency_carry;
    logic                           frequency_over;
    logic                           frequency_under;
    logic [PHASE_BITS - 1:0]        start_correction;
    logic [PHASE_BITS - 1:0]        phase_correction;
    logic [PHASE_BITS - START_HALF - 1:0] start_high;
    logic                           start_carry;
    logic                           slope_carry;
    logic [SLOPE_BITS - 1:0]        slope_extended;
    logic                           step_carry;
    logic                           step_high_pending;
    logic                           error_small;
    logic [4:0]                     good_run;
    logic [2:0]                     bad_run;
    logic [4:0]                     good_next;
    logic [2:0]                     bad_next;
    logic                           restart_pending;
    logic                           restart_now;
    logic                           restart_late;
    logic                           error_load;
    logic                           update_load;
    logic                           error_clk;
    logic                           gain_clk;
    logic                           update_clk;
    logic                           frequency_pending_clk;
    logic                           step_clk;

    // The angle already holds the prediction, so its top bits are the phase error
    assign angle_error = cordic_z[13:2];
    assign error_load = loop_state == ERROR;
    assign update_load = loop_state == UPDATE;
    assign error_207 = {error_207_high, error_207_middle, error_fifteen[5:0]};

    always_comb begin
        slope_correction = '0;
        frequency_step = '0;
        start_correction = PHASE_BITS'(phase_error) << 14;
        phase_correction = PHASE_BITS'(phase_error) << 14;
        if (!acquisition) begin
            if (wide) begin
                slope_correction = SLOPE_BITS'(phase_error) << 6;
                frequency_step = (SLOPE_BITS + 1)'(phase_error) << 5;
                start_correction = PHASE_BITS'(error_five) << 5;
                phase_correction = PHASE_BITS'(error_207) << 6;
            end else begin
                slope_correction = SLOPE_BITS'(phase_error) << 4;
                frequency_step = (SLOPE_BITS + 1)'(phase_error) << 1;
                start_correction = PHASE_BITS'(error_five) << 3;
                phase_correction = PHASE_BITS'(error_207) << 4;
            end
        end
    end

    // Limit the new frequency by the top three bits of its 21-bit sum
    assign frequency_extended = (SLOPE_BITS + 1)'(frequency);
    assign frequency_high = frequency_extended[SLOPE_BITS:HALF_BITS] + frequency_step[SLOPE_BITS:HALF_BITS] + (SLOPE_BITS - HALF_BITS + 1)'(frequency_carry);
    assign frequency_over = !frequency_high[SLOPE_BITS - HALF_BITS] && frequency_high[SLOPE_BITS - HALF_BITS - 1:FREQUENCY_BITS - 1 - HALF_BITS] != '0;
    assign frequency_under = frequency_high[SLOPE_BITS - HALF_BITS] && frequency_high[SLOPE_BITS - HALF_BITS - 1:FREQUENCY_BITS - 1 - HALF_BITS] != '1;
    assign slope_extended = SLOPE_BITS'(frequency);
    assign error_small = phase_error[11:8] == 4'b0000 || phase_error[11:8] == 4'b1111;
    assign good_next = error_small ? (good_run == LOCK_BURSTS ? LOCK_BURSTS : good_run + 5'd1) : '0;
    assign bad_next = error_small ? '0 : (bad_run == UNLOCK_BURSTS ? UNLOCK_BURSTS : bad_run + 3'd1);

    // Hold back a restart that arrives while the angle is computed. The update belongs to
    // an earlier symbol, so the restart must win over it.
    assign restart_now = input_restart && loop_state != FOLD && loop_state != ROTATE && loop_state != ERROR;
    assign restart_late = restart_pending && loop_state == GAIN;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_state <= IDLE;
            cordic_step <= '0;
            restart_pending <= 1'b0;
        end else begin
            case (loop_state)
                IDLE: begin
                    if (cordic_load) begin
                        loop_state <= FOLD;
                    end
                end
                FOLD: begin
                    loop_state <= ROTATE;
                    cordic_step <= '0;
                end
                ROTATE: begin
                    cordic_step <= cordic_step + 4'd1;
                    if (cordic_step == CORDIC_LAST) begin
                        loop_state <= ERROR;
                    end
                end
                ERROR: loop_state <= GAIN;
                GAIN: loop_state <= UPDATE;
                default: loop_state <= IDLE;
            endcase
            if (input_restart && (loop_state == FOLD || loop_state == ROTATE || loop_state == ERROR)) begin
                restart_pending <= 1'b1;
            end else if (loop_state == GAIN) begin
                restart_pending <= 1'b0;
            end
            assert (!(cordic_load && loop_state != IDLE)) else $error("carrier_recovery: burst during a loop update");
            assert (update_load == $past(error_load, 2)) else $error("carrier_recovery: derotator update not 2 cycles after its phase error");
        end
    end

    clock_gate error_gate (
        .clk        (clk),
        .enable     (error_load),
        .test_enable(scan_en),
        .gated_clk  (error_clk)
    );

    // Split 207 as 3 x 64 + 15, so that each loop step takes one adder
    always_ff @(posedge error_clk) begin
        phase_error <= angle_error;
        error_five <= (15'(angle_error) << 2) + 15'(angle_error);
        error_three <= (14'(angle_error) << 1) + 14'(angle_error);
        error_fifteen <= (16'(angle_error) << 4) - 16'(angle_error);
    end

    // Take the gain from the burst count before this burst counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acquisition <= 1'b1;
            wide <= 1'b1;
            step_high_pending <= 1'b0;
        end else begin
            if (loop_state == ERROR) begin
                acquisition <= bursts == '0;
                wide <= bursts < WIDE_BURSTS;
            end
            step_high_pending <= loop_state == UPDATE;
        end
    end

    clock_gate gain_gate (
        .clk        (clk),
        .enable     (loop_state == GAIN),
        .test_enable(scan_en),
        .gated_clk  (gain_clk)
    );

    // Add the low halves in the gain state and the high halves in the update state. The loop gain
    // 207 is 3 x 64 + 15, so its sum starts at bit 6.
    always_ff @(posedge gain_clk) begin
        {error_207_carry, error_207_middle} <= {1'b0, error_three[7:0]} + {1'b0, error_fifteen[13:6]};
        {start_carry, next_start_low} <= {1'b0, reference_base[START_HALF - 1:0]} + {1'b0, start_correction[START_HALF - 1:0]};
        start_high <= start_correction[PHASE_BITS - 1:START_HALF];
        {slope_carry, next_slope_low} <= {1'b0, slope_extended[SLOPE_HALF - 1:0]} + {1'b0, slope_correction[SLOPE_HALF - 1:0]};
    end

    clock_gate update_gate (
        .clk        (clk),
        .enable     (update_load),
        .test_enable(scan_en),
        .gated_clk  (update_clk)
    );

    always_ff @(posedge update_clk) begin
        error_207_high <= error_three[13:8] + 6'(signed'(error_fifteen[15:14])) + 6'(error_207_carry);
        next_start_high <= reference_base[PHASE_BITS - 1:START_HALF] + start_high + (PHASE_BITS - START_HALF)'(start_carry);
        next_slope_high <= slope_extended[SLOPE_BITS - 1:SLOPE_HALF] + slope_correction[SLOPE_BITS - 1:SLOPE_HALF] + (SLOPE_BITS - SLOPE_HALF)'(slope_carry);
    end

    assign next_start = {next_start_high, next_start_low};
    assign next_slope = {next_slope_high, next_slope_low};

    clock_gate frequency_pending_gate (
        .clk        (clk),
        .enable     (loop_state == GAIN || loop_state == UPDATE),
        .test_enable(scan_en),
        .gated_clk  (frequency_pending_clk)
    );

    always_ff @(posedge frequency_pending_clk) begin
        if (loop_state == GAIN) begin
            {frequency_carry, frequency_pending[HALF_BITS - 1:0]} <= {1'b0, frequency_extended[HALF_BITS - 1:0]} + {1'b0, frequency_step[HALF_BITS - 1:0]};
        end else if (frequency_over) begin
            frequency_pending <= FREQUENCY_MAX[FREQUENCY_BITS - 1:0];
        end else if (frequency_under) begin
            frequency_pending <= FREQUENCY_MIN[FREQUENCY_BITS - 1:0];
        end else begin
            frequency_pending[FREQUENCY_BITS - 1:HALF_BITS] <= frequency_high[FREQUENCY_BITS - 1 - HALF_BITS:0];
        end
    end

    // Add the frequency to the correction ahead of the apply, one part a cycle in the order the
    // input NCO takes them. The frequency changes only at the end of the apply, so the sum stays
    // exact. Each part of the correction is ready by the state that adds it.
    clock_gate step_gate (
        .clk        (clk),
        .enable     (loop_state == GAIN || loop_state == UPDATE || step_high_pending),
        .test_enable(scan_en),
        .gated_clk  (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (loop_state == GAIN) begin
            {step_carry, corrected_step[LOW_BITS - 1:0]} <= {1'b0, phase_correction[LOW_BITS - 1:0]} + {1'b0, frequency_wide[LOW_BITS - 1:0]};
        end else if (loop_state == UPDATE) begin
            {step_carry, corrected_step[UPPER - 1:LOW_BITS]} <= {1'b0, phase_correction[UPPER - 1:LOW_BITS]} + {1'b0, frequency_wide[UPPER - 1:LOW_BITS]}
                                                               + (MIDDLE_BITS + 1)'(step_carry);
        end else begin
            corrected_step[PHASE_BITS - 1:UPPER] <= phase_correction[PHASE_BITS - 1:UPPER] + frequency_wide[PHASE_BITS - 1:UPPER] + HIGH_BITS'(step_carry);
        end
    end

    // Count bursts and lock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bursts <= '0;
            good_run <= '0;
            bad_run <= '0;
            carrier_lock <= 1'b0;
            armed <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            if (restart_now || restart_late) begin
                bursts <= '0;
                good_run <= '0;
                bad_run <= '0;
                carrier_lock <= 1'b0;
            end else if (loop_state == GAIN) begin
                bursts <= bursts == WIDE_BURSTS ? WIDE_BURSTS : bursts + 4'd1;
                if (!acquisition) begin
                    good_run <= good_next;
                    bad_run <= bad_next;
                    if (good_next == LOCK_BURSTS) begin
                        carrier_lock <= 1'b1;
                    end
                    if (bad_next == UNLOCK_BURSTS) begin
                        carrier_lock <= 1'b0;
                    end
                end
            end
            if (loop_state == UPDATE) begin
                armed <= 1'b1;
            end else if (apply) begin
                armed <= 1'b0;
            end
            if (update_load) begin
                next_valid <= 1'b1;
            end else if (output_load) begin
                next_valid <= 1'b0;
            end
            assert (!(apply && loop_state != IDLE)) else $error("carrier_recovery: update applied before it was ready");
        end
    end

    // Register the word that holds the symbol one block old
    logic        read_valid;
    logic [31:0] read_word;
    logic [15:0] read_symbol;
    logic        read_clk;

    clock_gate read_gate (
        .clk        (clk),
        .enable     (read_pending),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_word <= read_data;
    end

    assign read_symbol = read_half ? read_word[31:16] : read_word[15:0];

    // Follow the frame position of the symbol read, so that its tag can be made again. The
    // position moves at every read, also before the buffer is full, and starts again where a
    // frame opens. The kind is kept in a register to keep the derotator's decode short.
    logic [2:0] output_kind;
    logic       output_first;
    logic [7:0] output_position;
    logic [7:0] output_block;
    logic       output_parity;
    logic [5:0] output_fields;
    logic       header_end;
    logic       block_end;
    logic       block_enter;

    assign header_end = output_kind == KIND_IDENTIFICATION && output_position == HEADER_LAST;
    assign block_end = output_kind == KIND_BURST && output_position == BLOCK_LAST;
    assign block_enter = read_step && !open_match && !close_match && (header_end || block_end);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_kind <= '0;
            output_first <= 1'b0;
            output_position <= '0;
            output_block <= '0;
            output_parity <= 1'b0;
        end else if (read_step) begin
            output_first <= open_match || block_enter;
            if (open_match) begin
                output_kind <= KIND_SYNC;
                output_position <= '0;
            end else begin
                output_position <= header_end || block_end ? '0 : output_position + 8'd1;
                if (header_end) begin
                    output_block <= '0;
                end else if (block_end) begin
                    output_block <= output_block + 8'd1;
                end
                if (close_match) begin
                    output_kind <= '0;
                end else if (header_end || block_end) begin
                    output_kind <= KIND_DATA;
                end else if (output_kind == KIND_SYNC && output_position == SYNC_LAST) begin
                    output_kind <= KIND_TMCC;
                end else if (output_kind == KIND_TMCC && output_position == TMCC_LAST) begin
                    output_kind <= KIND_IDENTIFICATION;
                end else if (output_kind == KIND_DATA && output_position == DATA_LAST) begin
                    output_kind <= KIND_BURST;
                end
            end
            if (block_enter) begin
                output_parity <= !output_parity;
            end
        end
    end

    // Take the block's fields as it starts, because the input writes that parity again a block later
    always_ff @(posedge clk) begin
        if (block_enter) begin
            output_fields <= output_parity ? fields_even : fields_odd;
        end
    end

    // Send the kind, the first flag and whether the fields apply down the pipeline
    logic [4:0] output_mark;

    assign output_mark = {output_kind, output_first, output_first ? output_fields[5] : output_fields[0]};

    // Advance the derotator NCO, restarting it at each block from the loop's start phase
    logic                           output_data;
    logic                           previous_output_data;
    logic                           output_header;
    logic [OUTPUT_LOW_BITS - 1:0]   output_low;
    logic [OUTPUT_MIDDLE_BITS - 1:0] output_middle;
    logic [OUTPUT_HIGH_BITS - 1:0]  output_high;
    logic                           output_low_carry;
    logic                           output_middle_carry;
    logic [PHASE_BITS - 1:0]        slope_wide;
    logic signed [SLOPE_BITS - 1:0] output_slope;
    logic signed [SLOPE_BITS - 1:0] slope_used;
    logic                           phase_valid;
    logic [15:0]                    phase_symbol;
    logic [4:0]                     phase_mark;
    logic                           phase_clk;

    assign output_data = output_kind == KIND_DATA;
    assign output_header = output_kind == KIND_SYNC && output_first;
    assign output_load = read_valid && output_data && !previous_output_data && next_valid;
    assign slope_used = output_header ? SLOPE_BITS'(frequency) : output_slope;

    assign slope_wide = PHASE_BITS'(slope_used);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            phase_valid <= 1'b0;
            previous_output_data <= 1'b0;
            output_low <= '0;
            output_middle <= '0;
            output_high <= '0;
            output_low_carry <= 1'b0;
            output_middle_carry <= 1'b0;
            output_slope <= '0;
        end else begin
            read_valid <= read_pending;
            phase_valid <= read_valid;
            if (read_valid) begin
                previous_output_data <= output_data;
                if (output_load) begin
                    output_low <= next_start[OUTPUT_LOW_BITS - 1:0];
                    output_middle <= next_start[OUTPUT_UPPER - 1:OUTPUT_LOW_BITS];
                    output_high <= next_start[PHASE_BITS - 1:OUTPUT_UPPER];
                    output_low_carry <= 1'b0;
                    output_middle_carry <= 1'b0;
                    output_slope <= next_slope;
                end else begin
                    // Keep each part's carry for the part above at the next symbol
                    {output_low_carry, output_low} <= {1'b0, output_low} + {1'b0, slope_wide[OUTPUT_LOW_BITS - 1:0]};
                    {output_middle_carry, output_middle} <= {1'b0, output_middle} + {1'b0, slope_wide[OUTPUT_UPPER - 1:OUTPUT_LOW_BITS]}
                                                            + (OUTPUT_MIDDLE_BITS + 1)'(output_low_carry);
                    output_high <= output_high + slope_wide[PHASE_BITS - 1:OUTPUT_UPPER] + OUTPUT_HIGH_BITS'(output_middle_carry);
                    output_slope <= slope_used;
                end
            end
            assert (!(output_load && loop_state != IDLE)) else $error("carrier_recovery: block started before its burst was measured");
        end
    end

    clock_gate phase_gate (
        .clk        (clk),
        .enable     (read_valid),
        .test_enable(scan_en),
        .gated_clk  (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
        phase_symbol <= read_symbol;
        phase_mark <= output_mark;
    end

    // Look up the rotation within a quarter turn
    logic               carry_through;
    logic [9:0]         phase_top;
    logic [8:0]         phase_index;
    logic [1:0]         quadrant;
    logic               odd_octant;
    logic [6:0]         table_step;
    logic [17:0]        trig;
    logic               turn_valid;
    logic signed [7:0]  turn_i;
    logic signed [7:0]  turn_q;
    logic [1:0]         turn_quadrant;
    logic signed [9:0]  cosine;
    logic signed [9:0]  sine;
    logic [4:0]         turn_mark;
    logic               turn_clk;

    // Round the phase to 1/512 turn, adding the carries still held below the top ten bits
    assign carry_through = output_low_carry && output_middle == '1;
    assign phase_top = output_high + 10'(output_middle_carry) + 10'(carry_through);
    assign phase_index = 9'((phase_top + 10'd1) >> 1);
    assign quadrant = phase_index[8:7];
    assign odd_octant = phase_index[6];
    assign table_step = odd_octant ? 7'd64 - {1'b0, phase_index[5:0]} : {1'b0, phase_index[5:0]};
    assign trig = trigonometry(table_step);

    clock_gate turn_gate (
        .clk        (clk),
        .enable     (phase_valid),
        .test_enable(scan_en),
        .gated_clk  (turn_clk)
    );

    // Swap I and Q in odd quadrants here, and leave the signs of the quarter turn to the sum
    always_ff @(posedge turn_clk) begin
        turn_i <= quadrant[0] ? phase_symbol[7:0] : phase_symbol[15:8];
        turn_q <= quadrant[0] ? phase_symbol[15:8] : phase_symbol[7:0];
        turn_quadrant <= quadrant;
        cosine <= odd_octant ? 10'(trig[8:0]) : 10'(trig[17:9]);
        sine <= odd_octant ? 10'(trig[17:9]) : 10'(trig[8:0]);
        turn_mark <= phase_mark;
    end

    // Multiply 8-bit symbols, which fit the cycle where a negated 9-bit one does not
    logic               product_valid;
    logic signed [17:0] product_ic;
    logic signed [17:0] product_qs;
    logic signed [17:0] product_qc;
    logic signed [17:0] product_is;
    logic [1:0]         product_quadrant;
    logic [4:0]         product_mark;
    logic               product_clk;

    clock_gate product_gate (
        .clk        (clk),
        .enable     (turn_valid),
        .test_enable(scan_en),
        .gated_clk  (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_ic <= turn_i * cosine;
        product_qs <= turn_q * sine;
        product_qc <= turn_q * cosine;
        product_is <= turn_i * sine;
        product_quadrant <= turn_quadrant;
        product_mark <= turn_mark;
    end

    // Give the products the signs of the quarter turn, add, round and limit
    logic               negate_first_i;
    logic               negate_second_i;
    logic               negate_first_q;
    logic               negate_second_q;
    logic [19:0]        round_i;
    logic [19:0]        round_q;
    logic signed [19:0] rounded_i;
    logic signed [19:0] rounded_q;
    logic signed [19:0] sum_out_i;
    logic signed [19:0] sum_out_q;
    logic [2:0]         product_kind;
    logic               product_first;
    logic               product_header;
    logic [12:0]        product_tag;
    logic               output_clk;

    assign negate_first_i = product_quadrant[1];
    assign negate_second_i = product_quadrant[1] ^ product_quadrant[0];
    assign negate_first_q = product_quadrant[1] ^ product_quadrant[0];
    assign negate_second_q = !product_quadrant[1];

    // Negate by inversion, with the carries in the rounding constant, so that each sum takes one adder
    assign round_i = 20'd128 + 20'(negate_first_i) + 20'(negate_second_i);
    assign round_q = 20'd128 + 20'(negate_first_q) + 20'(negate_second_q);
    assign rounded_i = 20'(signed'(product_ic ^ {18{negate_first_i}})) + 20'(signed'(product_qs ^ {18{negate_second_i}})) + round_i;
    assign rounded_q = 20'(signed'(product_qc ^ {18{negate_first_q}})) + 20'(signed'(product_is ^ {18{negate_second_q}})) + round_q;
    assign sum_out_i = rounded_i >>> 8;
    assign sum_out_q = rounded_q >>> 8;
    assign product_kind = product_mark[4:2];
    assign product_first = product_mark[1];
    assign product_header = product_kind == KIND_SYNC && product_first;

    // Make the tag with the code and slot time of the block in the tracker. Every block ends with
    // four bursts, so the tracker enters the next block only after the last data symbol has left.
    always_comb begin
        product_tag = {product_kind, 10'b0};
        if (product_header) begin
            product_tag[9] = 1'b1;
        end
        if (product_kind == KIND_DATA && product_mark[0]) begin
            product_tag[9:0] = {product_first && output_fields[4], output_fields[3:1], output_block[7:2]};
        end
    end

    clock_gate output_gate (
        .clk        (clk),
        .enable     (product_valid),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_i <= saturate(sum_out_i);
        out_q <= saturate(sum_out_q);
        out_tag <= {product_tag, 3'b000};
        // Fill in the frame fields, which frame_sync decides only after this symbol has passed it
        if (product_header) begin
            out_tag[11:10] <= frame_fields[6:5];
            out_tag[8:4] <= frame_fields[4:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_valid <= 1'b0;
            product_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            turn_valid <= phase_valid;
            product_valid <= turn_valid;
            out_valid <= product_valid;
        end
    end

endmodule
