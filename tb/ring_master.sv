// Register ring master
module ring_master (
    input  logic       clk,
    input  logic       in_reset,
    output logic [7:0] ring_in_data,
    output logic       ring_in_strobe,
    input  logic [7:0] ring_out_data,
    input  logic       ring_out_strobe
);

    import bench_pkg::*;

    localparam int      NODE   = 5;
    localparam int      REPEAT = 8;
    localparam int      GAP    = 4;
    localparam realtime PERIOD = 50.0;

    // A byte driven in cycle c is taken at edge c + 1 and repeated from edge c + 1 + REPEAT
    localparam int DELAY = REPEAT + 1;

    // The registers act about three ring cycles and a core synchronizer after the header is taken
    localparam realtime ACCESS_DELAY = 3.0 * PERIOD + 40.0;

    typedef enum logic [1:0] {
        FROM_MASTER  = 2'b00,
        DONE         = 2'b01,
        NOT_ACCEPTED = 2'b11
    } response_code;

    typedef enum int {
        HEADER  = 0,
        ADDRESS = 1,
        DATA    = 2,
        STATUS  = 3
    } byte_role;

    typedef struct {
        logic [8:0] value;
        byte_role   role;
        longint     header_cycle;
    } sent_byte;

    // Ring cycles are counted at the rising edge; a byte driven after edge c is in cycle c
    longint      cycle = 0;
    realtime     cycle_time = 0.0;
    sent_byte    next_byte;
    sent_byte    to_send [$];
    sent_byte    sent [longint];
    logic [8:0]  seen [longint];
    longint      last_strobe_cycle = -100;
    int          frames = 0;
    int          checked_bytes = 0;
    semaphore    turn = new(1);

    initial begin
        ring_in_data = 8'h00;
        ring_in_strobe = 1'b0;
        next_byte.value = '0;
    end

    always @(posedge clk) begin
        cycle++;
        cycle_time = $realtime;
        next_byte.value = '0;
        if (to_send.size() != 0) begin
            next_byte = to_send.pop_front();
            sent[cycle] = next_byte;
            if (next_byte.value[8]) last_strobe_cycle = cycle;
        end

        // Forget bytes that can no longer come back
        if (sent.exists(cycle - 64)) sent.delete(cycle - 64);
        if (seen.exists(cycle - 64)) seen.delete(cycle - 64);
    end

    // Called by the clock process between 1 and 22.5 ns after the rising edge
    function automatic void drive();
        {ring_in_strobe, ring_in_data} = next_byte.value;
    endfunction

    // Sample the ring output in the middle of the cycle and check every byte against
    // the byte it repeats
    always @(negedge clk) begin
        if (in_reset && ring_out_strobe) fail("RING_OUT_STROBE high during ring reset");
        if (ring_out_strobe) begin
            seen[cycle] = {1'b1, ring_out_data};
            if (!(sent.exists(cycle - DELAY) && sent[cycle - DELAY].value[8]))
                fail($sformatf("RING_OUT byte 0x%02h in ring cycle %0d without a byte %0d cycles before", ring_out_data, cycle, REPEAT));
            else
                check_repeat(sent[cycle - DELAY], ring_out_data);
        end
    end

    // What the block may change: the response of a frame for node 5, the data byte of a
    // read it answered 01, and the interrupt bit of the status byte
    function automatic void check_repeat(sent_byte original, logic [7:0] out);
        logic [7:0] header;
        logic [7:0] header_out;
        bit         for_node;
        bit         served_read;
        header = sent.exists(original.header_cycle) ? sent[original.header_cycle].value[7:0] : 8'h00;
        for_node = header[7:4] == NODE;
        header_out = seen.exists(original.header_cycle + DELAY) ? seen[original.header_cycle + DELAY][7:0] : 8'h00;
        served_read = for_node && header[3:2] == 2'b10 && seen.exists(original.header_cycle + DELAY) && header_out[1:0] == DONE;
        checked_bytes++;
        case (original.role)
            HEADER: begin
                if (!for_node && out != original.value[7:0])
                    fail($sformatf("header 0x%02h for node %0d left the ring as 0x%02h", original.value[7:0], header[7:4], out));
                if (for_node && out[7:2] != original.value[7:2])
                    fail($sformatf("header 0x%02h left the ring as 0x%02h", original.value[7:0], out));
                if (for_node && out[1:0] != DONE && out[1:0] != NOT_ACCEPTED)
                    fail($sformatf("header 0x%02h left the ring with response %b", original.value[7:0], out[1:0]));
                if (for_node && (header[3:2] == 2'b00 || header[3:2] == 2'b11) && out[1:0] != NOT_ACCEPTED)
                    fail($sformatf("frame for node 5 with command %b answered %b", header[3:2], out[1:0]));
            end
            ADDRESS: begin
                if (out != original.value[7:0])
                    fail($sformatf("address byte 0x%02h left the ring as 0x%02h", original.value[7:0], out));
            end
            DATA: begin
                if (!served_read && out != original.value[7:0])
                    fail($sformatf("data byte 0x%02h of a frame with header 0x%02h left the ring as 0x%02h%s", original.value[7:0], header, out,
                                   seen.exists(original.header_cycle + DELAY) ? "" : " (its header did not leave the ring)"));
            end
            default: begin
                if ((out & 8'hDF) != (original.value[7:0] & 8'hDF))
                    fail($sformatf("status byte 0x%02h left the ring as 0x%02h", original.value[7:0], out));
            end
        endcase
    endfunction

    // Send one frame and return what came back; start at the next cycle if now is set.
    // access_time is when the block's registers take a request for this frame.
    task automatic frame(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data, input logic [7:0] status,
                         output logic [7:0] header_back, output logic [7:0] address_back, output logic [7:0] data_back,
                         output logic [7:0] status_back, output bit returned, input bit now = 0, output realtime access_time);
        longint start;
        logic [7:0] bytes [4];
        turn.get();
        if (!now) while (cycle - last_strobe_cycle <= GAP || to_send.size() != 0) @(posedge clk);
        start = cycle + 1;
        bytes = '{header, address, data, status};
        for (int i = 0; i < 4; i++) begin
            sent_byte entry;
            entry.value = {1'b1, bytes[i]};
            entry.role = byte_role'(i);
            entry.header_cycle = start;
            to_send.push_back(entry);
        end
        frames++;
        access_time = cycle_time + 2.0 * PERIOD + ACCESS_DELAY;
        while (cycle <= start + 3 + DELAY) @(posedge clk);
        @(negedge clk);
        turn.put();
        returned = 1;
        for (int i = 0; i < 4; i++) if (!seen.exists(start + i + DELAY)) returned = 0;
        {header_back, address_back, data_back, status_back} = {seen[start + DELAY][7:0], seen[start + DELAY + 1][7:0],
                                                               seen[start + DELAY + 2][7:0], seen[start + DELAY + 3][7:0]};
    endtask

    // Send the last bytes of a frame alone, as a node upstream sends them when its ring reset
    // has cut off the head, and wait until they have come back
    task automatic frame_tail(input logic [7:0] bytes [$]);
        longint start;
        int first_role;
        turn.get();
        while (cycle - last_strobe_cycle <= GAP || to_send.size() != 0) @(posedge clk);
        start = cycle + 1;
        first_role = 4 - bytes.size();
        foreach (bytes[i]) begin
            sent_byte entry;
            entry.value = {1'b1, bytes[i]};
            entry.role = byte_role'(first_role + i);
            entry.header_cycle = start - first_role;
            to_send.push_back(entry);
        end
        while (cycle <= start + bytes.size() - 1 + DELAY) @(posedge clk);
        @(negedge clk);
        turn.put();
        foreach (bytes[i]) if (!seen.exists(start + i + DELAY)) fail($sformatf("byte %0d of a frame tail did not come back", i));
    endtask

    // Register access; response is the returned header's response field
    task automatic access(input bit write, input logic [7:0] address, input logic [7:0] data,
                          output logic [7:0] value, output logic [1:0] response, input bit now = 0);
        realtime access_time;
        bit interrupt;
        access_at(write, address, data, value, response, access_time, interrupt, now);
    endtask

    // The same, also giving the time of the access and the interrupt bit that came back
    task automatic access_at(input bit write, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] value, output logic [1:0] response, output realtime access_time,
                             output bit interrupt, input bit now = 0);
        logic [7:0] header_back;
        logic [7:0] address_back;
        logic [7:0] status_back;
        bit returned;
        frame({4'(NODE), write ? 2'b01 : 2'b10, 2'b00}, address, data, 8'h00,
              header_back, address_back, value, status_back, returned, now, access_time);
        response = returned ? header_back[1:0] : FROM_MASTER;
        interrupt = returned && status_back[5];
    endtask

    // Access that must be done
    task automatic write_register(input logic [7:0] address, input logic [7:0] data);
        logic [7:0] value;
        logic [1:0] response;
        access(1, address, data, value, response);
        if (response != DONE) fail($sformatf("ring write of register 0x%02h answered %b", address, response));
    endtask

    task automatic read_register(input logic [7:0] address, output logic [7:0] value);
        logic [1:0] response;
        access(0, address, 8'h00, value, response);
        if (response != DONE) fail($sformatf("ring read of register 0x%02h answered %b", address, response));
    endtask

endmodule
