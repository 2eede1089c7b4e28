diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 17:35:19.230784196 +0000
+++ b/design.json	2026-12-24 17:35:19.236068757 +0000
@@ -55,7 +55,9 @@
     "inc": [],
     "data": [],
     "seconds": 270,
-    "plusargs": ["+test=workload", "+test=modes", "+test=short_bursts", "+test=reset_edges"]
+    "plusargs": ["+test=workload", "+test=modes", "+test=short_bursts", "+test=reset_edges",
+                 "+test=superframe_offsets", "+test=superframe_offsets +esn0=8", "+test=lock_frame_tmcc",
+                 "+test=lock_frame_tmcc +carrier_offsets", "+test=sync_byte_miscorrection"]
   },
   "spec": "doc/specification.rst",
   "model": "model/vitrel_model.py",
diff -ruN a/tb/transmitter_pkg.sv b/tb/transmitter_pkg.sv
--- a/tb/transmitter_pkg.sv	2026-12-24 17:35:19.231967290 +0000
+++ b/tb/transmitter_pkg.sv	2026-12-24 17:35:19.237720359 +0000
@@ -237,6 +237,12 @@
         // TMCC corruption: key the superframe that carries the codeword, value error bytes
         int tmcc_corrupt [int];
 
+        // Chosen TMCC byte errors: key superframe * 64 + byte, value the pattern XORed in after RS encoding
+        byte unsigned tmcc_errors [int];
+
+        // Packets encoded with a changed first byte: key frame * 64 + slot, value XORed into 0x47
+        byte unsigned sync_errors [int];
+
         // Reserved modulation code announced in the last slot by the TMCC of a superframe,
         // while the slots keep their modulation
         bit tmcc_reserved_code [int];
@@ -254,6 +260,7 @@
         logic [5:0]   encoder;
         byte unsigned symbols [1 << BUFFER_BITS];
         longint       first_symbol;
+        longint       on_air;
         longint       built_end;
         int           next_frame;
         byte unsigned data_symbols [DATA_SYMBOLS];
@@ -265,6 +272,7 @@
             foreach (history_valid[f, s]) history_valid[f][s] = 0;
             next_frame = first_frame - (SUPERFRAME - 1);
             first_symbol = longint'(first_frame) * FRAME_SYMBOLS;
+            on_air = first_symbol;
             built_end = first_symbol;
             maps[0] = new();
         endfunction
@@ -310,6 +318,7 @@
                 next_number[map.stream[s]]++;
                 frame_packet_count[frame][map.stream[s]]++;
                 for (int k = 0; k < PACKET_BYTES; k++) message[k] = packet[k];
+                if (sync_errors.exists(frame * 64 + s)) message[0] ^= sync_errors[frame * 64 + s];
                 rs_parity(message, parity);
                 for (int k = 1; k < PACKET_BYTES; k++) codeword[k - 1] = packet[k];
                 for (int k = 0; k < PARITY_BYTES; k++) codeword[PACKET_BYTES - 1 + k] = parity[k];
@@ -367,6 +376,8 @@
             for (int i = 0; i < PARITY_BYTES; i++) tmcc[SLOTS + i] = parity[i];
             if (tmcc_corrupt.exists(superframe_of(frame)))
                 for (int e = 0; e < tmcc_corrupt[superframe_of(frame)]; e++) tmcc[5 * e + 1] ^= byte'(8'hC3 + 7 * e);
+            for (int i = 0; i < TMCC_BYTES; i++)
+                if (tmcc_errors.exists(superframe_of(frame) * 64 + i)) tmcc[i] ^= tmcc_errors[superframe_of(frame) * 64 + i];
             for (int i = 0; i < 70; i++) begin
                 bit in;
                 in = i < 64 ? tmcc[8 * position_in_superframe + i / 8][7 - i % 8] : 1'b0;
@@ -482,7 +493,7 @@
 
         // Build frames until the symbol is ready
         function int symbol(longint k);
