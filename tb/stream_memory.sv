// Stream memory on the SM_ ports
module stream_memory (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [14:0] write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [14:0] read_address,
    output logic [31:0] read_data
);

    import bench_pkg::*;

    // 78 KB of 32-bit words
    localparam int WORDS = 19968;

    logic [31:0] words [WORDS];
    logic        read_pending;
    logic [31:0] read_word;
    logic [31:0] filler;
    int          writes;
    int          reads;

    // Fill with noise so that a read of a word never written is never valid data
    initial begin
        logic [31:0] x;
        x = 32'h3C6E_F372;
        for (int i = 0; i < WORDS; i++) begin
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            words[i] = x;
        end
        filler = 32'hA5C3_0F96;
        read_pending = 0;
        read_data = '0;
        writes = 0;
        reads = 0;
    end

    // Take requests at the falling edge, clear of the design's own edge.
    // A request driven after rising edge n is taken by the memory at edge n + 1,
    // and its read data must be stable for edge n + 2.
    always @(negedge clk) begin
        filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
        read_data <= read_pending ? read_word : filler;
        read_pending <= read_enable;
        read_word <= filler;

        // Check both addresses in every cycle once the core reset has acted
        if ($realtime > 50.0) begin
            if (int'(write_address) >= WORDS) fail($sformatf("SM_WR_ADDR %0d is outside the %0d-word stream memory", write_address, WORDS));
            if (int'(read_address) >= WORDS) fail($sformatf("SM_RD_ADDR %0d is outside the %0d-word stream memory", read_address, WORDS));
            if (write_enable && read_enable && write_address == read_address) fail($sformatf("read and write of stream memory word %0d at one edge", write_address));
        end

        if (read_enable) begin
            reads++;
            if (int'(read_address) < WORDS) read_word <= words[read_address];
        end
        if (write_enable) begin
            writes++;
            if (int'(write_address) < WORDS) words[write_address] <= write_data;
        end
    end

endmodule
