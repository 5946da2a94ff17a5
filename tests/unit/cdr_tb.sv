`timescale 1ps/1ps

module cdr_tb;

    localparam int HALF_LOW = 4347;
    localparam int HALF_HIGH = 4348;

    // pipeline of the loop, counted in clock edges from the edge that loads the input register
    localparam int VOTE_STAGES = 2;
    localparam int COMPARE_STAGES = 1;
    localparam int LOOP_STAGES = 1;
    localparam int OFFSET_STAGES = 1;
    localparam int LOOP_LATENCY = VOTE_STAGES + COMPARE_STAGES + LOOP_STAGES + OFFSET_STAGES;
    localparam int LATENCY_LIMIT = 5;

    // the picker reads the word two edges behind the input register
    localparam int PICK_DELAY = 2;

    localparam int WARM_CYCLES = 1500;
    localparam int CHECK_CYCLES = 21000;
    localparam int ALIGN_BITS = 512;
    localparam longint UNIT = 64'd1 << 20;
    localparam int MAX_BITS = 1 << 20;

    // drift, jump and noise cases
    localparam int STILL_CYCLES = 6000;
    localparam real DRIFT_SAMPLES = 0.6;
    localparam int JUMP_SETTLE_CYCLES = 300;
    localparam int NOISE_CYCLES = 20000;
    localparam int PULL_IN_CYCLES = 4000;
    localparam real FREQUENCY_TOLERANCE = 4.0;
    real still_offsets [3] = '{-1.0 / 1024.0, 0.0, 1.0 / 1024.0};
    real drift_offsets [6] = '{1.0, -1.0, 2.0, -2.0, 5.0, -5.0};
    real jump_offsets [2] = '{-2.0, 2.0};
    real noise_offsets [3] = '{0.0, 300.0, -300.0};

    // edge movement in samples per cycle
    function automatic real drift_rate(real ppm);
        return 70.0 * 1.0e-6 * (ppm < 0.0 ? -ppm : ppm);
    endfunction

    // start a quarter sample from the boundary once the warm-up has drifted the edges
    function automatic real drift_lead(real ppm);
        real lead;

        lead = 0.25 + real'(WARM_CYCLES) * drift_rate(ppm);
        return ppm > 0.0 ? lead : -lead;
    endfunction

    // cycles for the edges to move DRIFT_SAMPLES after the warm-up
    function automatic int drift_cycles(real ppm);
        return int'(DRIFT_SAMPLES / drift_rate(ppm));
    endfunction

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic clear = 1'b0;
    logic [69:0] sample = '0;
    wire [17:0] bits;
    wire [4:0] bit_count;
    wire [8:0] frequency;

    cdr dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .sample    (sample),
        .bits      (bits),
        .bit_count (bit_count),
        .frequency (frequency)
    );

    always begin
        #HALF_LOW clk = 1'b1;
        #HALF_HIGH clk = 1'b0;
    end

    int failures = 0;

    function automatic int frequency_now();
        return int'($signed(frequency));
    endfunction

    task automatic fail(input string message);
        failures++;
        if (failures <= 20)
            $display("FAIL  %s", message);
    endtask

    // reference loop and picker, one step per clock edge
    bit [69:0] word_at [0:15];
    int delta_at [0:15];
    int model_edge;
    int model_phase;
    int model_frequency;
    int model_start;
    bit [17:0] model_bits;
    int model_count;

    function automatic bit [69:0] word_of(int edge_index);
        if (edge_index < 1)
            return '0;
        return word_at[edge_index & 15];
    endfunction

    function automatic int delta_of(int edge_index);
        if (edge_index < 1)
            return 0;
        return delta_at[edge_index & 15];
    endfunction

    function automatic void model_reset();
        model_edge = 0;
        model_phase = 0;
        model_frequency = 0;
        model_start = 1;
        model_bits = '0;
        model_count = 0;
    endfunction

    // nudge is set when the edges sit on the sampling class and e is 0
    function automatic int detector(bit [69:0] word, bit previous, bit parity, int phase_class, output bit nudge);
        int vote [4];
        bit earlier;

        vote = '{0, 0, 0, 0};
        nudge = 1'b0;
        for (int i = 0; i < 70; i++) begin
            earlier = (i == 0) ? previous : word[i - 1];
            if (earlier != word[i])
                vote[(i + 2 * parity) % 4]++;
        end
        if (vote[(phase_class + 3) % 4] > vote[(phase_class + 1) % 4])
            return 1;
        if (vote[(phase_class + 3) % 4] < vote[(phase_class + 1) % 4])
            return -1;
        nudge = vote[phase_class] > vote[(phase_class + 2) % 4];
        return 0;
    endfunction

    // returns the phase step that goes to the picker
    function automatic int loop_update(inout int phase, inout int frequency_state, input int e, input bit nudge = 1'b0);
        int old_class;
        int new_class;

        old_class = phase >> 10;
        frequency_state = frequency_state + e;
        if (frequency_state > 255)
            frequency_state = 255;
        if (frequency_state < -255)
            frequency_state = -255;
        phase = (phase + frequency_state + 64 * e + (nudge ? 64 : 0)) & 4095;
        new_class = phase >> 10;
        if (new_class == ((old_class + 1) & 3))
            return 1;
        if (new_class == ((old_class + 3) & 3))
            return -1;
        if (new_class != old_class)
            $fatal(1, "model phase moved two classes");
        return 0;
    endfunction

    // word is the one loaded at this edge
    function automatic void model_step(bit [69:0] word);
        int measured;
        int e;
        bit nudge;
        int old_class;
        int start;
        bit [70:0] window;

        model_edge++;
        word_at[model_edge & 15] = word;

        measured = model_edge - LOOP_LATENCY + OFFSET_STAGES;
        delta_at[model_edge & 15] = 0;
        if (measured >= 1) begin
            old_class = model_phase >> 10;
            e = detector(word_of(measured), word_of(measured - 1)[69], measured[0], old_class, nudge);
            delta_at[measured & 15] = loop_update(model_phase, model_frequency, e, nudge);
        end

        // bits leaving now were picked at the previous edge
        start = model_start;
        window = {word_of(model_edge - 1 - PICK_DELAY), word_of(model_edge - 2 - PICK_DELAY)[69]};
        model_count = (start <= 2) ? 18 : 17;
        model_bits = '0;
        for (int j = 0; j < model_count; j++)
            model_bits[j] = window[start + 4 * j];
        model_start = start + ((start <= 2) ? 2 : -2) + delta_of(model_edge - LOOP_LATENCY);
    endfunction

    // transmitted stream
    bit sent [0:MAX_BITS - 1];
    bit recovered [0:MAX_BITS - 1];
    longint bit_period;
    longint origin;
    longint next_boundary;
    longint jitter_limit;
    int current_bit;
    longint stream_sample;
    int recovered_count;

    function automatic longint jitter_draw();
        if (jitter_limit == 0)
            return 0;
        return longint'($urandom_range(0, 2 * 32'(jitter_limit))) - jitter_limit;
    endfunction

    // first_edge is the time of the first bit edge in samples after the first sample, or negative for a random one
    function automatic void stream_start(real ppm, real jitter_samples, real first_edge = -1.0);
        bit_period = longint'(4.0 * real'(UNIT) / (1.0 + ppm * 1.0e-6));
        jitter_limit = longint'(jitter_samples * real'(UNIT));
        if (first_edge < 0.0)
            origin = -longint'($urandom_range(0, 32'(bit_period - 1)));
        else
            origin = longint'(first_edge * real'(UNIT)) - bit_period;
        current_bit = 0;
        sent[0] = 1'($urandom);
        next_boundary = origin + bit_period + jitter_draw();
        stream_sample = 0;
    endfunction

    // every later edge moves by the given samples
    function automatic void stream_jump(real samples);
        origin += longint'(samples * real'(UNIT));
        next_boundary += longint'(samples * real'(UNIT));
    endfunction

    function automatic bit [69:0] stream_word();
        bit [69:0] word;
        longint now;

        for (int i = 0; i < 70; i++) begin
            now = stream_sample * UNIT;
            while (now >= next_boundary) begin
                current_bit++;
                sent[current_bit] = 1'($urandom);
                next_boundary = origin + longint'(current_bit) * bit_period + bit_period + jitter_draw();
            end
            word[i] = sent[current_bit];
            stream_sample++;
        end
        return word;
    endfunction

    // one edge: drive, clock, compare outputs with the model
    task automatic cycle(input bit [69:0] word);
        sample = word;
        @(posedge clk);
        model_step(word);
        @(negedge clk);
        if (bit_count != 5'(model_count) || bits != model_bits)
            fail($sformatf("edge %0d bits %h count %0d, model %h count %0d", model_edge, bits, bit_count, model_bits, model_count));
        if (frequency_now() != model_frequency)
            fail($sformatf("edge %0d frequency %0d, model %0d", model_edge, frequency_now(), model_frequency));
        if (bit_count != 5'd17 && bit_count != 5'd18)
            fail($sformatf("edge %0d bit count %0d", model_edge, bit_count));
        for (int j = 0; j < 18; j++)
            if (j < int'(bit_count)) begin
                recovered[recovered_count] = bits[j];
                recovered_count++;
            end
    endtask

    task automatic restart_with_clear(input int cycles);
        @(negedge clk);
        clear = 1'b1;
        repeat (cycles) begin
            sample = 70'($urandom) ^ {38'($urandom), 32'($urandom)};
            @(negedge clk);
            if (bit_count != 5'd0 || frequency != 9'd0 || bits != 18'd0)
                fail("outputs not cleared during clear");
        end
        clear = 1'b0;
        model_reset();
        recovered_count = 0;
    endtask

    // loop latency from one word with a single phase error
    task automatic measure_latency();
        bit [69:0] event_word;
        bit level;
        int parity;
        int event_edge;
        int updated_edge;
        int expected_start;
        int observed_start;

        $display("latency: stages %0d vote, %0d compare, %0d loop, %0d offset, total %0d edges (limit %0d)",
                 VOTE_STAGES, COMPARE_STAGES, LOOP_STAGES, OFFSET_STAGES, LOOP_LATENCY, LATENCY_LIMIT);
        if (LOOP_LATENCY > LATENCY_LIMIT)
            fail("pipeline count exceeds the five-cycle loop");

        repeat (20)
            cycle('0);

        // edges only in class 1, which is phi + 1 at reset, so e = -1 and phi steps back
        parity = (model_edge + 1) & 1;
        level = 1'b0;
        for (int i = 0; i < 70; i++) begin
            if (((i + 2 * parity) % 4) == 1)
                level = ~level;
            event_word[i] = level;
        end
        cycle(event_word);
        event_edge = model_edge;
        if (dut.sample_word != event_word)
            fail("input register does not hold the event word after its edge");

        updated_edge = -1;
        expected_start = int'(dut.u_bit_picker.pick_start);
        for (int n = 1; n <= 10; n++) begin
            expected_start = expected_start + ((expected_start <= 2) ? 2 : -2);
            cycle({70{level}});
            observed_start = int'(dut.u_bit_picker.pick_start);
            if (observed_start != expected_start && updated_edge < 0) begin
                updated_edge = model_edge;
                if (observed_start != expected_start - 1)
                    fail($sformatf("offset moved by %0d, expected -1", observed_start - expected_start));
                expected_start = observed_start;
            end
        end
        if (updated_edge < 0)
            fail("phase error never reached the picker offset");
        else begin
            $display("latency: input register loaded at edge %0d, picker offset updated at edge %0d, %0d cycles",
                     event_edge, updated_edge, updated_edge - event_edge);
            if (updated_edge - event_edge > LATENCY_LIMIT)
                fail("picker update later than five cycles");
        end
    endtask

    // bit alignment of the recovered stream against the sent one, or -1000 when none is found
    function automatic int stream_alignment();
        int agreeing;

        for (int s = -300; s <= 300; s++) begin
            agreeing = 0;
            for (int x = recovered_count - ALIGN_BITS; x < recovered_count; x++)
                if (x + s >= 0 && x + s <= current_bit && recovered[x] == sent[x + s])
                    agreeing++;
            if (agreeing == ALIGN_BITS)
                return s;
        end
        return -1000;
    endfunction

    // every recovered bit after lock against the sent stream, so a slip shows up as errors
    task automatic check_stream(input string label, input int cycles, input real ppm);
        int shift;
        int errors;
        int first_error;
        int first_checked;
        int checked;
        longint frequency_sum;
        int frequency_low;
        int frequency_high;
        real frequency_mean;
        real frequency_ideal;

        shift = stream_alignment();
        if (shift == -1000) begin
            fail($sformatf("%s: no lock after the warm-up", label));
            return;
        end

        first_checked = recovered_count - ALIGN_BITS;
        checked = first_checked;
        errors = 0;
        first_error = -1;
        frequency_sum = 0;
        frequency_low = 255;
        frequency_high = -255;
        for (int n = 0; n < cycles; n++) begin
            cycle(stream_word());
            frequency_sum += longint'(frequency_now());
            if (frequency_now() < frequency_low)
                frequency_low = frequency_now();
            if (frequency_now() > frequency_high)
                frequency_high = frequency_now();
            for (; checked < recovered_count; checked++)
                if (checked + shift > current_bit)
                    break;
                else if (recovered[checked] != sent[checked + shift]) begin
                    if (errors == 0)
                        first_error = model_edge;
                    errors++;
                end
        end
        frequency_mean = real'(frequency_sum) / cycles;
        frequency_ideal = -ppm * 1.0e-6 * 70.0 * 1024.0;
        $display("%s: %0d bits checked over %0d cycles, %0d errors, frequency mean %0.1f (ideal %0.1f), range %0d to %0d",
                 label, checked - first_checked, cycles, errors, frequency_mean, frequency_ideal, frequency_low, frequency_high);
        if (frequency_mean > frequency_ideal + FREQUENCY_TOLERANCE || frequency_mean < frequency_ideal - FREQUENCY_TOLERANCE)
            fail($sformatf("%s: frequency mean %0.1f, ideal %0.1f", label, frequency_mean, frequency_ideal));
        if (errors != 0)
            fail($sformatf("%s: %0d bit errors or slips after lock, the first at edge %0d", label, errors, first_error));
        if (checked - first_checked < cycles * 17)
            fail($sformatf("%s: only %0d bits checked", label, checked - first_checked));
    endtask

    // recovery at a frequency offset from a random phase
    task automatic run_offset(input real ppm, input real jitter_samples);
        stream_start(ppm, jitter_samples);
        repeat (WARM_CYCLES)
            cycle(stream_word());
        check_stream($sformatf("offset %0.0f ppm, jitter %0.2f sample", ppm, jitter_samples), CHECK_CYCLES, ppm);
    endtask

    // edges that start near a sample instant and drift slowly across it while the loop dithers
    task automatic run_drift(input real ppm, input real first_edge, input int cycles);
        stream_start(ppm, 0.0, first_edge);
        repeat (WARM_CYCLES)
            cycle(stream_word());
        check_stream($sformatf("drift %0.0f ppm, first edge at %0.3f sample", ppm, first_edge), cycles, ppm);
    endtask

    // the jump itself may take a bit twice or skip one, so the stream is aligned again after it
    task automatic run_jump(input real ppm, input real first_edge, input int cycles);
        stream_start(ppm, 0.0, first_edge);
        repeat (WARM_CYCLES)
            cycle(stream_word());
        stream_jump(2.0);
        repeat (JUMP_SETTLE_CYCLES)
            cycle(stream_word());
        check_stream($sformatf("jump of 2 samples at %0.0f ppm, first edge at %0.3f sample", ppm, first_edge), cycles, ppm);
    endtask

    // random words leave the frequency wherever its random walk ends, and a detector with
    // a bias on random edges would hold it at its limit
    task automatic run_after_noise(input real ppm, input int noise_cycles);
        int frequency_after_noise;

        repeat (noise_cycles)
            cycle(70'($urandom) ^ {38'($urandom), 32'($urandom)});
        frequency_after_noise = frequency_now();
        stream_start(ppm, 0.0);
        recovered_count = 0;
        repeat (PULL_IN_CYCLES)
            cycle(stream_word());
        check_stream($sformatf("%0.0f ppm after %0d cycles of noise (frequency %0d)", ppm, noise_cycles, frequency_after_noise),
                     CHECK_CYCLES, ppm);
    endtask

    // words with every edge in one detector class drive the frequency into its limit, and a
    // copy of the loop without pipeline delay gives the class that each word is measured at
    task automatic run_saturation(input int direction);
        int phase_ahead;
        int frequency_ahead;
        int target_class;
        int parity;
        int at_limit;
        bit level;
        bit [69:0] word;

        phase_ahead = 0;
        frequency_ahead = 0;
        level = 1'b0;
        at_limit = 0;
        for (int n = 0; n < 600; n++) begin
            parity = (model_edge + 1) & 1;
            target_class = ((phase_ahead >> 10) + (direction > 0 ? 3 : 1)) & 3;
            for (int i = 0; i < 70; i++) begin
                if (((i + 2 * parity) % 4) == target_class)
                    level = ~level;
                word[i] = level;
            end
            void'(loop_update(phase_ahead, frequency_ahead, direction));
            cycle(word);
            if (frequency_now() == 255 * direction)
                at_limit++;
        end
        $display("saturation %0d: frequency %0d, at its limit for %0d of 600 cycles", direction, frequency_now(), at_limit);
        if (at_limit < 600 - 255 - LOOP_LATENCY)
            fail($sformatf("frequency did not hold its limit for direction %0d", direction));
    endtask

    initial begin
        int seed;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        model_reset();
        recovered_count = 0;

        repeat (3)
            @(negedge clk);
        if (bit_count != 5'd0 || frequency != 9'd0)
            fail("outputs not zero in reset");
        rst_n = 1'b1;

        measure_latency();

        restart_with_clear(4);
        run_offset(0.0, 0.0);
        restart_with_clear(3);
        run_offset(300.0, 0.0);
        restart_with_clear(3);
        run_offset(-300.0, 0.0);
        restart_with_clear(3);
        run_offset(300.0, 0.3);
        restart_with_clear(3);
        run_offset(-300.0, 0.3);
        restart_with_clear(3);
        run_offset(0.0, 0.3);

        // edges at each class boundary, two of which are word boundaries, at 0 ppm and
        // drifting across it from a quarter sample away at small offsets
        foreach (still_offsets[k])
            for (int boundary = 1; boundary <= 4; boundary++) begin
                restart_with_clear(3);
                run_drift(0.0, real'(boundary) + still_offsets[k], STILL_CYCLES);
            end
        foreach (drift_offsets[k])
            for (int boundary = 1; boundary <= 4; boundary++) begin
                restart_with_clear(3);
                run_drift(drift_offsets[k], real'(boundary) + drift_lead(drift_offsets[k]), drift_cycles(drift_offsets[k]));
            end

        // a half-bit jump puts the edges on the sampling class, 1 or 3, whose boundaries
        // never meet a word boundary
        foreach (jump_offsets[k])
            for (int locked_edge = 0; locked_edge < 2; locked_edge++) begin
                restart_with_clear(3);
                run_jump(jump_offsets[k], 0.5 + 2.0 * real'(locked_edge), drift_cycles(jump_offsets[k]));
            end

        // noise, then a clean stream
        foreach (noise_offsets[k]) begin
            restart_with_clear(3);
            run_after_noise(noise_offsets[k], NOISE_CYCLES);
        end

        restart_with_clear(3);
        run_saturation(1);
        restart_with_clear(3);
        run_saturation(-1);

        if (failures == 0) begin
            $display("PASS cdr_tb (seed %0d)", seed);
            $finish;
        end else begin
            $display("FAIL cdr_tb: %0d failures (seed %0d)", failures, seed);
            $fatal(1);
        end
    end

endmodule