-            if (k < first_symbol) return SILENT;
+            if (k < first_symbol || k < on_air) return SILENT;
             while (k >= built_end) begin
                 while (next_frame * longint'(FRAME_SYMBOLS) < first_symbol) begin
                     make_codewords(next_frame);
@@ -584,6 +595,12 @@
             step_q = $sin(carrier_step);
         endfunction
 
+        // Noise for an Es/N0 in dB, from a seed of its own
+        function void set_noise(real esn0_db, logic [31:0] seed);
+            noise_sigma = amplitude / $sqrt($pow(10.0, esn0_db / 10.0));
+            noise_state = seed == 0 ? 32'hCAFE_F00D : seed;
+        endfunction
+
         function real gaussian();
             real u1;
             real u2;
diff -ruN a/tb/vitrel_dem_tb.sv b/tb/vitrel_dem_tb.sv
--- a/tb/vitrel_dem_tb.sv	2026-12-24 17:35:19.231011180 +0000
+++ b/tb/vitrel_dem_tb.sv	2026-12-24 17:35:19.237133611 +0000
@@ -488,6 +488,9 @@
             "modes":    test_modes();
             "short_bursts": test_short_bursts();
             "reset_edges": test_reset_edges();
+            "superframe_offsets": test_superframe_offsets();
+            "lock_frame_tmcc": test_lock_frame_tmcc();
+            "sync_byte_miscorrection": test_sync_byte_miscorrection();
             default:    fail($sformatf("unknown test %s", test_name));
         endcase
         finish_test();
@@ -510,9 +513,10 @@
     // sync word of the frame after it, so that frame sync confirms lock one frame later
     localparam real START_SYMBOL = 38500.0;
 
-    task automatic start_link(int first_frame, real symbol_ppm, real carrier_hz, real phase_degrees, real timing_phase);
+    task automatic start_link(int first_frame, real symbol_ppm, real carrier_hz, real phase_degrees, real timing_phase,
+                              real start_symbol = START_SYMBOL);
         tx = new(first_frame);
-        modem = new(tx, real'(first_frame) * FRAME_SYMBOLS + START_SYMBOL + timing_phase);
+        modem = new(tx, real'(first_frame) * FRAME_SYMBOLS + start_symbol + timing_phase);
         modem.set_offsets(symbol_ppm, carrier_hz, phase_degrees, ADC_PERIOD);
     endtask
 
@@ -626,13 +630,14 @@
         return received.size() > index ? tx.frame_of_packet(received[index].stream, received[index].number) : -1;
     endfunction
 
-    // Lock declared at the sync word of lock_frame, and carrier lock at a burst of it.
-    // In the first frame of a superframe superframe lock follows at its identification.
-    task automatic expect_lock(int lock_frame, int carrier_burst, realtime from);
+    // Lock declared at the sync word of lock_frame, and carrier lock at a burst of it unless the
+    // burst is negative. In the first frame of a superframe superframe lock follows at its
+    // identification. The STATUS bits in low_bits read 0 from the given time to the sync word.
+    task automatic expect_lock(int lock_frame, int carrier_burst, realtime from, logic [7:0] low_bits = 8'h1F);
         bit superframe_start;
         superframe_start = tx.position_of(lock_frame) == 0;
-        wait_frame(lock_frame, HEADER_SYMBOLS + (carrier_burst + 2) * (BLOCK_DATA + BURST_LENGTH));
-        expect_bits("frame lock before its sync word", STATUS, 8'h1F, 8'h00, from, at_symbol(lock_frame, SYNC_END) - EARLY);
+        wait_frame(lock_frame, HEADER_SYMBOLS + (carrier_burst < 0 ? 1 : carrier_burst + 2) * (BLOCK_DATA + BURST_LENGTH));
+        expect_bits("frame lock before its sync word", STATUS, low_bits, 8'h00, from, at_symbol(lock_frame, SYNC_END) - EARLY);
         expect_bits("frame lock", STATUS, FRAME_LOCK, FRAME_LOCK, at_symbol(lock_frame, SYNC_END) + LATE);
         if (superframe_start) begin
             expect_bits("superframe lock before the identification", STATUS, SUPERFRAME_LOCK, 8'h00, from, at_symbol(lock_frame, HEADER_SYMBOLS) - EARLY);
@@ -640,39 +645,51 @@
         end else begin
             expect_bits("no superframe lock before a first frame", STATUS, SUPERFRAME_LOCK, 8'h00, from);
         end
+        if (carrier_burst < 0) begin
+            note($sformatf("frame %0d: frame lock%s", lock_frame, superframe_start ? " and superframe lock" : ""));
+            return;
+        end
         expect_bits($sformatf("carrier lock before burst %0d", carrier_burst), STATUS, CARRIER_LOCK, 8'h00, from, at_burst(lock_frame, carrier_burst) - EARLY);
         expect_bits($sformatf("carrier lock at burst %0d", carrier_burst), STATUS, CARRIER_LOCK, CARRIER_LOCK, at_burst(lock_frame, carrier_burst) + LATE);
         if (superframe_start) note($sformatf("frame %0d: frame lock, superframe lock and carrier lock at burst %0d", lock_frame, carrier_burst));
         else note($sformatf("frame %0d: frame lock and carrier lock at burst %0d", lock_frame, carrier_burst));
     endtask
 
+    // Slot map valid from the first symbol of first_decoded
+    task automatic expect_map_valid(int first_decoded, realtime from);
+        wait_frame(first_decoded, 2000);
+        expect_bits("slot map valid before its superframe", STATUS, MAP_VALID, 8'h00, from, at_symbol(first_decoded, 0) - EARLY);
+        expect_bits("slot map valid", STATUS, MAP_VALID, MAP_VALID, at_symbol(first_decoded, 0) + LATE);
+    endtask
+
     // Slot map valid from the first symbol of first_decoded, and output valid with the
     // first TMCC byte of the eighth decoded frame through the Viterbi decoder
     task automatic expect_output_valid(int first_decoded, realtime from);
+        expect_map_valid(first_decoded, from);
         wait_frame(first_decoded + 7, 2000);
-        expect_bits("slot map valid before its superframe", STATUS, MAP_VALID, 8'h00, from, at_symbol(first_decoded, 0) - EARLY);
-        expect_bits("slot map valid", STATUS, MAP_VALID, MAP_VALID, at_symbol(first_decoded, 0) + LATE);
         expect_bits("output valid before the eighth decoded frame", STATUS, OUTPUT_VALID, 8'h00, from, at_symbol(first_decoded + 7, 200));
         expect_bits("output valid", STATUS, OUTPUT_VALID, OUTPUT_VALID, at_symbol(first_decoded + 7, 1000));
         note($sformatf("frame %0d: slot map valid since frame %0d, output valid", first_decoded + 7, first_decoded));
     endtask
 
-    // Wait for the first packet, which must be the first of first_decoded in the stream
-    task automatic wait_first_packet(int stream, int first_decoded, output bit ok);
+    // Wait for the first packet, received as packet index, which must be the first of
+    // first_decoded in the stream
+    task automatic wait_first_packet(int stream, int first_decoded, output bit ok, input int index = 0);
         ok = 0;
-        wait_packets(1, time_to_frame(first_decoded + 9));
-        if (received.size() == 0) begin
+        wait_packets(index + 1, time_to_frame(first_decoded + 9));
+        if (received.size() <= index) begin
             fail($sformatf("no TS packet by frame %0d", first_decoded + 9));
             return;
         end
-        note($sformatf("first TS packet: stream %0d number %0d, sent in frame %0d", received[0].stream, received[0].number, first_frame_of(0)));
-        if (received[0].stream != stream || received[0].number != tx.first_number(first_decoded, stream)) begin
+        note($sformatf("first TS packet: stream %0d number %0d, sent in frame %0d", received[index].stream, received[index].number,
+                       first_frame_of(index)));
+        if (received[index].stream != stream || received[index].number != tx.first_number(first_decoded, stream)) begin
             fail($sformatf("TS output began with stream %0d packet %0d, expected packet %0d, the first of frame %0d",
-                           received[0].stream, received[0].number, tx.first_number(first_decoded, stream), first_decoded));
+                           received[index].stream, received[index].number, tx.first_number(first_decoded, stream), first_decoded));
             return;
         end
-        if (received[0].sync_time < at_symbol(first_decoded + 7, 0) || received[0].sync_time > at_symbol(first_decoded + 7, FRAME_SYMBOLS))
-            fail($sformatf("the first TS packet left at %0.3f us, outside frame %0d", received[0].sync_time / 1000.0, first_decoded + 7));
+        if (received[index].sync_time < at_symbol(first_decoded + 7, 0) || received[index].sync_time > at_symbol(first_decoded + 7, FRAME_SYMBOLS))
+            fail($sformatf("the first TS packet left at %0.3f us, outside frame %0d", received[index].sync_time / 1000.0, first_decoded + 7));
         ok = 1;
     endtask
 
@@ -1701,4 +1718,280 @@
         note($sformatf("%0d TS packets after the ADC reset, %0d of them flagged", received.size() - earlier, flagged));
     endtask
 
+    // Acquisition from a transmission that starts 3,936 symbols before frame 7, whose sync word
+    // is the first one seen, so that lock is declared in frame 8, the first of superframe 1. Later
+    // acquisitions in a run start the same way from a core reset, 24 frames on.
+    localparam int  ON_AIR_LEAD  = 3936;
+    localparam real PI           = 3.14159265358979323846;
+    localparam int  CASE_FRAMES  = 24;
+
+    task automatic start_on_air(int first_lock);
+        start_link(first_lock - 2, 0.0, 0.0, 0.0, 0.37, FRAME_SYMBOLS - ON_AIR_LEAD - 40);
+        tx.on_air = longint'(first_lock - 1) * FRAME_SYMBOLS - ON_AIR_LEAD;
+    endtask
+
+    // Carrier offset, with the carrier phase given at the first symbol of a frame. The modulator
+    // takes the new phase at its next 4,096-sample step, so this is called at least 2,048
+    // symbols before the phase matters.
+    function automatic void tune(real carrier_hz, real phase_radians, int frame);
+        real step;
+        real samples;
+        step = 2.0 * PI * carrier_hz * ADC_PERIOD * 1.0e-9;
+        samples = (real'(frame) * FRAME_SYMBOLS - modem.start_position) / modem.rate;
+        modem.set_offsets(0.0, carrier_hz, (phase_radians - step * samples) * 180.0 / PI, ADC_PERIOD);
+    endfunction
+
+    // Core reset from symbol 30,000 of a frame, released 3,936 symbols before the next frame,
+    // with the carrier of the next acquisition set while it lasts
+    task automatic restart_core(int frame, real carrier_hz, real phase_radians);
+        wait_frame(frame, 30000);
+        pause_polling();
+        end_expectations(STATUS, $realtime);
+        end_expectations(INTERRUPT, $realtime);
+        @(posedge clk_core);
+        #(3.0);
+        rst_core_n = 0;
+        tune(carrier_hz, phase_radians, frame + 2);
+        wait_frame(frame, FRAME_SYMBOLS - ON_AIR_LEAD);
+        @(posedge clk_core);
+        #(3.0);
+        rst_core_n = 1;
+        core_released = $realtime;
+        enable_written = 8'h00;
+        interrupt_settled = $realtime + 1000.0;
+        note($sformatf("core reset in frame %0d released", frame));
+        start_polling();
+    endtask
+
+    // Superframe identification across the pull-in range. QPSK 1/2 in every slot, all of stream
+    // 0, at +60, -68, +45 and -45 kHz without noise, or with +esn0 given at +50, -50, +45 and
+    // -45 kHz, the ends of the pull-in range in noise and two offsets inside it. +seed=S (0 if not
+    // given) turns the carrier phases and changes the noise, for repeated acquisitions. Each
+    // acquisition must hold superframe lock from the identification of its lock frame on, give slot
+    // map valid 8 frames later and then every packet from the first of that frame on.
+    task automatic test_superframe_offsets();
+        real carriers [4];
+        real phases [4];
+        real esn0;
+        bit noisy;
+        int seed;
+        int lock_frame;
+        noisy = $value$plusargs("esn0=%f", esn0);
+        if (!$value$plusargs("seed=%d", seed)) seed = 0;
+        if (noisy) carriers = '{50000.0, -50000.0, 45000.0, -45000.0};
+        else carriers = '{60000.0, -68000.0, 45000.0, -45000.0};
+        phases = '{1.0, 2.5, 4.0, 5.5};
+        foreach (phases[c]) begin
+            phases[c] += 2.4 * seed;
+            phases[c] -= 6.283185307 * $floor(phases[c] / 6.283185307);
+        end
+        lock_frame = 8;
+
+        start_on_air(lock_frame);
+        tx.maps[0] = new(QPSK_1_2, 0);
+        tune(carriers[0], phases[0], lock_frame);
+        if (noisy) modem.set_noise(esn0, 32'h5EED_0000 + 16 * seed);
+        run_until_frame(lock_frame + 3 * CASE_FRAMES + 19);
+        release_resets();
+        check_registers_after_reset();
+        start_polling();
+
+        for (int c = 0; c < 4; c++) begin
+            if (c > 0) begin
+                restart_core(lock_frame - 2, carriers[c], phases[c]);
+                if (noisy) modem.set_noise(esn0, 32'h5EED_0000 + 16 * seed + c);
+            end
+            step = $sformatf("%0.0f kHz, %0.1f rad%s", carriers[c] / 1000.0, phases[c], noisy ? $sformatf(", Es/N0 %0.1f dB", esn0) : "");
+            note($sformatf("acquisition at %s", step));
+            superframe_case(lock_frame, c == 3);
+            lock_frame += CASE_FRAMES;
+        end
+        step = "";
+    endtask
+
+    task automatic superframe_case(int lock_frame, bit last);
+        realtime from;
+        int first_index;
+        int count;
+        bit ok;
+        from = core_released;
+        first_index = received.size();
+        expect_bits("no interrupt flag", INTERRUPT, 8'h0F, 8'h00, from);
+        expect_lock(lock_frame, -1, from);
+        wait_frame(lock_frame + 1, 20000);
+        expect_bits("carrier lock in the frame after lock", STATUS, CARRIER_LOCK, CARRIER_LOCK, at_symbol(lock_frame + 1, 0), at_symbol(lock_frame + 1, 20000));
+        expect_output_valid(lock_frame + 8, from);
+        wait_first_packet(0, lock_frame + 8, ok, first_index);
+        if (!ok) return;
+
+        // Two decoded frames out, then up to the next core reset
+        wait_frame(lock_frame + 17);
+        count = check_stream(0, first_index, received.size() - 1);
+        if (received[received.size() - 1].number < tx.first_number(lock_frame + 9, 0) - 1)
+            fail($sformatf("by frame %0d the TS output reached packet %0d, short of the last of frame %0d",
+                           lock_frame + 17, received[received.size() - 1].number, lock_frame + 8));
+        if (!last) begin
+            wait_frame(lock_frame + CASE_FRAMES - 2, 29000);
+            count = check_stream(0, first_index, received.size() - 1);
+        end
+        note($sformatf("%0d packets, whole and in order, from the first of frame %0d", count, lock_frame + 8));
+    endtask
+
+    // TMCC of the lock frame. TC8PSK in every slot of stream 0, lock declared in the first frame of
+    // a superframe at carrier phases around the circle, from reset, after a relock and, with
+    // +carrier_offsets, at +40 and -60 kHz, with byte errors in the rest of that superframe's TMCC.
+    // Each TMCC must be corrected, giving slot map valid 8 frames after lock with no interrupt.
+    task automatic test_lock_frame_tmcc();
+        bit offsets;
+        bit ok;
+        int count;
+        offsets = $test$plusargs("carrier_offsets");
+        start_on_air(8);
+        if (!offsets) begin
+            tx.tmcc_errors[1 * 64 + 20] = 8'h3C;
+            tune(0.0, 3.21, 8);
+            run_until_frame(90);
+        end else begin
+            add_tmcc_errors(1, 8, 8);
+            tune(40000.0, 2.3, 8);
+            run_until_frame(66);
+        end
+        release_resets();
+        check_registers_after_reset();
+        start_polling();
+        expect_bits("no interrupt flag", INTERRUPT, 8'h0F, 8'h00, core_released);
+
+        if (!offsets) begin
+            // One byte error in byte 20, at 3.21 rad from reset, and the first packet in frame 23
+            step = "0 kHz, 3.21 rad, from reset, TMCC byte 20 in error";
+            note(step);
+            expect_lock(8, -1, core_released);
+            expect_output_valid(FIRST_DECODED, core_released);
+            wait_first_packet(0, FIRST_DECODED, ok);
+            if (!ok) return;
+            wait_frame(FIRST_DECODED + 9);
+            count = check_stream(0, 0, received.size() - 1);
+            note($sformatf("%0d packets, whole and in order", count));
+            if (received[received.size() - 1].number < tx.first_number(FIRST_DECODED + 1, 0) - 1)
+                fail($sformatf("by frame %0d the TS output reached packet %0d, short of the last of frame %0d",
+                               FIRST_DECODED + 9, received[received.size() - 1].number, FIRST_DECODED));
+
+            // Relocks in a frame 6, so that lock is declared in the next frame 0
+            relock_case(32, 0.0, 0.3, 8);
+            relock_case(48, 0.0, 1.6, 4);
+            relock_case(64, 0.0, 4.6, 8);
+            relock_case(80, 0.0, 5.5, 6);
+        end else begin
+            // From reset the lock frame's TMCC field is centred on 180 degrees
+            step = "+40 kHz, 2.3 rad, from reset, 8 TMCC byte errors";
+            note(step);
+            tmcc_case(8, core_released);
+            relock_case(24, 40000.0, 5.5, 7);
+
+            // Back to the carrier frequency of reset before the other sign
+            add_tmcc_errors(5, 8, 14);
+            restart_core(38, -60000.0, 4.5);
+            expect_bits("no interrupt flag", INTERRUPT, 8'h0F, 8'h00, core_released);
+            step = "-60 kHz, 4.5 rad, from a core reset, 8 TMCC byte errors";
+            note(step);
+            tmcc_case(40, core_released);
+            relock_case(56, -60000.0, 1.6, 5);
+        end
+        step = "";
+    endtask
+
+    // Byte errors in the TMCC of a superframe from byte first on, 7 bytes apart
+    function automatic void add_tmcc_errors(int superframe, int count, int first);
+        for (int e = 0; e < count; e++) tx.tmcc_errors[superframe * 64 + first + 7 * e] = 8'hA5 + 8'(11 * e);
+    endfunction
+
+    task automatic tmcc_case(int lock_frame, realtime from, logic [7:0] low_bits = 8'h1F);
+        expect_lock(lock_frame, -1, from, low_bits);
+        if (!low_bits[3])
+            expect_bits("output valid after the restart in the lock frame", STATUS, OUTPUT_VALID, 8'h00, at_symbol(lock_frame, 1000),
+                        at_symbol(lock_frame, 8 * FRAME_SYMBOLS));
+        expect_map_valid(lock_frame + 8, from);
+        note($sformatf("frame %0d: slot map valid", lock_frame + 8));
+    endtask
+
+    // Relock written early in frame lock_frame - 2, and a new carrier for the lock in lock_frame
+    task automatic relock_case(int lock_frame, real carrier_hz, real phase_radians, int errors);
+        realtime at;
+        add_tmcc_errors(lock_frame / SUPERFRAME, errors, 8 + lock_frame / SUPERFRAME % 7);
+        wait_frame(lock_frame - 2, 2000);
+        forced_relock(3'd0, 0, at);
+        tune(carrier_hz, phase_radians, lock_frame);
+        step = $sformatf("%0.0f kHz, %0.2f rad, after a relock, %0d TMCC byte errors", carrier_hz / 1000.0, phase_radians, errors);
+        note(step);
+
+        // Check output valid from the lock frame on. No frame reaches the deinterleaver during the
+        // search, so it restarts only with the lock frame's first TMCC byte.
+        tmcc_case(lock_frame, at + LATE, 8'h17);
+    endtask
+
+    // Byte 0 miscorrection. Two slots carry the encoding of a packet whose first byte is not
+    // 0x47, so that the received word is one byte 0 correction away from a codeword. Each must
+    // leave as received with 0x47 and the transport_error_indicator, count in RS_FAILURES and
+    // set INTERRUPT bit 1, and no correction may be counted.
+    task automatic test_sync_byte_miscorrection();
+        logic [7:0] value;
+        int damaged [$];
+        int index [2];
+        int count;
+        bit ok;
+        start_link(6, 20.0, 3000.0, 25.0, 0.37);
+        tx.sync_errors[FIRST_DECODED * 64 + 5] = 8'h36;
+        tx.sync_errors[(FIRST_DECODED + 1) * 64 + 30] = 8'h01;
+        run_until_frame(FIRST_DECODED + 11);
+        release_resets();
+        check_registers_after_reset();
+        start_polling();
+        expect_bits("no lock lost, TS FIFO overflow or TMCC failure", INTERRUPT, LOCK_LOST | FIFO_OVERFLOW | TMCC_FAILURE, 8'h00, core_released);
+        expect_lock(8, -1, core_released);
+        expect_output_valid(FIRST_DECODED, core_released);
+        expect_bits("no uncorrectable codeword before the first output", INTERRUPT, UNCORRECTABLE, 8'h00, core_released,
+                    at_symbol(FIRST_DECODED + 7, 0));
+        wait_first_packet(0, FIRST_DECODED, ok);
+        if (!ok) return;
+        damaged.push_back(tx.first_number(FIRST_DECODED, 0) + 5);
+        damaged.push_back(tx.first_number(FIRST_DECODED + 1, 0) + 30);
+        index = '{5, SLOTS + 30};
+
+        // The first packet whose byte 0 was corrected
+        wait_packets(index[0] + 1, FRAME_NS);
+        if (received.size() <= index[0] || !flagged_as_received(index[0], damaged[0])) return;
+        expect_bits("uncorrectable codeword flagged", INTERRUPT, UNCORRECTABLE, UNCORRECTABLE, received[index[0]].sync_time);
+        wait_frame(FIRST_DECODED + 8, 2000);
+        ring.read_register(RS_FAILURES, value);
+        expect_equal("RS_FAILURES after one byte 0 correction", value, 1);
+        ring.read_register(RS_CORRECTED, value);
+        expect_equal("RS_CORRECTED after one byte 0 correction", value, 0);
+
+        // The second, then the counters and every packet
+        wait_packets(index[1] + 1, FRAME_NS);
+        if (received.size() <= index[1] || !flagged_as_received(index[1], damaged[1])) return;
+        wait_frame(FIRST_DECODED + 9, 2000);
+        ring.read_register(RS_FAILURES, value);
+        expect_equal("RS_FAILURES after the second byte 0 correction", value, 1);
+        ring.read_register(RS_CORRECTED, value);
+        expect_equal("RS_CORRECTED after the second byte 0 correction", value, 0);
+        ring.read_register(INTERRUPT, value);
+        expect_equal("INTERRUPT", value, UNCORRECTABLE);
+        count = check_stream(0, 0, received.size() - 1, damaged);
+        note($sformatf("%0d packets in order, packets %0d and %0d flagged", count, damaged[0], damaged[1]));
+    endtask
+
+    // Packet received as index must be the given one, flagged and otherwise as sent
+    function automatic bit flagged_as_received(int index, int number);
+        packet_record record;
+        record = received[index];
+        if (record.number != number || !record.error_indicator || !record.intact) begin
+            fail($sformatf("TS packet %0d is stream %0d number %0d with indicator %0d and %s, expected number %0d flagged and otherwise as sent",
+                           index, record.stream, record.number, record.error_indicator, record.intact ? "intact" : "damaged", number));
+            return 0;
+        end
+        note($sformatf("packet %0d left with 0x47 and transport_error_indicator", number));
+        return 1;
+    endfunction
+
 endmodule
