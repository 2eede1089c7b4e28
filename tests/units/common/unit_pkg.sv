// Shared models of the unit testbenches
package unit_pkg;

    // Random numbers (xorshift64*), repeatable for a seed
    longint unsigned random_state = 64'h9E3779B97F4A7C15;

    function automatic void seed_random(input int unsigned seed);
        random_state = 64'h9E3779B97F4A7C15 ^ {32'd0, seed} ^ ({32'd0, seed} << 29);
        if (random_state == 0) random_state = 1;
    endfunction

    function automatic int unsigned random_word();
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function automatic bit random_bit();
        return random_word() >> 31 == 1;
    endfunction

    function automatic real random_uniform();
        // Take 31 bits, which every simulator converts to a positive real
        return (real'(int'(random_word() >> 1)) + 0.5) / 2147483648.0;
    endfunction

    function automatic real random_gaussian();
        real radius;
        radius = $sqrt(-2.0 * $ln(random_uniform()));
        return radius * $cos(6.283185307179586 * random_uniform());
    endfunction

    // Round and clip to the 8-bit symbol bus
    function automatic logic signed [7:0] to_bus(input real value);
        int rounded;
        rounded = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
        if (rounded > 127) rounded = 127;
        if (rounded < -128) rounded = -128;
        return 8'(rounded);
    endfunction

    // Encoder of the K = 7 code: state s has the newest bit in bit 5
    function automatic logic [1:0] encoder_output(input logic [5:0] state, input bit u);
        logic x;
        logic y;
        x = u ^ state[5] ^ state[4] ^ state[3] ^ state[0];
        y = u ^ state[4] ^ state[3] ^ state[1] ^ state[0];
        return {x, y};
    endfunction

    function automatic logic [5:0] encoder_next(input logic [5:0] state, input bit u);
        return {u, state[5:1]};
    endfunction

    // Soft bit of one axis value: {hard decision, confidence}
    function automatic logic [4:0] soft_bit(input logic signed [7:0] value);
        int magnitude;
        magnitude = (value < 0) ? -int'(value) : int'(value);
        magnitude = magnitude / 4;
        if (magnitude > 15) magnitude = 15;
        return {value < 0, 4'(magnitude)};
    endfunction

    // Metrics {11, 10, 01, 00} of label {X, Y} from two soft bits; a punctured bit has confidence 0
    function automatic logic [19:0] label_metrics(input logic [4:0] x, input logic [4:0] y);
        logic [19:0] metrics;
        for (int label = 0; label < 4; label++) begin
            int sum;
            sum = 0;
            if (x[4] != label[1]) sum += int'(x[3:0]);
            if (y[4] != label[0]) sum += int'(y[3:0]);
            metrics[label * 5 +: 5] = 5'(sum);
        end
        return metrics;
    endfunction

    // TC8PSK metrics from the projections on the four pair axes
    function automatic logic [19:0] tc8psk_metrics(input logic signed [7:0] i, input logic signed [7:0] q);
        int projection [4];
        int largest;
        logic [19:0] metrics;
        projection[0] = (i < 0) ? -int'(i) : int'(i);
        projection[2] = (q < 0) ? -int'(q) : int'(q);
        projection[1] = ((int'(i) + int'(q) < 0) ? -(int'(i) + int'(q)) : int'(i) + int'(q)) * 45 / 64;
        projection[3] = ((int'(q) - int'(i) < 0) ? -(int'(q) - int'(i)) : int'(q) - int'(i)) * 45 / 64;
        largest = 0;
        for (int label = 0; label < 4; label++)
            if (projection[label] > largest) largest = projection[label];
        for (int label = 0; label < 4; label++) begin
            int metric;
            metric = (largest - projection[label]) / 2;
            if (metric > 31) metric = 31;
            metrics[label * 5 +: 5] = 5'(metric);
        end
        return metrics;
    endfunction

    function automatic logic [2:0] tc8psk_octant(input logic signed [7:0] i, input logic signed [7:0] q);
        logic negative_i;
        logic negative_q;
        logic steep;
        int magnitude_i;
        int magnitude_q;
        negative_i = i < 0;
        negative_q = q < 0;
        magnitude_i = negative_i ? -int'(i) : int'(i);
        magnitude_q = negative_q ? -int'(q) : int'(q);
        steep = magnitude_q > magnitude_i;
        return {negative_q, negative_i ^ negative_q, steep ^ negative_i ^ negative_q};
    endfunction

    // TC8PSK point 4u + 2X + Y at radius 64, with noise
    function automatic void tc8psk_point(input int index, input real sigma,
                                         output logic signed [7:0] i, output logic signed [7:0] q);
        real angle;
        angle = 0.7853981633974483 * real'(index);
        i = to_bus(64.0 * $cos(angle) + sigma * random_gaussian());
        q = to_bus(64.0 * $sin(angle) + sigma * random_gaussian());
    endfunction

    // Uncoded bit of a TC8PSK step from its octant and re-encoded label
    function automatic bit uncoded_bit(input logic [2:0] octant, input bit x, input bit y);
        logic [2:0] offset;
        offset = octant - {1'b0, x, 1'b0} - {2'b00, y} + 3'd2;
        return offset >= 3'd4;
    endfunction

    // Noise deviation on each axis for an Es/N0 with symbols at radius 64
    function automatic real axis_sigma(input real esn0_db);
        return $sqrt(4096.0 / (2.0 * $pow(10.0, esn0_db / 10.0)));
    endfunction

endpackage
