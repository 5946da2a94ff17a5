`timescale 1ps/1ps

module frame_gearbox_tb;

    localparam int HALF_LOW = 4347;
    localparam int HALF_HIGH = 4348;
    localparam int FRAMES = 1700;
    localparam int MAX_BITS = FRAMES * 36 + 64;
    localparam int RELOCK_CYCLES = 250;

    // frame events
    localparam int THREE_BAD = 200;
    localparam int FOUR_BAD = 300;
    localparam int DROPPED_BIT = 400;
    localparam int EXTRA_BIT = 550;
    localparam int SCATTERED_BAD = 650;
    localparam int CLEAR_FRAME = 800;
    localparam int CODE_BAD_LOCKED = 960;
    localparam int FIRST_LOSS = 1000;
    localparam int REPEAT_LOSS = 1040;
    localparam int REPEAT_LENGTH = 12;
    localparam int FLAG_ERROR = 1100;
    localparam int PARITY_ERROR = 1200;
    localparam int DOUBLE_ERROR = 1300;
    localparam int WALK_LOW = 1400;
    localparam int WALK_HIGH = 1440;
    localparam int BLANK_CLEAR = 1500;
    localparam int BLANK_LENGTH = 100;

    // hunt resumes 4 frames after a loss, and a code error comes 4 frames into it
    localparam int HUNT_ERROR = 8;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic clear = 1'b0;
    logic [17:0] bits = '0;
    logic [4:0] bit_count = '0;
    wire [34:0] frame;
    wire frame_valid;
    wire locked;
    wire lock_lost;

    frame_gearbox dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .scan_enable (1'b0),
        .bits        (bits),
        .bit_count   (bit_count),
        .frame       (frame),
        .frame_valid (frame_valid),
        .locked      (locked),
        .lock_lost   (lock_lost)
    );

    always begin
        #HALF_LOW clk = 1'b1;
        #HALF_HIGH clk = 1'b0;
    end

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 20)
            $display("FAIL  %s", message);
    endtask

    // camera encoding, code word and dc balance
    function automatic bit [31:0] hamming_encode(bit [25:0] data);
        bit [31:0] code;
        int next;

        code = '0;
        next = 0;
        for (int p = 1; p < 32; p++)
            if ((p & (p - 1)) != 0) begin
                code[p] = data[next];
                next++;
            end
        for (int j = 0; j < 5; j++)
            for (int p = 1; p < 32; p++)
                if (((p >> j) & 1) == 1 && p != (1 << j))
                    code[1 << j] ^= code[p];
        code[0] = ^code[31:1];
        return code;
    endfunction

    function automatic bit [34:0] encode_frame(bit [25:0] data, bit flag);
        bit [31:0] code;

        code = hamming_encode(data);
        if (flag)
            code[31:2] = ~code[31:2];
        return {1'b0, code, flag, 1'b1};
    endfunction

    int running_disparity = 0;

    function automatic bit [34:0] camera_frame(bit [25:0] data);
        bit [34:0] value;
        bit [31:0] code;
        int word_disparity;
        bit flag;

        code = hamming_encode(data);
        word_disparity = 2 * $countones(code[31:2]) - 30;
        flag = word_disparity != 0 && running_disparity != 0 && ((word_disparity > 0) == (running_disparity > 0));
        value = encode_frame(data, flag);
        running_disparity += 2 * $countones(value[33:1]) - 33;
        return value;
    endfunction

    // stream of frames, with the frame index at each frame start
    bit stream [0:MAX_BITS - 1];
    int frame_at [0:MAX_BITS - 1];
    int frame_start [0:FRAMES - 1];
    bit [34:0] frame_sent [0:FRAMES - 1];
    bit [25:0] data_sent [0:FRAMES - 1];
    bit [11:0] blank_pixel;
    int stream_length;

    function automatic bit in_section(int f, int first, int length);
        return f >= first && f < first + length;
    endfunction

    function automatic bit signature_recent(bit [25:0] data, int f);
        for (int back = 1; back <= 3 && back <= f; back++)
            if (data_signature(data) == data_signature(data_sent[f - back]))
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void build_stream(int skipped);
        bit [34:0] value;
        bit [25:0] data;
        int length;
        int first_bit;

        stream_length = 0;
        running_disparity = 0;
        blank_pixel = 12'($urandom);
        for (int p = 0; p < MAX_BITS; p++)
            frame_at[p] = -1;
        for (int f = 0; f < FRAMES; f++) begin
            // data changes from frame to frame except in the repeated sections, and its signature differs from
            // those of the three frames before it, so that every frame counts in hunt
            do
                data = 26'($urandom);
            while (f > 0 && (signature_recent(data, f) || data == {2'b00, blank_pixel, blank_pixel}));
            if (in_section(f, REPEAT_LOSS + 4, REPEAT_LENGTH))
                data = data_sent[FIRST_LOSS + 4 + 15];
            if (in_section(f, BLANK_CLEAR, BLANK_LENGTH))
                data = {2'b00, blank_pixel, blank_pixel};
            if (in_section(f, WALK_LOW + 5, 15))
                data = data_sent[f - 1] ^ (26'd1 << (f - WALK_LOW - 5));
            if (in_section(f, WALK_HIGH + 5, 15))
                data = data_sent[f - 1] ^ (26'd1 << (f - WALK_HIGH - 5 + 11));
            data_sent[f] = data;

            // the repeated word after a loss alternates its flag, which the gearbox undoes
            if (in_section(f, REPEAT_LOSS + 4, REPEAT_LENGTH))
                value = encode_frame(data, 1'((f - REPEAT_LOSS) % 2));
            else
                value = camera_frame(data);

            if (f >= THREE_BAD && f < THREE_BAD + 3)
                value[0] = 1'b0;
            if (f >= FOUR_BAD && f < FOUR_BAD + 4)
                value[34] = 1'b1;
            if (f == SCATTERED_BAD || f == SCATTERED_BAD + 2 || f == SCATTERED_BAD + 4 || f == SCATTERED_BAD + 6)
                value[0] = 1'b0;
            if (in_section(f, FIRST_LOSS, 4) || in_section(f, REPEAT_LOSS, 4) || in_section(f, FLAG_ERROR, 4)
                    || in_section(f, PARITY_ERROR, 4) || in_section(f, DOUBLE_ERROR, 4)
                    || in_section(f, WALK_LOW, 4) || in_section(f, WALK_HIGH, 4))
                value[34] = 1'b1;

            // code errors with both clock bits right
            if (f == FLAG_ERROR + HUNT_ERROR)
                value[1] = ~value[1];
            if (f == PARITY_ERROR + HUNT_ERROR)
                value[2] = ~value[2];
            if (f == DOUBLE_ERROR + HUNT_ERROR || in_section(f, CODE_BAD_LOCKED, 6)) begin
                first_bit = $urandom_range(2, 32);
                value[first_bit] = ~value[first_bit];
                value[$urandom_range(first_bit + 1, 33)] ^= 1'b1;
            end
            frame_sent[f] = value;
            frame_start[f] = stream_length - skipped;
            if (stream_length >= skipped)
                frame_at[stream_length - skipped] = f;
            length = (f == DROPPED_BIT) ? 34 : 35;
            for (int b = 0; b < length; b++) begin
                if (stream_length >= skipped)
                    stream[stream_length - skipped] = value[(f == DROPPED_BIT && b >= 17) ? b + 1 : b];
                stream_length++;
            end
            if (f == EXTRA_BIT) begin
                if (stream_length >= skipped)
                    stream[stream_length - skipped] = 1'($urandom);
                stream_length++;
            end
        end
        stream_length = stream_length - skipped;
    endfunction

    function automatic bit [34:0] stream_slice(int position);
        bit [34:0] value;

        for (int b = 0; b < 35; b++)
            value[b] = stream[position + b];
        return value;
    endfunction

    int read_position;
    int cycle_count;
    int last_position;
    int delivered;
    int losses;
    int lock_cycle;
    int loss_cycle;
    int lock_count;
    bit locked_before;
    bit [34:0] frame_before = '0;
    int first_after_lock [0:15];
    int last_before_loss [0:15];

    // one cycle: drive a chunk of 17 or 18 bits, check outputs after the edge
    task automatic cycle();
        int count;
        bit [17:0] chunk;

        count = ($urandom_range(0, 1) == 1) ? 18 : 17;
        chunk = 18'($urandom);
        for (int j = 0; j < count; j++)
            chunk[j] = stream[read_position + j];
        read_position += count;
        bits = chunk;
        bit_count = 5'(count);
        @(negedge clk);
        cycle_count++;
        check_outputs();
        check_events();
    endtask

    task automatic check_outputs();
        int position;
        int f;

        if (frame_valid && !locked)
            fail($sformatf("cycle %0d: frame delivered while not locked", cycle_count));
        if (lock_lost && (locked || !locked_before))
            fail($sformatf("cycle %0d: lock_lost without a fall of locked", cycle_count));
        if (locked && !locked_before) begin
            lock_cycle = cycle_count;
            last_position = -1;
            if (lock_count < 16)
                first_after_lock[lock_count] = -1;
            lock_count++;
        end
        if (!locked && locked_before) begin
            if (!lock_lost && !clear)
                fail($sformatf("cycle %0d: lock fell without lock_lost", cycle_count));
            loss_cycle = cycle_count;
        end
        if (lock_lost) begin
            if (losses < 16)
                last_before_loss[losses] = (last_position < 0) ? -1 : frame_at[last_position];
            losses++;
        end

        // the first frame of a lock sits on a frame start, later ones follow 35 bits apart
        if (frame_valid) begin
            delivered++;
            if (last_position < 0) begin
                position = -1;
                for (int p = read_position - 120; p < read_position; p++)
                    if (p >= 0 && frame_at[p] >= 0 && stream_slice(p) == frame)
                        position = p;
                if (position < 0)
                    fail($sformatf("cycle %0d: first frame after lock %h is not on a frame start", cycle_count, frame));
                else if (lock_count <= 16)
                    first_after_lock[lock_count - 1] = frame_at[position];
            end else begin
                position = last_position + 35;
                if (frame != stream_slice(position))
                    fail($sformatf("cycle %0d: frame %h, stream bits %0d on are %h", cycle_count, frame, position, stream_slice(position)));
            end
            last_position = position;
        end

        // the frame register holds between deliveries
        if (!frame_valid && frame != frame_before)
            fail($sformatf("cycle %0d: frame changed from %h to %h without a delivery", cycle_count, frame_before, frame));
        frame_before = frame;
        locked_before = locked;
    endtask

    // reference gearbox fed the same bits
    // it takes each frame as soon as its bits are there and the dut a cycle later, so the dut's events are
    // compared in order against the reference's, which are never behind them. A clear empties both
    import mookaite_model::*;

    gearbox_reference reference = new();
    int compared = 0;
    int compared_total = 0;
    int mismatches = 0;
    bit reference_locked = 1'b0;

    function automatic string describe_event(gearbox_event_kind_t kind, bit [34:0] value);
        case (kind)
            GEARBOX_LOCK: return "lock";
            GEARBOX_LOSS: return "loss of lock";
            default: return $sformatf("frame %h", value);
        endcase
    endfunction

    task automatic dut_event(gearbox_event_kind_t kind, bit [34:0] value);
        if (compared >= reference.events.size()) begin
            mismatches++;
            if (mismatches <= 5)
                fail($sformatf("cycle %0d: %s from the dut, none from the reference", cycle_count, describe_event(kind, value)));
        end else if (reference.events[compared].kind != kind
                     || (kind == GEARBOX_FRAME && reference.events[compared].frame != value)) begin
            mismatches++;
            if (mismatches <= 5)
                fail($sformatf("cycle %0d: event %0d is %s, reference %s", cycle_count, compared, describe_event(kind, value),
                               describe_event(reference.events[compared].kind, reference.events[compared].frame)));
        end
        compared++;
        compared_total++;
    endtask

    // the bits of the edge just past, then the dut's outputs after it
    task automatic check_events();
        reference.add_bits(bits, int'(bit_count));
        if (locked && !reference_locked)
            dut_event(GEARBOX_LOCK, '0);
        if (frame_valid)
            dut_event(GEARBOX_FRAME, frame);
        if (lock_lost)
            dut_event(GEARBOX_LOSS, '0);
        reference_locked = locked;
    endtask

    task automatic compare_event_counts(input string when);
        if (compared != reference.events.size())
            fail($sformatf("%s: %0d events from the dut, %0d from the reference", when, compared, reference.events.size()));
    endtask

    always @(posedge clk)
        if (clear) begin
            compare_event_counts("at a clear");
            reference.clear();
            compared = 0;
            reference_locked = 1'b0;
        end

    // blanking values
    // every pixel value repeated in both pixels with both valids low, at three bit phases and three starting
    // disparities. A repeated word never gives lock, though many of them pass both checks at a wrong
    // alignment, and once the data changes the gearbox must lock on the frames' own alignment
    localparam int BLANK_FRAMES = 64;
    localparam int CHANGED_FRAMES = 60;
    localparam int SWEEP_BITS = (BLANK_FRAMES + CHANGED_FRAMES) * 35;
    localparam int REFERENCE_EVERY = 8;

    bit sweep_stream [0:SWEEP_BITS - 1];
    bit [34:0] sweep_changed [0:CHANGED_FRAMES - 1];

    function automatic int changed_index(bit [34:0] value);
        for (int f = 0; f < CHANGED_FRAMES; f++)
            if (sweep_changed[f] == value)
                return f;
        return -1;
    endfunction

    function automatic bit blanking_data(bit [25:0] data, bit [25:0] words[$]);
        foreach (words[i])
            if (words[i] == data)
                return 1'b1;
        return 1'b0;
    endfunction

    // The blanking repeats one word or a sequence of them, which counts each of its words once at the frames' own
    // alignment. early: lock before the changed frames could complete the 16; wrong: the first frame of that lock
    // does not hold blanking data; late: no lock on the changed frames, or a lock off their alignment
    task automatic sweep_trial(input bit [25:0] words[$], input int skipped, input int start_disparity,
                               input bit with_reference, output bit early, output bit wrong, output bit late);
        bit [34:0] sent;
        int disparity;
        int length;
        int position;
        int count;
        bit [17:0] chunk;
        bit locked_now;
        bit first_pending;
        bit early_pending;

        disparity = start_disparity;
        length = 0;
        for (int f = 0; f < BLANK_FRAMES; f++) begin
            sent = mookaite_model::encode_frame(words[f % words.size()], disparity);
            for (int b = 0; b < 35; b++)
                sweep_stream[length + b] = sent[b];
            length += 35;
        end
        for (int f = 0; f < CHANGED_FRAMES; f++) begin
            sweep_changed[f] = mookaite_model::encode_frame(26'($urandom), disparity);
            for (int b = 0; b < 35; b++)
                sweep_stream[length + b] = sweep_changed[f][b];
            length += 35;
        end

        clear = 1'b1;
        bits = '0;
        bit_count = 5'd0;
        @(negedge clk);
        clear = 1'b0;

        early = 1'b0;
        wrong = 1'b0;
        late = 1'b0;
        locked_now = 1'b0;
        first_pending = 1'b0;
        early_pending = 1'b0;
        position = skipped;
        while (position < length + 36) begin
            count = ($urandom_range(0, 1) == 1) ? 18 : 17;
            chunk = 18'($urandom);
            for (int j = 0; j < count; j++)
                chunk[j] = position + j < length ? sweep_stream[position + j] : 1'b0;
            if (position >= length)
                count = 0;
            position += count > 0 ? count : 18;
            bits = chunk;
            bit_count = 5'(count);
            if (with_reference)
                reference.add_bits(chunk, count);
            @(negedge clk);
            cycle_count++;

            if (with_reference) begin
                if (locked && !locked_now)
                    dut_event(GEARBOX_LOCK, '0);
                if (frame_valid)
                    dut_event(GEARBOX_FRAME, frame);
                if (lock_lost)
                    dut_event(GEARBOX_LOSS, '0);
            end
            if (locked && !locked_now) begin
                first_pending = 1'b1;
                early_pending = position < (BLANK_FRAMES + 16 - words.size()) * 35;
                early |= early_pending;
            end
            if (frame_valid && first_pending) begin
                first_pending = 1'b0;
                if (early_pending)
                    wrong |= !blanking_data(decode_frame(frame).data, words) || !clock_check(frame);
                else if (changed_index(frame) < 0)
                    late = 1'b1;
            end
            locked_now = locked;
        end
        if (!locked)
            late = 1'b1;
        if (with_reference)
            compare_event_counts($sformatf("blanking from %07h", words[0]));
    endtask

    task automatic blanking_sweep();
        int disparities [3];
        int trials;
        int early_count;
        int wrong_count;
        int late_count;
        int mismatches_before;
        bit early;
        bit wrong;
        bit late;
        string wrong_values;

        disparities = '{0, 20, -20};
        trials = 0;
        early_count = 0;
        wrong_count = 0;
        late_count = 0;
        wrong_values = "";
        mismatches_before = mismatches;
        for (int value = 0; value < 4096; value++) begin
            for (int k = 0; k < 3; k++) begin
                sweep_trial('{data_word(12'(value), 12'(value), 1'b0, 1'b0)}, (7 * value + 12 * k) % 35, disparities[k],
                            (value % REFERENCE_EVERY) == k, early, wrong, late);
                trials++;
                early_count += early;
                wrong_count += wrong;
                late_count += late;
                if (wrong && wrong_count <= 8)
                    wrong_values = {wrong_values, $sformatf(" %03h", value)};
                if (late && late_count <= 5)
                    fail($sformatf("blanking %03h, phase %0d, disparity %0d: no lock on the frames' alignment after the data changed",
                                   value, (7 * value + 12 * k) % 35, disparities[k]));
            end
        end
        $display("blanking: %0d trials, %0d locked on a repeated word, %0d of them at a wrong alignment, %0d without lock after the change, %0d reference mismatches",
                 trials, early_count, wrong_count, late_count, mismatches - mismatches_before);
        if (early_count != 0)
            fail($sformatf("blanking: %0d of %0d trials locked on a repeated word", early_count, trials));
        if (wrong_count != 0)
            fail($sformatf("blanking: %0d trials locked at a wrong alignment, values%s", wrong_count, wrong_values));
    endtask

    // blanking of two and three words
    // Every window at one wrong offset of each sequence passes both checks from its second repeat on, while the
    // data change from frame to frame. The values come from scripts/blanking_search.sh run with +seed=3 and
    // +seed=4, each with +pairs=16 +triples=3 +least_offset=5. Each sequence starts at its own alignment, one bit
    // after it, halfway to the wrong offset and at that offset, from each of the three starting disparities
    localparam int PAIRS = 32;
    localparam int TRIPLES = 6;

    localparam bit [25:0] PAIR_WORDS [PAIRS][2] = '{
        '{26'h0260EDA, 26'h0863027},
        '{26'h04C319E, 26'h0575C34},
        '{26'h0F12E94, 26'h0747D44},
        '{26'h016C2CB, 26'h0D816DF},
        '{26'h0788A9E, 26'h0E3ADB1},
        '{26'h02A4FCC, 26'h0E035A6},
        '{26'h0DB4264, 26'h03CCD54},
        '{26'h00ED352, 26'h0618475},
        '{26'h0A25E22, 26'h029B164},
        '{26'h01486BC, 26'h0D8ACE8},
        '{26'h04ADA2A, 26'h06A89C6},
        '{26'h0AFECD3, 26'h0F6D2C7},
        '{26'h0F0C3E5, 26'h0FEC0B2},
        '{26'h00A122F, 26'h01DC9A2},
        '{26'h048B04A, 26'h007989A},
        '{26'h0F20C75, 26'h01886F2},
        '{26'h006099C, 26'h000FAD1},
        '{26'h0A1F1B4, 26'h0F11512},
        '{26'h016AAE2, 26'h01B2CB4},
        '{26'h0CEB2AB, 26'h08F7A8A},
        '{26'h0B2B81E, 26'h0FC5A44},
        '{26'h03D3274, 26'h0771CB5},
        '{26'h09F0A37, 26'h07E792A},
        '{26'h03F0D54, 26'h0F1E912},
        '{26'h0DA1183, 26'h0D91254},
        '{26'h0648AB5, 26'h0123AFE},
        '{26'h0D419C4, 26'h0428A8A},
        '{26'h0B9FA5A, 26'h0F5F90D},
        '{26'h030A265, 26'h09210B3},
        '{26'h082D327, 26'h0E11AAF},
        '{26'h05BA2C8, 26'h03599A2},
        '{26'h0159453, 26'h0D8992C}
    };
    localparam int PAIR_OFFSETS [PAIRS] = '{
        9, 19, 8, 27, 19, 22, 8, 8, 8, 27, 16, 21, 8, 16, 19, 5,
        16, 8, 8, 16, 7, 8, 16, 8, 16, 16, 26, 16, 8, 19, 16, 27
    };

    localparam bit [25:0] TRIPLE_WORDS [TRIPLES][3] = '{
        '{26'h01BCADC, 26'h0E34A57, 26'h0673AAE},
        '{26'h0F355A3, 26'h0FC4F23, 26'h03F47D4},
        '{26'h0BB7A83, 26'h071EA36, 26'h0ACD26D},
        '{26'h06836AE, 26'h0F932E9, 26'h0547DE5},
        '{26'h04D4AEA, 26'h03582FE, 26'h09E226D},
        '{26'h0F5A237, 26'h05D725B, 26'h09CDA58}
    };
    localparam int TRIPLE_OFFSETS [TRIPLES] = '{16, 22, 16, 12, 16, 16};

    task automatic sequence_sweep(input int length);
        int disparities [3];
        int phases [4];
        int trials;
        int early_count;
        int wrong_count;
        int late_count;
        int mismatches_before;
        bit early;
        bit wrong;
        bit late;
        string name;
        string wrong_values;

        name = length == 2 ? "two-word blanking" : "three-word blanking";
        disparities = '{0, 20, -20};
        trials = 0;
        early_count = 0;
        wrong_count = 0;
        late_count = 0;
        wrong_values = "";
        mismatches_before = mismatches;
        for (int index = 0; index < (length == 2 ? PAIRS : TRIPLES); index++) begin
            bit [25:0] words[$];
            int offset;

            if (length == 2) begin
                words = '{PAIR_WORDS[index][0], PAIR_WORDS[index][1]};
                offset = PAIR_OFFSETS[index];
            end else begin
                words = '{TRIPLE_WORDS[index][0], TRIPLE_WORDS[index][1], TRIPLE_WORDS[index][2]};
                offset = TRIPLE_OFFSETS[index];
            end
            phases = '{0, 1, (offset + 1) / 2, offset};
            foreach (phases[p])
                foreach (disparities[k]) begin
                    sweep_trial(words, phases[p], disparities[k], 1'b1, early, wrong, late);
                    trials++;
                    early_count += early;
                    wrong_count += wrong;
                    late_count += late;
                    if (wrong && wrong_count <= 8)
                        wrong_values = {wrong_values, $sformatf(" %07h", words[0])};
                    if (late && late_count <= 5)
                        fail($sformatf("%s from %07h, phase %0d, disparity %0d: no lock on the frames' alignment after the data changed",
                                       name, words[0], phases[p], disparities[k]));
                end
        end
        $display("%s: %0d trials, %0d locked on a repeated sequence, %0d of them at a wrong alignment, %0d without lock after the change, %0d reference mismatches",
                 name, trials, early_count, wrong_count, late_count, mismatches - mismatches_before);
        if (early_count != 0)
            fail($sformatf("%s: %0d of %0d trials locked on a repeated sequence", name, early_count, trials));
        if (wrong_count != 0)
            fail($sformatf("%s: %0d trials locked at a wrong alignment, sequences from%s", name, wrong_count, wrong_values));
    endtask

    // A passing frame that is not counted still enters the history. From its own alignment, A B C A D B repeated
    // counts its 16th frame at frame 29 (from 1), so the first frame delivered is frame 30. A history of the
    // counted frames alone would lock at frame 23, a history of two frames earlier still, and a comparison with
    // the frame before alone at frame 16
    task automatic history_case();
        bit [25:0] letters[4];
        bit [25:0] words[$];
        bit [34:0] sent[$];
        int disparity;
        int length;
        int position;
        int count;
        int deliveries;
        bit [17:0] chunk;

        do
            foreach (letters[i])
                letters[i] = 26'($urandom);
        while (letters[0] == letters[1] || letters[0] == letters[2] || letters[0] == letters[3] || letters[1] == letters[2]
               || letters[1] == letters[3] || letters[2] == letters[3]);
        words = '{letters[0], letters[1], letters[2], letters[0], letters[3], letters[1]};
        disparity = 0;
        length = 0;
        for (int f = 0; f < 48; f++) begin
            sent.push_back(mookaite_model::encode_frame(words[f % 6], disparity));
            for (int b = 0; b < 35; b++)
                sweep_stream[length + b] = sent[f][b];
            length += 35;
        end

        clear = 1'b1;
        bits = '0;
        bit_count = 5'd0;
        @(negedge clk);
        clear = 1'b0;

        deliveries = 0;
        position = 0;
        while (position < length) begin
            count = ($urandom_range(0, 1) == 1) ? 18 : 17;
            if (position + count > length)
                count = length - position;
            chunk = 18'($urandom);
            for (int j = 0; j < count; j++)
                chunk[j] = sweep_stream[position + j];
            position += count;
            bits = chunk;
            bit_count = 5'(count);
            reference.add_bits(chunk, count);
            @(negedge clk);
            cycle_count++;
            if (locked && !reference_locked)
                dut_event(GEARBOX_LOCK, '0);
            if (frame_valid)
                dut_event(GEARBOX_FRAME, frame);
            if (lock_lost)
                dut_event(GEARBOX_LOSS, '0);
            reference_locked = locked;
            deliveries += frame_valid;
        end

        // frames of one word can be equal, so the first frame delivered is told by the count
        repeat (2) begin
            bits = '0;
            bit_count = 5'd0;
            @(negedge clk);
            if (frame_valid)
                dut_event(GEARBOX_FRAME, frame);
            deliveries += frame_valid;
        end
        compare_event_counts("history");
        if (!locked || deliveries != 19)
            fail($sformatf("history: A B C A D B repeated delivers %0d frames, expected the 19 from frame 29 (from 0)",
                           deliveries));
        else
            $display("history: A B C A D B repeated delivers from frame %0d (from 0)", sent.size() - deliveries);
    endtask

    task automatic run_until_frame(input int target);
        while (read_position < frame_start[target])
            cycle();
    endtask

    // the clear starts in a cycle without a delivery, so that only the clear loads the frame register
    task automatic clear_in_traffic();
        while (dut.fill >= 6'd35)
            cycle();
        clear = 1'b1;
        repeat (4) begin
            bits = 18'($urandom);
            bit_count = 5'd0;
            @(negedge clk);
            cycle_count++;
            if (locked || frame_valid || lock_lost || frame != '0)
                fail("outputs not cleared during clear");
            locked_before = locked;
            frame_before = frame;
        end
        clear = 1'b0;
    endtask

    // a loss at the right alignment, then a code error with both clock bits right in the hunt that follows
    // with the clock check alone the link would lock again delivering from frame first + 20
    // a clear adds a lock without a loss, so there are two more locks than losses
    task automatic code_error_in_hunt(input int first, input string kind, input int losses_after);
        int relock;

        run_until_frame(first + 6);
        relock = cycle_count;
        run_until_frame(first + 95);
        if (losses != losses_after || lock_count != losses_after + 2)
            fail($sformatf("%s in hunt: losses %0d, locks %0d", kind, losses, lock_count));
        else if (last_before_loss[losses_after - 1] != first + 2)
            fail($sformatf("%s in hunt: last frame delivered before the loss is %0d, expected %0d", kind, last_before_loss[losses_after - 1], first + 2));
        else if (first_after_lock[losses_after + 1] <= first + HUNT_ERROR + 16)
            fail($sformatf("%s in hunt: relock delivers from frame %0d, so the frame with the error did not slip", kind, first_after_lock[losses_after + 1]));
        else if (lock_cycle - relock > RELOCK_CYCLES)
            fail($sformatf("%s in hunt: relock too slow", kind));
        else
            $display("%s in hunt: error in frame %0d, relock at cycle %0d, delivering from frame %0d", kind, first + HUNT_ERROR, lock_cycle, first_after_lock[losses_after + 1]);
    endtask

    initial begin
        int seed;
        int skipped;
        int relock;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        skipped = $urandom_range(0, 34);
        build_stream(skipped);
        read_position = 0;
        cycle_count = 0;
        delivered = 0;
        losses = 0;
        lock_count = 0;
        locked_before = 1'b0;
        last_position = -1;

        repeat (3)
            @(negedge clk);
        rst_n = 1'b1;

        // hunt and first lock
        run_until_frame(THREE_BAD - 20);
        if (lock_count != 1)
            fail($sformatf("no lock from a random start of %0d bits (locks %0d)", skipped, lock_count));
        else
            $display("hunt: start %0d bits into a frame, lock after %0d cycles", skipped, lock_cycle);
        if (lock_cycle > RELOCK_CYCLES)
            fail($sformatf("first lock took %0d cycles", lock_cycle));

        // three bad frames in a row keep lock and are delivered
        run_until_frame(FOUR_BAD - 10);
        if (losses != 0 || lock_count != 1)
            fail($sformatf("three bad frames changed lock (losses %0d, locks %0d)", losses, lock_count));

        // four bad frames lose lock, and the same alignment relocks after 16 good frames
        run_until_frame(FOUR_BAD + 40);
        if (losses != 1)
            fail($sformatf("four bad frames gave %0d losses", losses));
        else if (last_before_loss[0] != FOUR_BAD + 2)
            fail($sformatf("last frame delivered before the loss is %0d, expected %0d", last_before_loss[0], FOUR_BAD + 2));
        if (lock_count != 2)
            fail("no relock after four bad frames");
        else if (first_after_lock[1] != FOUR_BAD + 4 + 16)
            fail($sformatf("first frame after relock is %0d, expected %0d", first_after_lock[1], FOUR_BAD + 4 + 16));
        else
            $display("loss: frames %0d to %0d bad, last delivered %0d, relock delivers from frame %0d", FOUR_BAD, FOUR_BAD + 3, last_before_loss[0], first_after_lock[1]);

        // a bit dropped on the line
        run_until_frame(DROPPED_BIT + 2);
        relock = cycle_count;
        run_until_frame(EXTRA_BIT - 10);
        if (losses != 2 || lock_count != 3)
            fail($sformatf("dropped bit: losses %0d, locks %0d", losses, lock_count));
        else begin
            $display("dropped bit: loss at cycle %0d, relock at cycle %0d, delivering from frame %0d", loss_cycle, lock_cycle, first_after_lock[2]);
            if (lock_cycle - relock > RELOCK_CYCLES)
                fail("relock after a dropped bit too slow");
        end

        // an extra bit on the line
        run_until_frame(EXTRA_BIT + 2);
        relock = cycle_count;
        run_until_frame(SCATTERED_BAD - 10);
        if (losses != 3 || lock_count != 4)
            fail($sformatf("extra bit: losses %0d, locks %0d", losses, lock_count));
        else begin
            $display("extra bit: loss at cycle %0d, relock at cycle %0d, delivering from frame %0d", loss_cycle, lock_cycle, first_after_lock[3]);
            if (lock_cycle - relock > RELOCK_CYCLES)
                fail("relock after an extra bit too slow");
        end

        // bad frames that are not consecutive never lose lock
        run_until_frame(CLEAR_FRAME);
        if (losses != 3 || lock_count != 4)
            fail($sformatf("scattered bad frames: losses %0d, locks %0d", losses, lock_count));

        // clear in mid-traffic, then lock again from scratch
        clear_in_traffic();
        relock = cycle_count;
        run_until_frame(CODE_BAD_LOCKED - 10);
        if (lock_count != 5)
            fail($sformatf("no lock after clear (locks %0d)", lock_count));
        else if (lock_cycle - relock > RELOCK_CYCLES)
            fail("lock after clear too slow");
        else
            $display("clear: lock again %0d cycles after release", lock_cycle - relock);
        if (losses != 3)
            fail($sformatf("%0d losses after clear, expected 3", losses));

        // code errors while locked are delivered and never lose lock
        run_until_frame(FIRST_LOSS - 10);
        if (losses != 3 || lock_count != 5)
            fail($sformatf("code errors while locked: losses %0d, locks %0d", losses, lock_count));

        // a loss at the right alignment relocks after 16 frames whose data change
        run_until_frame(REPEAT_LOSS - 10);
        if (losses != 4 || lock_count != 6)
            fail($sformatf("first loss: losses %0d, locks %0d", losses, lock_count));
        else if (first_after_lock[5] != FIRST_LOSS + 4 + 16)
            fail($sformatf("first frame after relock is %0d, expected %0d", first_after_lock[5], FIRST_LOSS + 4 + 16));

        // after the next loss one word repeats, with the data of the frame that gave the last lock and an alternating flag
        // only its first frame is counted, because the count is 0, and the rest neither count nor reset
        run_until_frame(FLAG_ERROR - 10);
        if (losses != 5 || lock_count != 7)
            fail($sformatf("repeated word: losses %0d, locks %0d", losses, lock_count));
        else if (first_after_lock[6] != REPEAT_LOSS + 4 + REPEAT_LENGTH + 15)
            fail($sformatf("repeated word: relock delivers from frame %0d, expected %0d", first_after_lock[6], REPEAT_LOSS + 4 + REPEAT_LENGTH + 15));
        else
            $display("repeated word: frames %0d to %0d, relock delivers from frame %0d", REPEAT_LOSS + 4, REPEAT_LOSS + 3 + REPEAT_LENGTH, first_after_lock[6]);

        // a frame that fails the code check in hunt slips the alignment
        code_error_in_hunt(FLAG_ERROR, "flag error", 6);
        code_error_in_hunt(PARITY_ERROR, "parity error", 7);
        code_error_in_hunt(DOUBLE_ERROR, "double error", 8);

        // after a loss, frames that each change one data bit are all counted, bits 0 to 14 in one hunt and 11 to 25 in the next
        run_until_frame(WALK_HIGH - 10);
        if (losses != 9 || lock_count != 11)
            fail($sformatf("data bits 0 to 14: losses %0d, locks %0d", losses, lock_count));
        else if (first_after_lock[10] != WALK_LOW + 4 + 16)
            fail($sformatf("data bits 0 to 14: relock delivers from frame %0d, expected %0d", first_after_lock[10], WALK_LOW + 4 + 16));
        run_until_frame(BLANK_CLEAR - 10);
        if (losses != 10 || lock_count != 12)
            fail($sformatf("data bits 11 to 25: losses %0d, locks %0d", losses, lock_count));
        else if (first_after_lock[11] != WALK_HIGH + 4 + 16)
            fail($sformatf("data bits 11 to 25: relock delivers from frame %0d, expected %0d", first_after_lock[11], WALK_HIGH + 4 + 16));

        // a blanking word repeated after a clear never locks, at any alignment
        // the clear comes inside the blanking, so that no other word reaches the gearbox before the data changes
        run_until_frame(BLANK_CLEAR + 1);
        clear_in_traffic();
        run_until_frame(BLANK_CLEAR + BLANK_LENGTH);
        relock = cycle_count;
        if (lock_count != 12)
            fail($sformatf("blanking word with pixels %h locked (locks %0d)", blank_pixel, lock_count));
        run_until_frame(FRAMES - 20);
        if (lock_count != 13)
            fail($sformatf("no lock after blanking (locks %0d)", lock_count));
        else if (first_after_lock[12] < BLANK_CLEAR + BLANK_LENGTH + 15)
            fail($sformatf("lock after blanking delivers from frame %0d, before 15 changed frames", first_after_lock[12]));
        else if (lock_cycle - relock > RELOCK_CYCLES)
            fail("lock after blanking too slow");
        else
            $display("blanking: pixels %h, lock %0d cycles after the data changes, delivering from frame %0d", blank_pixel, lock_cycle - relock, first_after_lock[12]);
        if (losses != 10)
            fail($sformatf("%0d losses in total, expected 10", losses));

        $display("%0d frames delivered over %0d cycles, %0d locks, %0d losses", delivered, cycle_count, lock_count, losses);
        bits = '0;
        bit_count = 5'd0;
        repeat (4) begin
            @(negedge clk);
            cycle_count++;
            check_outputs();
            check_events();
        end
        compare_event_counts("end of the stream");
        $display("%0d events compared with the reference gearbox, %0d differ", compared_total, mismatches);
        blanking_sweep();
        sequence_sweep(2);
        sequence_sweep(3);
        history_case();

        if (failures == 0) begin
            $display("PASS frame_gearbox_tb (seed %0d)", seed);
            $finish;
        end else begin
            $display("FAIL frame_gearbox_tb: %0d failures (seed %0d)", failures, seed);
            $fatal(1);
        end
    end

endmodule
