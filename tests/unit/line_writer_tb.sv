`timescale 1ns / 1ps

module line_writer_tb;

    localparam int CYCLES = 200000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.3475 clk = ~clk;

    logic        clear = 1'b0;
    logic [10:0] read_gray = 11'd0;
    logic        word_valid = 1'b0;
    logic [11:0] pixel_first = 12'd0;
    logic [11:0] pixel_second = 12'd0;
    logic        line_valid = 1'b0;
    logic        frame_valid = 1'b0;
    logic        word_error = 1'b0;
    logic        lock_lost = 1'b0;
    logic        ring_hold = 1'b0;
    wire         ram_write;
    wire   [9:0] ram_address;
    wire  [31:0] ram_data;
    wire  [10:0] commit_gray;
    wire         overflow;

    // the reader never moves, so the ring fills and lines are dropped until a ring hold
    line_writer dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .scan_enable  (1'b0),
        .word_valid   (word_valid),
        .pixel_first  (pixel_first),
        .pixel_second (pixel_second),
        .line_valid   (line_valid),
        .frame_valid  (frame_valid),
        .word_error   (word_error),
        .lock_lost    (lock_lost),
        .ram_write    (ram_write),
        .ram_address  (ram_address),
        .ram_data     (ram_data),
        .commit_gray  (commit_gray),
        .read_gray    (read_gray),
        .ring_hold    (ring_hold),
        .overflow     (overflow)
    );

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 20)
            $display("FAIL  %s", message);
    endtask

    // cases that the bench must reach, counted before the edge
    int pixel_in_clear = 0;
    int header_in_clear = 0;
    int pixel_in_hold = 0;
    int header_in_hold = 0;
    int frame_end_in_clear = 0;
    int frame_end_in_hold = 0;
    int commit_in_hold = 0;
    int frame_ends = 0;
    int commits = 0;
    int drops = 0;
    int ram_terms = 0;

    task automatic count_cases();
        bit ram_term = dut.write_pixel | dut.close_line | dut.write_frame_end;
        bit reserve = dut.reserve_frame_end;
        if (clear && !ring_hold && dut.write_pixel)
            pixel_in_clear++;
        if (clear && !ring_hold && (dut.close_line | dut.write_frame_end))
            header_in_clear++;
        if (ring_hold && dut.write_pixel)
            pixel_in_hold++;
        if (ring_hold && (dut.close_line | dut.write_frame_end))
            header_in_hold++;
        if (clear && !ring_hold && reserve)
            frame_end_in_clear++;
        if (ring_hold && reserve)
            frame_end_in_hold++;
        if (ring_hold && dut.commit_request && dut.commit_count != 11'd0)
            commit_in_hold++;
        if (!clear && !ring_hold && reserve)
            frame_ends++;
        if (!ring_hold && dut.commit_request)
            commits++;
        if (!clear && !ring_hold && dut.drop_line)
            drops++;
        ram_terms += ram_term;
    endtask

    // reference of the commit count from the header writes seen on the ram port
    int        commit_model = 0;
    bit        request_model = 1'b0;
    bit        written_model = 1'b0;
    bit  [9:0] address_before = 10'd0;
    bit [31:0] data_before = 32'd0;
    bit [34:0] frame_end_before = 35'd0;

    function automatic bit [10:0] gray(int value);
        bit [10:0] binary = 11'(value);
        return binary ^ (binary >> 1);
    endfunction

    // outputs after the edge, against the inputs that the edge saw
    task automatic check();
        bit [34:0] frame_end_now = {dut.frame_end_address, dut.frame_end_lines, dut.frame_end_error};

        if (!ram_write && (ram_address != address_before || ram_data != data_before))
            fail($sformatf("ram port moved to %h %h without a write", ram_address, ram_data));
        if (ram_write && !ram_data[31] && ram_data != {8'd0, pixel_second, pixel_first})
            fail($sformatf("pixel write %h, word was %h %h", ram_data, pixel_second, pixel_first));

        if (ring_hold) begin
            commit_model = 0;
            request_model = 1'b0;
        end else begin
            commit_model = (commit_model + int'(request_model)) % 2048;
            request_model = written_model;
        end
        written_model = ram_write & ram_data[31];
        if (commit_gray != gray(commit_model))
            fail($sformatf("commit_gray %h, expected %h", commit_gray, gray(commit_model)));

        if (frame_end_now != frame_end_before && !dut.frame_end_pending)
            fail($sformatf("frame end entry moved to %h without a pending frame end", frame_end_now));

        address_before = ram_address;
        data_before = ram_data;
        frame_end_before = frame_end_now;
    endtask

    // word source: frames of short lines, never three words in three cycles
    typedef enum int {
        NO_WORD,
        BLANK,
        PIXEL,
        LINE_END,
        FRAME_END
    } word_kind_t;

    word_kind_t word_kind = NO_WORD;
    int  words_in_row = 0;
    int  line_words_left = 0;
    int  lines_left = 0;
    int  blank_left = 2;
    bit  in_frame = 1'b0;

    task automatic next_word();
        word_valid = 1'b0;
        word_kind = NO_WORD;
        if (words_in_row == 2 || $urandom_range(0, 2) == 0) begin
            words_in_row = 0;
            return;
        end
        words_in_row++;
        word_valid = 1'b1;
        word_kind = BLANK;
        pixel_first = 12'($urandom);
        pixel_second = 12'($urandom);
        word_error = ($urandom_range(0, 99) == 0);
        if (!in_frame) begin
            line_valid = 1'b0;
            frame_valid = 1'b0;
            if (blank_left > 0) begin
                blank_left--;
            end else begin
                in_frame = 1'b1;
                lines_left = $urandom_range(1, 4);
                line_words_left = $urandom_range(1, 12);
            end
        end
        if (in_frame) begin
            frame_valid = 1'b1;
            if (line_words_left > 0) begin
                line_valid = 1'b1;
                line_words_left--;
                word_kind = PIXEL;
            end else begin
                line_valid = 1'b0;
                lines_left--;
                word_kind = LINE_END;
                if (lines_left == 0) begin
                    frame_valid = 1'b0;
                    in_frame = 1'b0;
                    blank_left = $urandom_range(1, 3);
                    word_kind = FRAME_END;
                end else begin
                    line_words_left = $urandom_range(1, 12);
                end
            end
        end
    endtask

    // clears and ring holds start on random cycles, on line and frame ends, and
    // two cycles after a line end, when its commit is due; holds pause for a while
    // so that the ring fills
    int clear_left = 0;
    int hold_left = 0;
    int hold_after = 0;

    task automatic next_controls(input bit holds_allowed);
        bit ending = (word_kind == LINE_END || word_kind == FRAME_END);

        if (clear_left > 0)
            clear_left--;
        else if ($urandom_range(0, 99) == 0 || (ending && $urandom_range(0, 9) == 0))
            clear_left = $urandom_range(1, 3);

        if (hold_after > 0)
            hold_after--;
        if (hold_left > 0)
            hold_left--;
        else if (holds_allowed && ($urandom_range(0, 2999) == 0 || hold_after == 1 || (ending && $urandom_range(0, 19) == 0)))
            hold_left = $urandom_range(1, 6);
        if (word_kind == LINE_END && hold_after == 0 && $urandom_range(0, 19) == 0)
            hold_after = 3;

        clear = (clear_left > 0);
        ring_hold = (hold_left > 0);
        lock_lost = !word_valid && $urandom_range(0, 199) == 0;
    endtask

    // directed cases, each from a ring hold, one word every two cycles
    // the reader stays at 0 but in the long frame, where it follows the writer
    bit [31:0] headers [$];
    int overflows = 0;
    bit reader_follows = 1'b0;

    task automatic directed_cycle();
        @(negedge clk);
        check();
        if (ram_write && ram_data[31])
            headers.push_back(ram_data);
        overflows += overflow;
        if (reader_follows)
            read_gray = gray(int'(dut.write_pointer));
    endtask

    task automatic directed_word(input bit line, input bit frame, input bit error);
        word_valid = 1'b1;
        line_valid = line;
        frame_valid = frame;
        word_error = error;
        pixel_first = 12'($urandom);
        pixel_second = 12'($urandom);
        directed_cycle();
        word_valid = 1'b0;
        word_error = 1'b0;
        directed_cycle();
    endtask

    task automatic directed_start();
        clear = 1'b0;
        lock_lost = 1'b0;
        word_valid = 1'b0;
        reader_follows = 1'b0;
        read_gray = 11'd0;
        ring_hold = 1'b1;
        repeat (4)
            directed_cycle();
        ring_hold = 1'b0;
        repeat (4)
            directed_cycle();
        headers.delete();
        overflows = 0;
        directed_word(1'b0, 1'b0, 1'b0);
    endtask

    task automatic directed_end();
        word_valid = 1'b0;
        repeat (8)
            directed_cycle();
    endtask

    // one-word frame-end entries fill the ring, 1,024 of them, which an 8-bit count cannot tell from none
    task automatic frames_without_lines();
        int wrong;

        directed_start();
        for (int frame = 0; frame < 1025; frame++) begin
            directed_word(1'b0, 1'b1, 1'b0);
            directed_word(1'b0, 1'b0, 1'b0);
        end
        directed_end();
        wrong = 0;
        foreach (headers[i])
            wrong += headers[i] != 32'hA000_0000;
        $display("frames without lines: %0d frame ends written (%0d wrong), %0d overflows, commit_gray %h", headers.size(),
                 wrong, overflows, commit_gray);
        if (headers.size() != 1024 || wrong != 0 || overflows != 1 || commit_gray != gray(1024))
            fail("frames without lines: expected 1,024 frame ends, 1 overflow and commit_gray 600");
    endtask

    // after 900 pixel words the next line has room for 122, and its uncorrectable word 85 flags the frame
    task automatic dropped_line_error();
        directed_start();
        directed_word(1'b0, 1'b1, 1'b0);
        repeat (900)
            directed_word(1'b1, 1'b1, 1'b0);
        directed_word(1'b0, 1'b1, 1'b0);
        for (int i = 0; i < 200; i++)
            directed_word(1'b1, 1'b1, i == 85);
        directed_word(1'b0, 1'b1, 1'b0);
        directed_word(1'b0, 1'b0, 1'b0);
        directed_end();
        $display("dropped line error: headers %p, %0d overflows", headers, overflows);
        if (headers.size() != 2 || headers[0] != 32'h8400_0384 || headers[1] != 32'hA200_2000 || overflows != 1)
            fail("dropped line error: expected headers 84000384 and a2002000, and 1 overflow");
    endtask

    // line numbers wrap at 4,096, and frame start marks only the frame's first line
    task automatic long_frame();
        int starts;

        directed_start();
        reader_follows = 1'b1;
        directed_word(1'b0, 1'b1, 1'b0);
        for (int line = 0; line < 4098; line++) begin
            directed_word(1'b1, 1'b1, 1'b0);
            repeat (6)
                directed_word(1'b0, 1'b1, 1'b0);
        end
        directed_word(1'b0, 1'b0, 1'b0);
        directed_end();
        starts = 0;
        foreach (headers[i])
            starts += headers[i][26];
        $display("long frame: %0d headers, %0d with frame start, line 0 %h, line 4,096 %h, frame end %h, %0d overflows",
                 headers.size(), starts, headers.size() > 0 ? headers[0] : 0, headers.size() > 4096 ? headers[4096] : 0,
                 headers.size() > 4098 ? headers[4098] : 0, overflows);
        if (headers.size() != 4099 || starts != 1 || headers[0] != 32'h8400_0001 || headers[4096] != 32'h8000_0001
            || headers[4098] != 32'hA000_2000 || overflows != 0)
            fail("long frame: expected 4,099 headers, one frame start, line 4,096 as 80000001 and frame end a0002000");
    endtask

    initial begin
        #20ms;
        $display("FAIL line_writer_tb: watchdog");
        $fatal(1, "line_writer_tb timed out");
    end

    initial begin
        int seed;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        repeat (3)
            @(negedge clk);
        rst_n = 1'b1;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            next_word();
            next_controls(cycle < CYCLES / 2 || cycle >= 3 * CYCLES / 4);
            #1;
            count_cases();
            @(negedge clk);
            check();
        end

        $display("%0d ram loads, %0d frame ends, %0d commits, %0d dropped words", ram_terms, frame_ends, commits, drops);
        $display("in clear: %0d pixel writes, %0d header writes, %0d frame ends", pixel_in_clear, header_in_clear, frame_end_in_clear);
        $display("in ring hold: %0d pixel writes, %0d header writes, %0d frame ends, %0d commits", pixel_in_hold, header_in_hold, frame_end_in_hold, commit_in_hold);
        if (pixel_in_clear == 0 || header_in_clear == 0 || frame_end_in_clear == 0 || pixel_in_hold == 0
            || header_in_hold == 0 || frame_end_in_hold == 0 || commit_in_hold == 0 || frame_ends == 0 || drops == 0)
            fail("a case of the gated registers was not reached");
        frames_without_lines();
        dropped_line_error();
        long_frame();
        if (failures == 0) begin
            $display("PASS line_writer_tb (seed %0d)", seed);
            $finish;
        end else begin
            $display("FAIL line_writer_tb: %0d failures (seed %0d)", failures, seed);
            $fatal(1);
        end
    end

endmodule
