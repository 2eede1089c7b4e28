// Transport stream receiver
module ts_receiver (
    input  logic       ts_clk,
    input  logic [7:0] ts_data,
    input  logic       ts_valid,
    input  logic       ts_sync,
    input  logic       in_reset
);

    import transmitter_pkg::*;
    import bench_pkg::*;

    localparam realtime SETUP = 20.0;
    localparam realtime HOLD  = 10.0;

    realtime      last_change = -1000.0;
    realtime      last_rise = -1000.0;
    realtime      sync_time = 0.0;
    byte unsigned packet [PACKET_BYTES];
    int           count = 0;
    bit           gap_inside = 0;
    int           last_number [STREAMS] = '{default: -1};

    // Check hold after the rising edge; a reset may change outputs at any time
    always @(ts_data or ts_valid or ts_sync) begin
        if (!in_reset && $realtime - last_rise < HOLD)
            fail($sformatf("TS output changed %0.2f ns after TS_CLK rose, hold is %0.0f ns", $realtime - last_rise, HOLD));
        last_change = $realtime;
    end

    always @(posedge in_reset) begin
        if (count != 0) note($sformatf("TS packet cut by reset after %0d bytes", count));
        count = 0;
    end

    // Check setup and framing at the rising edge; the core reset holds the outputs low, which the top checks
    always @(posedge ts_clk) if (!in_reset) begin
        if ($realtime - last_change < SETUP)
            fail($sformatf("TS output changed %0.2f ns before TS_CLK rose, setup is %0.0f ns", $realtime - last_change, SETUP));
        last_rise = $realtime;
        if (ts_sync && !ts_valid) fail("TS_SYNC high without TS_VALID");
        if (!ts_valid) begin
            if (count != 0 && !gap_inside) begin
                fail($sformatf("TS_VALID low after %0d bytes of a packet", count));
                gap_inside = 1;
            end
        end else begin
            if (ts_sync) begin
                if (count != 0) fail($sformatf("TS_SYNC after only %0d bytes of a packet", count));
                count = 0;
                gap_inside = 0;
                sync_time = $realtime;
            end
            if (!ts_sync && count == 0) begin
                fail($sformatf("TS_VALID high outside a packet, data 0x%02h", ts_data));
            end else begin
                packet[count] = ts_data;
                count++;
                if (count == PACKET_BYTES) begin
                    take_packet();
                    count = 0;
                end
            end
        end
    end

    // Check content and order of a whole packet
    function automatic void take_packet();
        packet_record record;
        byte unsigned expected [PACKET_BYTES];
        int stream;
        int number;
        stream = packet[2];
        number = {packet[4], packet[5], packet[6], packet[7]};
        record.stream = stream;
        record.number = number;
        record.error_indicator = packet[1][7];
        record.sync_time = sync_time;
        record.intact = packet[0] == 8'h47 && (packet[1] & 8'h7F) == 8'h01 && stream < STREAMS && number >= 0;
        if (record.intact) begin
            make_packet(stream, number, expected);
            for (int k = 3; k < PACKET_BYTES; k++) if (packet[k] != expected[k]) record.intact = 0;
        end
        if (packet[0] != 8'h47) fail($sformatf("TS packet starts with 0x%02h", packet[0]));
        if (record.intact) begin
            if (number <= last_number[stream])
                fail($sformatf("stream %0d packet %0d after packet %0d", stream, number, last_number[stream]));
            last_number[stream] = number;
        end
        received.push_back(record);
    endfunction

endmodule
