`timescale 1ns / 1ps

module line_buffer_tb;

    // clocks and resets
    logic word_clk = 1'b0;
    logic out_clk = 1'b0;
    logic rst_n = 1'b0;
    real  out_half_period = 5.0;
    bit   out_stopped = 1'b0;

    always #4.3475 word_clk = ~word_clk;

    initial begin
        #1.3;
        forever begin
            #(out_half_period);
            if (!out_stopped) begin
                out_clk = ~out_clk;
            end
        end
    end

    logic [1:0] word_reset_stages;
    logic [1:0] out_reset_stages;
    wire        word_rst_n = word_reset_stages[1];
    wire        out_rst_n = out_reset_stages[1];

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_reset_stages <= 2'b00;
        end else begin
            word_reset_stages <= {word_reset_stages[0], 1'b1};
        end
    end

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_reset_stages <= 2'b00;
        end else begin
            out_reset_stages <= {out_reset_stages[0], 1'b1};
        end
    end

    // decoded words into the writers
    logic  [3:0] word_valid = 4'd0;
    logic [11:0] pixel_first [4];
    logic [11:0] pixel_second [4];
    logic  [3:0] line_valid = 4'd0;
    logic  [3:0] frame_valid = 4'd0;
    logic  [3:0] word_error = 4'd0;
    logic  [3:0] lock_lost = 4'd0;

    // device under test
    wire   [3:0] ram_write;
    wire   [9:0] write_address [4];
    wire  [31:0] write_data [4];
    wire  [43:0] commit_gray;
    wire  [43:0] read_gray;
    logic [43:0] commit_gray_late = 44'd0;
    logic [43:0] read_gray_late = 44'd0;
    logic  [3:0] hold_request_late = 4'd0;
    logic  [3:0] hold_acknowledge_late = 4'd0;
    logic        output_reset_late = 1'b0;
    wire   [3:0] ram_read;
    wire  [39:0] read_address;
    wire [255:0] ram_data;
    wire   [3:0] hold_request;
    wire   [3:0] hold_acknowledge;
    wire   [3:0] link_clear;
    wire   [3:0] ring_hold;
    wire   [3:0] link_reset_done;
    wire   [3:0] output_reset_done;
    wire   [3:0] overflow;
    wire  [31:0] bus_data;
    wire         bus_valid;
    logic  [4:0] soft_reset;

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : lane
            wire [9:0] read_word = read_address[10*link +: 10];

            line_writer u_writer (
                .clk          (word_clk),
                .rst_n        (word_rst_n),
                .clear        (link_clear[link]),
                .scan_enable  (1'b0),
                .word_valid   (word_valid[link] & ~link_clear[link]),
                .pixel_first  (pixel_first[link]),
                .pixel_second (pixel_second[link]),
                .line_valid   (line_valid[link]),
                .frame_valid  (frame_valid[link]),
                .word_error   (word_error[link]),
                .lock_lost    (lock_lost[link] & ~link_clear[link]),
                .ram_write    (ram_write[link]),
                .ram_address  (write_address[link]),
                .ram_data     (write_data[link]),
                .commit_gray  (commit_gray[11*link +: 11]),
                .read_gray    (read_gray_late[11*link +: 11]),
                .ring_hold    (ring_hold[link]),
                .overflow     (overflow[link])
            );

            line_buffer_ram u_ram_low (
                .write_clk     (word_clk),
                .write_enable  (ram_write[link] & ~write_address[link][9]),
                .write_address (write_address[link][8:0]),
                .write_data    (write_data[link]),
                .read_clk      (out_clk),
                .read_enable   (ram_read[link] & ~read_word[9]),
                .read_address  (read_word[8:0]),
                .read_data     (ram_data[64*link +: 32])
            );

            line_buffer_ram u_ram_high (
                .write_clk     (word_clk),
                .write_enable  (ram_write[link] & write_address[link][9]),
                .write_address (write_address[link][8:0]),
                .write_data    (write_data[link]),
                .read_clk      (out_clk),
                .read_enable   (ram_read[link] & read_word[9]),
                .read_address  (read_word[8:0]),
                .read_data     (ram_data[64*link + 32 +: 32])
            );

            ring_reset_control u_control (
                .clk                  (word_clk),
                .rst_n                (word_rst_n),
                .link_reset_request   (soft_reset[link]),
                .output_reset_request (output_reset_late),
                .hold_acknowledge     (hold_acknowledge_late[link]),
                .hold_request         (hold_request[link]),
                .link_clear           (link_clear[link]),
                .ring_hold            (ring_hold[link]),
                .link_reset_done      (link_reset_done[link]),
                .output_reset_done    (output_reset_done[link])
            );
        end
    endgenerate

    output_arbiter u_arbiter (
        .clk                  (out_clk),
        .rst_n                (out_rst_n),
        .commit_gray          (commit_gray_late),
        .read_gray            (read_gray),
        .ram_read             (ram_read),
        .ram_address          (read_address),
        .ram_data             (ram_data),
        .hold_request         (hold_request_late),
        .hold_acknowledge     (hold_acknowledge),
        .output_reset_request (output_reset_late),
        .bus_data             (bus_data),
        .bus_valid            (bus_valid)
    );

    // crossing skew
    // every bit of every crossing arrives after its own random delay of up to 9.9 ns,
    // so a first synchronizer stage may catch it one edge early or late, and a pointer
    // that jumps shows values it never held, as it would on silicon
    function automatic realtime arrival_time(inout realtime last_arrival);
        realtime arrival = $realtime + real'($urandom_range(0, 9900)) / 1000.0;
        if (arrival <= last_arrival) begin
            arrival = last_arrival + 0.001;
        end
        last_arrival = arrival;
        return arrival - $realtime;
    endfunction

    realtime commit_arrival [44];
    realtime read_arrival [44];
    realtime hold_arrival [4];
    realtime acknowledge_arrival [4];
    realtime output_reset_arrival = 0.0;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 44; bit_index = bit_index + 1) begin : commit_skew
            initial commit_arrival[bit_index] = 0.0;
            always @(commit_gray[bit_index]) begin
                fork
                    begin
                        automatic logic value = commit_gray[bit_index];
                        #(arrival_time(commit_arrival[bit_index]));
                        commit_gray_late[bit_index] = value;
                    end
                join_none
            end
        end
        for (bit_index = 0; bit_index < 44; bit_index = bit_index + 1) begin : read_skew
            initial read_arrival[bit_index] = 0.0;
            always @(read_gray[bit_index]) begin
                fork
                    begin
                        automatic logic value = read_gray[bit_index];
                        #(arrival_time(read_arrival[bit_index]));
                        read_gray_late[bit_index] = value;
                    end
                join_none
            end
        end
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : handshake_skew
            initial hold_arrival[bit_index] = 0.0;
            initial acknowledge_arrival[bit_index] = 0.0;
            always @(hold_request[bit_index]) begin
                fork
                    begin
                        automatic logic value = hold_request[bit_index];
                        #(arrival_time(hold_arrival[bit_index]));
                        hold_request_late[bit_index] = value;
                    end
                join_none
            end
            always @(hold_acknowledge[bit_index]) begin
                fork
                    begin
                        automatic logic value = hold_acknowledge[bit_index];
                        #(arrival_time(acknowledge_arrival[bit_index]));
                        hold_acknowledge_late[bit_index] = value;
                    end
                join_none
            end
        end
    endgenerate

    always @(soft_reset[4]) begin
        fork
            begin
                automatic logic value = soft_reset[4];
                #(arrival_time(output_reset_arrival));
                output_reset_late = value;
            end
        join_none
    end

    // soft reset register as the register file keeps it
    logic [4:0] soft_reset_write = 5'd0;
    logic [3:0] output_done_seen;
    wire  [3:0] output_done_all = output_done_seen | output_reset_done;
    wire        output_reset_finished = soft_reset[4] & (&output_done_all);
    wire  [4:0] soft_reset_done = {output_reset_finished, link_reset_done & soft_reset[3:0]};

    always @(posedge word_clk or negedge word_rst_n) begin
        if (!word_rst_n) begin
            soft_reset <= 5'd0;
            output_done_seen <= 4'd0;
        end else begin
            soft_reset <= (soft_reset & ~soft_reset_done) | (soft_reset_write & ~soft_reset);
            if (!soft_reset[4] || output_reset_finished) begin
                output_done_seen <= 4'd0;
            end else begin
                output_done_seen <= output_done_all;
            end
        end
    end

    // failure bookkeeping
    int errors = 0;
    int phase_errors = 0;
    string phase_name = "startup";

    function automatic void fail(string message);
        errors++;
        phase_errors++;
        if (errors <= 20) begin
            $display("[%0t] FAIL %s: %s", $time, phase_name, message);
        end
    endfunction

    // expected ring entries
    class Entry;
        int kind;
        int line_number;
        bit frame_start;
        bit error;
        int count;
        int epoch;
        int unsigned pixels [$];
    endclass

    Entry expected [4][$];
    int   epoch [4];
    int   overflow_count [4];
    int   skipped [4];
    int   purged [4];
    int   released [4];
    int   delivered_lines [4];
    int   delivered_frame_ends [4];
    int   delivered_errors [4];
    int   cut_count = 0;

    // writer reference, sampled as the writer samples
    bit   model_previous_frame_valid [4];
    bit   model_in_frame [4];
    bit   model_in_line [4];
    int   model_line_count [4];
    bit   model_frame_error [4];
    int   model_frame_epoch [4];
    Entry model_line [4];
    bit   previous_ring_hold [4];

    function automatic void model_reset(int l);
        model_previous_frame_valid[l] = 1'b1;
        model_in_frame[l] = 1'b0;
        model_in_line[l] = 1'b0;
    endfunction

    function automatic void push_frame_end(int l, bit error_flag);
        Entry entry = new();
        entry.kind = 1;
        entry.line_number = model_line_count[l] % 4096;
        entry.frame_start = 1'b0;
        entry.error = error_flag;
        entry.count = 0;
        entry.epoch = model_frame_epoch[l];
        expected[l].push_back(entry);
    endfunction

    function automatic void close_line(int l, bit lock_loss);
        model_line[l].count = model_line[l].pixels.size();
        model_line[l].error = model_line[l].error | lock_loss;
        expected[l].push_back(model_line[l]);
        model_in_line[l] = 1'b0;
    endfunction

    function automatic void model_word(int l, bit lv, bit fv, bit err, int unsigned pixel_word);
        bit rise = fv & ~model_previous_frame_valid[l];
        model_previous_frame_valid[l] = fv;
        if (rise) begin
            model_in_frame[l] = 1'b1;
            model_line_count[l] = 0;
            model_frame_error[l] = 1'b0;
            model_frame_epoch[l] = epoch[l];
        end
        if (!model_in_frame[l]) begin
            return;
        end
        if (model_in_line[l] && !(lv && fv)) begin
            close_line(l, 1'b0);
        end
        if (!model_in_line[l] && lv && fv) begin
            model_line[l] = new();
            model_line[l].kind = 0;
            model_line[l].line_number = model_line_count[l] % 4096;
            model_line[l].frame_start = (model_line_count[l] == 0);
            model_line[l].error = err;
            model_line[l].epoch = model_frame_epoch[l];
            model_line[l].pixels.push_back(pixel_word);
            model_line_count[l]++;
            model_in_line[l] = 1'b1;
        end else if (model_in_line[l] && lv && fv) begin
            model_line[l].pixels.push_back(pixel_word);
            model_line[l].error = model_line[l].error | err;
        end else if (err) begin
            model_frame_error[l] = 1'b1;
        end
        if (!fv) begin
            push_frame_end(l, model_frame_error[l] | err);
            model_in_frame[l] = 1'b0;
        end
    endfunction

    function automatic void model_lock_loss(int l);
        if (model_in_line[l]) begin
            close_line(l, 1'b1);
        end
        if (model_in_frame[l]) begin
            push_frame_end(l, 1'b1);
        end
        model_reset(l);
    endfunction

    // both pointers are zero when the writer is released
    function automatic void ring_released(int l);
        int write_pointer;
        int read_pointer;
        case (l)
            0: begin
                write_pointer = int'(lane[0].u_writer.write_pointer);
                read_pointer = int'(lane[0].u_writer.read_pointer);
            end
            1: begin
                write_pointer = int'(lane[1].u_writer.write_pointer);
                read_pointer = int'(lane[1].u_writer.read_pointer);
            end
            2: begin
                write_pointer = int'(lane[2].u_writer.write_pointer);
                read_pointer = int'(lane[2].u_writer.read_pointer);
            end
            default: begin
                write_pointer = int'(lane[3].u_writer.write_pointer);
                read_pointer = int'(lane[3].u_writer.read_pointer);
            end
        endcase
        if (write_pointer != 0 || read_pointer != 0) begin
            fail($sformatf("link %0d released with write pointer %0d and read pointer %0d", l, write_pointer, read_pointer));
        end
        if (receiving && receive_link == l) begin
            fail($sformatf("link %0d released while its line is still on the bus", l));
        end
        purged[l] += expected[l].size();
        expected[l].delete();
        epoch[l]++;
        released[l]++;
    endfunction

    always @(posedge word_clk) begin
        for (int l = 0; l < 4; l++) begin
            if (!word_rst_n) begin
                model_reset(l);
                previous_ring_hold[l] = 1'b0;
            end else begin
                if (previous_ring_hold[l] && !ring_hold[l]) begin
                    ring_released(l);
                end
                previous_ring_hold[l] = ring_hold[l];
                if (overflow[l]) begin
                    overflow_count[l]++;
                end
                if (link_clear[l] || ring_hold[l]) begin
                    model_reset(l);
                end else if (lock_lost[l]) begin
                    model_lock_loss(l);
                end else if (word_valid[l]) begin
                    model_word(l, line_valid[l], frame_valid[l], word_error[l], {8'd0, pixel_second[l], pixel_first[l]});
                end
            end
        end
    end

    // pointer invariants
    // outside a ring hold a synchronized pointer only moves forward, and the read
    // pointer seen by a writer never passes its write pointer
    int  last_read_pointer [4];
    int  last_commit_count [4];
    bit  last_writer_held [4];
    bit  last_reader_held [4];

    function automatic int gray_decode(int gray);
        int binary = 0;
        for (int bit_position = 15; bit_position >= 0; bit_position--) begin
            binary |= (((binary >> (bit_position + 1)) ^ (gray >> bit_position)) & 1) << bit_position;
        end
        return binary;
    endfunction

    function automatic void writer_pointers(int l, output int write_pointer, output int read_pointer);
        case (l)
            0: begin
                write_pointer = int'(lane[0].u_writer.write_pointer);
                read_pointer = int'(lane[0].u_writer.read_pointer);
            end
            1: begin
                write_pointer = int'(lane[1].u_writer.write_pointer);
                read_pointer = int'(lane[1].u_writer.read_pointer);
            end
            2: begin
                write_pointer = int'(lane[2].u_writer.write_pointer);
                read_pointer = int'(lane[2].u_writer.read_pointer);
            end
            default: begin
                write_pointer = int'(lane[3].u_writer.write_pointer);
                read_pointer = int'(lane[3].u_writer.read_pointer);
            end
        endcase
    endfunction

    function automatic int reader_commit_count(int l);
        case (l)
            0: return gray_decode(int'(u_arbiter.reader[0].u_line_reader.commit_gray_sync));
            1: return gray_decode(int'(u_arbiter.reader[1].u_line_reader.commit_gray_sync));
            2: return gray_decode(int'(u_arbiter.reader[2].u_line_reader.commit_gray_sync));
            default: return gray_decode(int'(u_arbiter.reader[3].u_line_reader.commit_gray_sync));
        endcase
    endfunction

    always @(posedge word_clk) begin
        for (int l = 0; l < 4; l++) begin
            int write_pointer;
            int read_pointer;
            bit held = !word_rst_n || ring_hold[l];
            writer_pointers(l, write_pointer, read_pointer);
            if (!held && !last_writer_held[l]) begin
                if (((read_pointer - last_read_pointer[l]) & 2047) >= 1024) begin
                    fail($sformatf("link %0d writer saw its read pointer go back from %0d to %0d", l, last_read_pointer[l], read_pointer));
                end
                if (((write_pointer - read_pointer) & 2047) > 1024) begin
                    fail($sformatf("link %0d writer saw read pointer %0d past write pointer %0d", l, read_pointer, write_pointer));
                end
            end
            last_read_pointer[l] = read_pointer;
            last_writer_held[l] = held;
        end
    end

    always @(posedge out_clk) begin
        for (int l = 0; l < 4; l++) begin
            int commit_count = reader_commit_count(l);
            bit held = !out_rst_n || u_arbiter.hold_sync[l] || hold_acknowledge[l];
            if (!held && !last_reader_held[l] && ((commit_count - last_commit_count[l]) & 2047) >= 1024) begin
                fail($sformatf("link %0d reader saw its committed count go back from %0d to %0d", l, last_commit_count[l], commit_count));
            end
            last_commit_count[l] = commit_count;
            last_reader_held[l] = held;
        end
    end

    // bus monitor
    bit          receiving = 1'b0;
    int          receive_link;
    Entry        received;
    longint      out_cycle = 0;
    longint      tag_cycle;
    longint      line_tag_cycle [$];
    longint      line_end_cycle [$];
    bit          measure = 1'b0;

    function automatic int find_entry(int l, Entry entry, bit prefix);
        for (int index = 0; index < expected[l].size(); index++) begin
            Entry candidate = expected[l][index];
            bit same = (candidate.kind == entry.kind) && (candidate.line_number == entry.line_number)
                && (candidate.frame_start == entry.frame_start) && (candidate.error == entry.error)
                && (candidate.count == entry.count);
            if (same) begin
                for (int word = 0; word < entry.pixels.size(); word++) begin
                    if (word >= candidate.pixels.size() || candidate.pixels[word] != entry.pixels[word]) begin
                        same = 1'b0;
                        break;
                    end
                end
            end
            if (same && !prefix && candidate.pixels.size() != entry.pixels.size()) begin
                same = 1'b0;
            end
            if (same) begin
                return index;
            end
        end
        return -1;
    endfunction

    function automatic void accept_entry(int l, Entry entry, bit prefix);
        int index = find_entry(l, entry, prefix);
        if (index < 0) begin
            fail($sformatf("link %0d: %s entry (line %0d, %0d words, error %0d) matches nothing expected",
                l, entry.kind == 0 ? "line" : "frame end", entry.line_number, entry.pixels.size(), entry.error));
            return;
        end
        skipped[l] += index;
        if (entry.error) begin
            delivered_errors[l]++;
        end
        for (int drop = 0; drop <= index; drop++) begin
            void'(expected[l].pop_front());
        end
    endfunction

    always @(posedge out_clk) begin
        out_cycle++;
        if (!out_rst_n) begin
            receiving = 1'b0;
            if (bus_valid !== 1'b0 || bus_data !== 32'd0) begin
                fail("bus not idle in reset");
            end
        end else if (receiving) begin
            if (!bus_valid) begin
                fail($sformatf("gap inside a line of link %0d", receive_link));
                receiving = 1'b0;
            end else if (!bus_data[31]) begin
                received.pixels.push_back(bus_data);
                if (received.pixels.size() == received.count) begin
                    receiving = 1'b0;
                    accept_entry(receive_link, received, 1'b0);
                    delivered_lines[receive_link]++;
                    if (measure) begin
                        line_tag_cycle.push_back(tag_cycle);
                        line_end_cycle.push_back(out_cycle);
                    end
                end
            end else begin
                receiving = 1'b0;
                if (bus_data[30:29] != 2'd2 || bus_data[28:27] != receive_link[1:0]) begin
                    fail($sformatf("tag 0x%08x inside a line of link %0d", bus_data, receive_link));
                end else begin
                    if (!soft_reset[4]) begin
                        fail("line cut without an output-path reset");
                    end
                    if (bus_data[26] != received.frame_start || bus_data[25] != 1'b1 || bus_data[24] != 1'b0
                        || bus_data[23:12] != received.line_number[11:0] || bus_data[11:0] != 12'd0) begin
                        fail($sformatf("line-cut tag 0x%08x does not repeat its line", bus_data));
                    end
                    cut_count++;
                    accept_entry(receive_link, received, 1'b1);
                end
            end
        end else if (bus_valid) begin
            if (!bus_data[31]) begin
                fail($sformatf("pixel word 0x%08x outside a line", bus_data));
            end else if (bus_data[24] != 1'b0) begin
                fail($sformatf("tag 0x%08x has bit 24 set", bus_data));
            end else begin
                received = new();
                received.kind = int'(bus_data[30:29]);
                received.line_number = int'(bus_data[23:12]);
                received.frame_start = bus_data[26];
                received.error = bus_data[25];
                received.count = int'(bus_data[11:0]);
                receive_link = int'(bus_data[28:27]);
                if (received.kind == 0) begin
                    if (received.count == 0) begin
                        fail("line tag with no pixel words");
                    end else begin
                        receiving = 1'b1;
                        tag_cycle = out_cycle;
                    end
                end else if (received.kind == 1) begin
                    if (received.count != 0 || received.frame_start) begin
                        fail($sformatf("frame-end tag 0x%08x has line fields", bus_data));
                    end
                    accept_entry(receive_link, received, 1'b0);
                    delivered_frame_ends[receive_link]++;
                end else begin
                    fail($sformatf("tag 0x%08x outside a line", bus_data));
                end
            end
        end
    end

    // stimulus
    int gap_mode [4];
    bit last_gap_short [4];

    function automatic int next_gap(int l);
        int gap;
        case (gap_mode[l])
            0: gap = 2;
            1: gap = last_gap_short[l] ? 2 : 1;
            default: gap = last_gap_short[l] ? 2 + int'($urandom_range(0, 2)) : 1 + int'($urandom_range(0, 3));
        endcase
        last_gap_short[l] = (gap == 1);
        return gap;
    endfunction

    // a gap of 1 puts the next word in the next cycle, and the gearbox never gives three in a row
    task automatic drive_word(int l, bit lv, bit fv, bit err, int gap = 0);
        int cycles = (gap == 0) ? next_gap(l) : gap;
        if (gap != 0) begin
            last_gap_short[l] = (gap == 1);
        end
        @(negedge word_clk);
        word_valid[l] = 1'b1;
        line_valid[l] = lv;
        frame_valid[l] = fv;
        word_error[l] = err;
        pixel_first[l] = 12'($urandom);
        pixel_second[l] = 12'($urandom);
        repeat (cycles - 1) begin
            @(negedge word_clk);
            word_valid[l] = 1'b0;
        end
    endtask

    task automatic drive_idle(int l, int cycles);
        repeat (cycles) begin
            @(negedge word_clk);
            word_valid[l] = 1'b0;
            lock_lost[l] = 1'b0;
        end
    endtask

    task automatic drive_lock_loss(int l);
        @(negedge word_clk);
        word_valid[l] = 1'b0;
        lock_lost[l] = 1'b1;
        @(negedge word_clk);
        lock_lost[l] = 1'b0;
    endtask

    // errors only where line and frame valid repeat the previous word, as the decoder keeps them
    task automatic drive_blank(int l, bit fv, int words, int error_per_mille);
        for (int index = 0; index < words; index++) begin
            drive_word(l, 1'b0, fv, index > 0 && int'($urandom_range(0, 999)) < error_per_mille);
        end
    endtask

    task automatic drive_line(int l, int words, int error_per_mille);
        for (int index = 0; index < words; index++) begin
            drive_word(l, 1'b1, 1'b1, index > 0 && int'($urandom_range(0, 999)) < error_per_mille);
        end
    endtask

    task automatic drive_frame(int l, int lines, int words, int line_gap, int lead, int error_per_mille);
        if (lead > 0) begin
            drive_blank(l, 1'b1, lead, error_per_mille);
        end
        for (int line = 0; line < lines; line++) begin
            drive_line(l, words, error_per_mille);
            if (line < lines - 1) begin
                drive_blank(l, 1'b1, line_gap, error_per_mille);
            end
        end
    endtask

    task automatic random_frames(int l, int frames);
        for (int frame = 0; frame < frames; frame++) begin
            int lines = int'($urandom_range(0, 4));
            int words = int'($urandom_range(1, 60));
            drive_blank(l, 1'b0, int'($urandom_range(1, 20)), 20);
            drive_frame(l, lines, words, 3 * words + int'($urandom_range(0, 40)), int'($urandom_range(0, 3)), 20);
            drive_blank(l, 1'b1, int'($urandom_range(0, 2)), 20);
        end
        drive_blank(l, 1'b0, 4, 0);
        drive_idle(l, 2);
    endtask

    // a frame end that closes a line, and the next frame's line in the very next cycle
    task automatic back_to_back_frames(int l);
        drive_blank(l, 1'b0, 2, 0);
        drive_word(l, 1'b1, 1'b1, 1'b0, 2);
        drive_word(l, 1'b1, 1'b1, 1'b0, 1);
        drive_word(l, 1'b0, 1'b0, 1'b0, 1);
        drive_word(l, 1'b1, 1'b1, 1'b0, 2);
        drive_word(l, 1'b0, 1'b0, 1'b1, 1);
        drive_word(l, 1'b1, 1'b1, 1'b0, 2);
        drive_word(l, 1'b0, 1'b1, 1'b0, 1);
        drive_word(l, 1'b1, 1'b1, 1'b0, 2);
        drive_word(l, 1'b0, 1'b0, 1'b0, 2);
        drive_blank(l, 1'b0, 2, 0);
        drive_idle(l, 2);
    endtask

    task automatic lock_loss_frames(int l);
        drive_blank(l, 1'b0, 3, 0);
        drive_frame(l, 2, 20, 30, 1, 0);
        drive_blank(l, 1'b1, 5, 0);
        drive_line(l, 7, 0);
        drive_lock_loss(l);
        drive_idle(l, 30);
        drive_line(l, 10, 0);
        drive_blank(l, 1'b1, 5, 0);
        drive_blank(l, 1'b0, 5, 0);
        drive_frame(l, 1, 12, 30, 2, 0);
        drive_blank(l, 1'b1, 3, 0);
        drive_lock_loss(l);
        drive_idle(l, 30);
        drive_blank(l, 1'b0, 3, 0);
        drive_frame(l, 2, 9, 30, 0, 0);
        drive_blank(l, 1'b0, 3, 0);
        drive_idle(l, 2);
    endtask

    task automatic camera_frames(int l, int frames, int lines, int words, int line_gap);
        for (int frame = 0; frame < frames; frame++) begin
            drive_blank(l, 1'b0, 20, 0);
            drive_frame(l, lines, words, line_gap, 0, 0);
            drive_blank(l, 1'b1, line_gap, 0);
        end
        drive_blank(l, 1'b0, 4, 0);
        drive_idle(l, 2);
    endtask

    // phase control
    task automatic quiet_bus(int cycles);
        int idle = 0;
        while (idle < cycles) begin
            @(posedge out_clk);
            if (bus_valid || receiving) begin
                idle = 0;
            end else begin
                idle++;
            end
        end
    endtask

    task automatic start_phase(string name);
        phase_name = name;
        phase_errors = 0;
        cut_count = 0;
        for (int l = 0; l < 4; l++) begin
            overflow_count[l] = 0;
            skipped[l] = 0;
            purged[l] = 0;
            released[l] = 0;
            delivered_lines[l] = 0;
            delivered_frame_ends[l] = 0;
            delivered_errors[l] = 0;
            gap_mode[l] = 0;
        end
    endtask

    task automatic end_phase(bit overflow_expected);
        repeat (100) @(negedge word_clk);
        quiet_bus(400);
        for (int l = 0; l < 4; l++) begin
            skipped[l] += expected[l].size();
            expected[l].delete();
            if (overflow_expected) begin
                if (skipped[l] != overflow_count[l]) begin
                    fail($sformatf("link %0d lost %0d entries against %0d overflow events", l, skipped[l], overflow_count[l]));
                end
            end else if (skipped[l] != 0 || overflow_count[l] != 0) begin
                fail($sformatf("link %0d lost %0d entries with %0d overflow events", l, skipped[l], overflow_count[l]));
            end
            $display("  %-13s link %0d: %0d lines, %0d frame ends, %0d flagged, %0d overflow, %0d lost, %0d flushed",
                phase_name, l, delivered_lines[l], delivered_frame_ends[l], delivered_errors[l], overflow_count[l], skipped[l], purged[l]);
        end
        $display("%s %s", phase_errors == 0 ? "PASS" : "FAIL", phase_name);
    endtask

    task automatic request_soft_reset(int bit_index);
        @(negedge word_clk);
        soft_reset_write = 5'd1 << bit_index;
        @(negedge word_clk);
        soft_reset_write = 5'd0;
    endtask

    task automatic wait_soft_reset_clear();
        int cycles = 0;
        while (soft_reset != 5'd0 && cycles < 20000) begin
            @(negedge word_clk);
            cycles++;
        end
        if (soft_reset != 5'd0) begin
            fail("soft reset never completed");
        end
    endtask

    task automatic wait_line_on_bus(int l, int words_in);
        int cycles = 0;
        while (!(receiving && receive_link == l && received.pixels.size() >= words_in) && cycles < 200000) begin
            @(posedge out_clk);
            cycles++;
        end
        if (cycles >= 200000) begin
            fail($sformatf("no line of link %0d seen on the bus", l));
        end
    endtask

    // phases
    task automatic phase_random();
        start_phase("random");
        gap_mode[0] = 2;
        gap_mode[1] = 2;
        gap_mode[2] = 1;
        gap_mode[3] = 0;
        fork
            begin
                random_frames(0, 12);
            end
            begin
                lock_loss_frames(1);
                random_frames(1, 6);
            end
            begin
                back_to_back_frames(2);
                random_frames(2, 10);
                back_to_back_frames(2);
            end
            begin
                random_frames(3, 10);
            end
        join
        end_phase(1'b0);
    endtask

    task automatic phase_aligned();
        longint first_tag;
        longint last_end;
        int     words;
        real    efficiency;
        start_phase("aligned");
        line_tag_cycle.delete();
        line_end_cycle.delete();
        measure = 1'b1;
        @(posedge word_clk);
        // 26.0 us line period, 640 words and 855 blank words at 17.39 ns a word, which
        // loads the bus to 98.6% with four aligned cameras
        fork
            camera_frames(0, 2, 3, 640, 855);
            camera_frames(1, 2, 3, 640, 855);
            camera_frames(2, 2, 3, 640, 855);
            camera_frames(3, 2, 3, 640, 855);
        join
        end_phase(1'b0);
        measure = 1'b0;
        if (line_tag_cycle.size() < 4) begin
            fail("aligned lines not seen");
        end else begin
            first_tag = line_tag_cycle[0];
            last_end = line_end_cycle[3];
            words = 4 * 641;
            efficiency = real'(words) / real'(last_end - first_tag + 1);
            $display("  aligned burst: %0d words in %0d cycles, %0.4f words a cycle, %0.1f Mpixel/s",
                words, last_end - first_tag + 1, efficiency, 2.0 * 100.0 * 4.0 * 640.0 / real'(last_end - first_tag + 1));
            if (efficiency < 0.99) begin
                fail("four aligned lines not sent back to back");
            end
        end
    endtask

    // below 25.64 us four aligned lines outrun the bus, and lines must be dropped whole
    task automatic phase_bus_limit();
        start_phase("bus_limit");
        fork
            camera_frames(0, 2, 4, 640, 769);
            camera_frames(1, 2, 4, 640, 769);
            camera_frames(2, 2, 4, 640, 769);
            camera_frames(3, 2, 4, 640, 769);
        join
        end_phase(1'b1);
    endtask

    task automatic phase_slow_reader();
        int total_overflow = 0;
        start_phase("slow_reader");
        out_half_period = 25.0;
        fork
            camera_frames(0, 2, 3, 640, 100);
            camera_frames(1, 2, 3, 640, 100);
            camera_frames(2, 2, 3, 640, 100);
            camera_frames(3, 2, 3, 640, 100);
        join
        repeat (20000) @(posedge word_clk);
        out_half_period = 5.0;
        for (int l = 0; l < 4; l++) begin
            total_overflow += overflow_count[l];
        end
        if (total_overflow == 0) begin
            fail("slow reader caused no overflow");
        end
        fork
            camera_frames(0, 1, 3, 200, 800);
            camera_frames(1, 1, 3, 200, 800);
            camera_frames(2, 1, 3, 200, 800);
            camera_frames(3, 1, 3, 200, 800);
        join
        end_phase(1'b1);
    endtask

    task automatic phase_link_reset();
        int lines_before;
        start_phase("link_reset");
        fork
            camera_frames(0, 3, 3, 640, 855);
            camera_frames(1, 3, 3, 640, 855);
            camera_frames(2, 3, 3, 640, 855);
            camera_frames(3, 3, 3, 640, 855);
            begin
                wait_line_on_bus(2, 100);
                lines_before = delivered_lines[2];
                request_soft_reset(2);
                wait (link_clear[2]);
                wait (!link_clear[2]);
                if (delivered_lines[2] != lines_before + 1) begin
                    fail("line in progress was not finished before the ring was emptied");
                end
                wait_soft_reset_clear();
            end
        join
        if (cut_count != 0) begin
            fail("a link reset cut a line");
        end
        if (released[0] != 0 || released[1] != 0 || released[2] != 1 || released[3] != 0) begin
            fail("link reset did not empty exactly its own ring");
        end
        end_phase(1'b0);
    endtask

    // three cuts at different points of the rings, so that some write pointers have wrapped
    task automatic phase_output_reset();
        start_phase("output_reset");
        fork
            camera_frames(0, 4, 3, 640, 855);
            camera_frames(1, 4, 3, 640, 855);
            camera_frames(2, 4, 3, 640, 855);
            camera_frames(3, 4, 3, 640, 855);
            begin
                wait_line_on_bus(1, 100);
                request_soft_reset(4);
                wait_soft_reset_clear();
                wait_line_on_bus(3, 400);
                request_soft_reset(4);
                wait_soft_reset_clear();
                wait_line_on_bus(0, 250);
                request_soft_reset(4);
                wait_soft_reset_clear();
            end
        join
        if (released[0] != 3 || released[1] != 3 || released[2] != 3 || released[3] != 3) begin
            fail("output-path resets did not empty every ring each time");
        end
        if (cut_count != 3) begin
            fail($sformatf("%0d line cuts for three output-path resets", cut_count));
        end
        end_phase(1'b0);
    endtask

    // a word in the first cycle after each release must start the next frame
    task automatic first_cycle_after(int l);
        wait (link_clear[l] | ring_hold[l]);
        wait (!(link_clear[l] | ring_hold[l]));
        @(negedge word_clk);
        word_valid[l] = 1'b1;
        line_valid[l] = 1'b0;
        frame_valid[l] = 1'b0;
        word_error[l] = 1'b0;
        drive_word(l, 1'b1, 1'b1, 1'b0, 2);
        drive_line(l, 15, 0);
        drive_blank(l, 1'b1, 40, 0);
        drive_line(l, 16, 0);
        drive_blank(l, 1'b0, 3, 0);
        drive_idle(l, 2);
    endtask

    task automatic first_cycle_after_reset(int l);
        wait (!word_rst_n);
        wait (word_rst_n);
        @(negedge word_clk);
        word_valid[l] = 1'b1;
        line_valid[l] = 1'b0;
        frame_valid[l] = 1'b0;
        word_error[l] = 1'b0;
        drive_word(l, 1'b1, 1'b1, 1'b0, 2);
        drive_line(l, 20, 0);
        drive_blank(l, 1'b0, 3, 0);
        drive_idle(l, 2);
    endtask

    task automatic pulse_chip_reset();
        rst_n = 1'b0;
        for (int l = 0; l < 4; l++) begin
            purged[l] += expected[l].size();
            expected[l].delete();
            epoch[l]++;
        end
        repeat (5) @(posedge out_clk);
        #0.7;
        rst_n = 1'b1;
    endtask

    task automatic phase_first_cycle();
        start_phase("first_cycle");
        fork
            first_cycle_after(0);
            begin
                drive_blank(0, 1'b0, 2, 0);
                drive_frame(0, 1, 30, 0, 0, 0);
                drive_blank(0, 1'b1, 2, 0);
                drive_idle(0, 1);
                request_soft_reset(0);
            end
        join
        wait_soft_reset_clear();
        fork
            first_cycle_after(0);
            first_cycle_after(1);
            first_cycle_after(2);
            first_cycle_after(3);
            request_soft_reset(4);
        join
        wait_soft_reset_clear();
        end_phase(1'b0);
    endtask

    // frame-end entries waiting while out_clk is stopped, 300 of them, more than an 8-bit count tells apart
    task automatic phase_waiting_entries();
        start_phase("waiting_entries");
        @(posedge out_clk);
        #1;
        out_stopped = 1'b1;
        drive_blank(0, 1'b0, 2, 0);
        for (int frame = 0; frame < 300; frame++) begin
            drive_word(0, 1'b0, 1'b1, 1'b0, 2);
            drive_word(0, 1'b0, 1'b0, 1'b0, 2);
        end
        drive_idle(0, 100);
        out_stopped = 1'b0;
        camera_frames(0, 2, 3, 100, 150);
        end_phase(1'b0);
        if (delivered_frame_ends[0] != 302 || delivered_lines[0] != 6) begin
            fail($sformatf("link 0 delivered %0d frame ends and %0d lines, expected 302 and 6", delivered_frame_ends[0],
                delivered_lines[0]));
        end
    endtask

    task automatic fresh_frames(int l);
        drive_blank(l, 1'b0, 2, 0);
        drive_frame(l, 2, 50, 150, 0, 0);
        drive_blank(l, 1'b0, 2, 0);
        drive_idle(l, 2);
    endtask

    // a second request while a handshake runs, in both orders
    task automatic phase_overlap();
        start_phase("overlap");
        fork
            camera_frames(0, 4, 3, 300, 500);
            camera_frames(1, 4, 3, 300, 500);
            camera_frames(2, 4, 3, 300, 500);
            camera_frames(3, 4, 3, 300, 500);
            begin
                wait_line_on_bus(2, 50);
                request_soft_reset(4);
                repeat (6) @(negedge word_clk);
                request_soft_reset(1);
                wait_soft_reset_clear();
                wait_line_on_bus(1, 80);
                request_soft_reset(1);
                wait (ring_hold[1]);
                request_soft_reset(4);
                wait_soft_reset_clear();
            end
        join
        if (released[1] < 3 || released[0] != 2 || released[2] != 2 || released[3] != 2) begin
            fail($sformatf("overlapping resets emptied the rings %0d %0d %0d %0d times", released[0], released[1], released[2], released[3]));
        end
        end_phase(1'b0);
    endtask

    task automatic phase_chip_reset();
        int lines_before [4];
        start_phase("chip_reset");
        fork
            camera_frames(0, 2, 3, 300, 400);
            camera_frames(1, 2, 3, 300, 400);
            camera_frames(2, 2, 3, 300, 400);
            camera_frames(3, 2, 3, 300, 400);
            begin
                wait_line_on_bus(3, 50);
                #3.1;
                pulse_chip_reset();
            end
        join
        fork
            fresh_frames(0);
            fresh_frames(1);
            fresh_frames(2);
            fresh_frames(3);
        join
        quiet_bus(100);
        lines_before = delivered_lines;
        fork
            pulse_chip_reset();
            first_cycle_after_reset(0);
            first_cycle_after_reset(1);
            first_cycle_after_reset(2);
            first_cycle_after_reset(3);
        join
        repeat (100) @(negedge word_clk);
        quiet_bus(400);
        for (int l = 0; l < 4; l++) begin
            if (delivered_lines[l] != lines_before[l] + 1) begin
                fail($sformatf("link %0d lost the line that started in the first cycle after reset", l));
            end
        end
        end_phase(1'b0);
    endtask

    // watchdog
    initial begin
        #20ms;
        $display("FAIL line_buffer_tb: watchdog");
        $fatal(1, "line_buffer_tb timed out");
    end

    initial begin
        string test_name;
        for (int l = 0; l < 4; l++) begin
            pixel_first[l] = 12'd0;
            pixel_second[l] = 12'd0;
            epoch[l] = 0;
            model_reset(l);
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "all";
        end
        #20;
        rst_n = 1'b1;
        repeat (5) @(posedge word_clk);
        if (test_name == "all" || test_name == "random") phase_random();
        if (test_name == "all" || test_name == "aligned") phase_aligned();
        if (test_name == "all" || test_name == "bus_limit") phase_bus_limit();
        if (test_name == "all" || test_name == "slow_reader") phase_slow_reader();
        if (test_name == "all" || test_name == "link_reset") phase_link_reset();
        if (test_name == "all" || test_name == "output_reset") phase_output_reset();
        if (test_name == "all" || test_name == "first_cycle") phase_first_cycle();
        if (test_name == "all" || test_name == "overlap") phase_overlap();
        if (test_name == "all" || test_name == "waiting_entries") phase_waiting_entries();
        if (test_name == "all" || test_name == "chip_reset") phase_chip_reset();
        if (errors == 0) begin
            $display("PASS line_buffer_tb");
            $finish(0);
        end else begin
            $display("FAIL line_buffer_tb: %0d errors", errors);
            $fatal(1, "line_buffer_tb failed");
        end
    end

endmodule
