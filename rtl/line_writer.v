module line_writer (
    input             clk,
    input             rst_n,
    input             clear,
    input             scan_enable,
    input             word_valid,
    input      [11:0] pixel_first,
    input      [11:0] pixel_second,
    input             line_valid,
    input             frame_valid,
    input             word_error,
    input             lock_lost,
    output reg        ram_write,
    output reg  [9:0] ram_address,
    output reg [31:0] ram_data,
    output reg [10:0] commit_gray,
    input      [10:0] read_gray,
    input             ring_hold,
    output reg        overflow
);

    function [10:0] gray_to_binary;
        input [10:0] gray;
        integer bit_index;
        begin
            gray_to_binary[10] = gray[10];
            for (bit_index = 9; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    // read pointer from out_clk
    wire [10:0] read_gray_sync;
    wire [10:0] read_binary = gray_to_binary(read_gray_sync);
    reg  [10:0] read_pointer;

    synchronizer #(.WIDTH(11), .STAGES(2)) u_read_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 11'd0;
        end else begin
            read_pointer <= read_binary;
        end
    end

    // ring state
    reg [10:0] write_pointer;
    reg [10:0] line_start;
    reg        line_error;
    reg        line_first;
    reg        line_active;
    reg        line_skipped;
    reg [11:0] line_count;
    reg        frame_error;
    reg        frame_active;
    reg        first_line_due;
    reg        previous_frame_valid;
    reg        frame_end_pending;
    reg [10:0] frame_end_address;
    reg [11:0] frame_end_lines;
    reg        frame_end_error;
    reg        header_written;
    reg        commit_request;
    reg [10:0] commit_count;

    wire [10:0] commit_next = commit_count + 11'd1;

    // free space
    // the synchronized read pointer lags, so the space seen is never more than the true space
    wire [10:0] used = write_pointer - read_pointer;
    wire room_for_one = ~used[10];
    wire room_for_two = ~used[10] & ~(&used[9:0]);

    // word classification
    wire word = word_valid & ~lock_lost;
    wire frame_rise = word & frame_valid & ~previous_frame_valid;
    wire in_frame = frame_active | frame_rise;
    wire line_word = word & line_valid & frame_valid;
    wire open_line = in_frame & line_word & ~line_active & ~line_skipped;
    wire pixel_word = line_active & line_word;
    wire close_line = line_active & ((word & ~(line_valid & frame_valid)) | lock_lost);
    wire close_frame = frame_active & ((word & ~frame_valid) | lock_lost);

    wire write_pixel = (open_line & room_for_two) | (pixel_word & room_for_one);
    wire drop_pixel = pixel_word & ~room_for_one;
    wire drop_line = (open_line & ~room_for_two) | drop_pixel;
    wire reserve_frame_end = close_frame & room_for_one;
    wire drop_frame_end = close_frame & ~room_for_one;

    // the gearbox never delivers three frames in three cycles, so a pending frame end
    // always finds a free cycle before the next line can close behind it
    wire write_frame_end = frame_end_pending & ~write_pixel & ~close_line;

    // the open line's number is one less than the lines counted so far, and its
    // pixel words lie between its header and the write pointer
    wire [11:0] line_number = line_count - 12'd1;
    wire [10:0] line_span = write_pointer - line_start - 11'd1;
    wire [11:0] line_words = {1'b0, line_span};
    wire        word_error_in_frame = in_frame & word & word_error & ~write_pixel;
    wire [10:0] pointer_plus_one = write_pointer + 11'd1;
    wire [10:0] pointer_plus_two = write_pointer + 11'd2;

    // a line dropped at its opening word has no error of its own yet, and
    // line_error still holds the previous line's, so only a drop inside a
    // written line passes its error to the frame
    wire dropped_line_error = drop_pixel & line_error;

    // header words
    wire [31:0] line_header = {1'b1, 2'd0, 2'd0, line_first, line_error | lock_lost, 1'b0, line_number, line_words};
    wire [31:0] frame_end_header = {1'b1, 2'd1, 2'd0, 1'b0, frame_end_error, 1'b0, frame_end_lines, 12'd0};

    // line and frame tracking
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_start <= 11'd0;
            line_error <= 1'b0;
            line_first <= 1'b0;
            line_active <= 1'b0;
            line_skipped <= 1'b0;
            line_count <= 12'd0;
            frame_error <= 1'b0;
            frame_active <= 1'b0;
            first_line_due <= 1'b0;
            previous_frame_valid <= 1'b1;
        end else if (clear | ring_hold) begin
            line_active <= 1'b0;
            line_skipped <= 1'b0;
            frame_active <= 1'b0;
            previous_frame_valid <= 1'b1;
        end else begin
            if (lock_lost) begin
                previous_frame_valid <= 1'b1;
            end else if (word) begin
                previous_frame_valid <= frame_valid;
            end

            if (frame_rise) begin
                frame_active <= 1'b1;
            end else if (close_frame) begin
                frame_active <= 1'b0;
            end

            if (frame_rise) begin
                line_count <= {11'd0, open_line};
            end else if (open_line) begin
                line_count <= line_count + 12'd1;
            end

            if (frame_rise) begin
                first_line_due <= ~open_line;
            end else if (open_line) begin
                first_line_due <= 1'b0;
            end

            if (frame_rise) begin
                frame_error <= word_error_in_frame;
            end else if (word_error_in_frame | dropped_line_error) begin
                frame_error <= 1'b1;
            end

            if (open_line) begin
                line_start <= write_pointer;
                line_error <= word_error;
                line_first <= frame_rise | first_line_due;
            end else if (pixel_word) begin
                line_error <= line_error | word_error;
            end

            if (write_pixel) begin
                line_active <= 1'b1;
            end else if (drop_line | close_line) begin
                line_active <= 1'b0;
            end

            if (drop_line) begin
                line_skipped <= 1'b1;
            end else if (close_frame | (word & ~(line_valid & frame_valid))) begin
                line_skipped <= 1'b0;
            end
        end
    end

    // write pointer and pending frame end
    // a software clear takes the pointer back to the last whole entry, and only the
    // handshake of the ring reset moves it to zero
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 11'd0;
            frame_end_pending <= 1'b0;
        end else if (ring_hold) begin
            write_pointer <= 11'd0;
            frame_end_pending <= 1'b0;
        end else if (clear) begin
            if (frame_end_pending) begin
                write_pointer <= frame_end_address;
            end else if (line_active) begin
                write_pointer <= line_start;
            end
            frame_end_pending <= 1'b0;
        end else begin
            if (drop_pixel) begin
                write_pointer <= line_start;
            end else if (open_line & room_for_two) begin
                write_pointer <= pointer_plus_two;
            end else if (write_pixel | reserve_frame_end) begin
                write_pointer <= pointer_plus_one;
            end

            if (reserve_frame_end) begin
                frame_end_pending <= 1'b1;
            end else if (write_frame_end) begin
                frame_end_pending <= 1'b0;
            end
        end
    end

    // frame end entry
    wire frame_end_clk;

    clock_gate u_frame_end_gate (
        .clk         (clk),
        .enable      (~clear & ~ring_hold & reserve_frame_end),
        .test_enable (scan_enable),
        .gated_clk   (frame_end_clk)
    );

    always @(posedge frame_end_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_end_address <= 11'd0;
            frame_end_lines <= 12'd0;
            frame_end_error <= 1'b0;
        end else begin
            frame_end_address <= write_pointer;
            frame_end_lines <= line_count;
            frame_end_error <= frame_error | lock_lost | (word & word_error);
        end
    end

    // ram port
    wire ram_load = ~clear & ~ring_hold & (write_pixel | close_line | write_frame_end);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_write <= 1'b0;
        end else begin
            ram_write <= ram_load;
        end
    end

    wire ram_clk;

    clock_gate u_ram_gate (
        .clk         (clk),
        .enable      (ram_load),
        .test_enable (scan_enable),
        .gated_clk   (ram_clk)
    );

    always @(posedge ram_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_address <= 10'd0;
            ram_data <= 32'd0;
        end else if (write_pixel) begin
            ram_data <= {8'd0, pixel_second, pixel_first};
            if (open_line) begin
                ram_address <= pointer_plus_one[9:0];
            end else begin
                ram_address <= write_pointer[9:0];
            end
        end else if (close_line) begin
            ram_address <= line_start[9:0];
            ram_data <= line_header;
        end else begin
            ram_address <= frame_end_address[9:0];
            ram_data <= frame_end_header;
        end
    end

    // commit
    // the count moves one cycle after the macro has taken the header write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_written <= 1'b0;
            commit_request <= 1'b0;
        end else if (ring_hold) begin
            header_written <= 1'b0;
            commit_request <= 1'b0;
        end else begin
            header_written <= ~clear & (close_line | write_frame_end);
            commit_request <= header_written;
        end
    end

    wire commit_clk;

    clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (ring_hold | commit_request),
        .test_enable (scan_enable),
        .gated_clk   (commit_clk)
    );

    always @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_count <= 11'd0;
            commit_gray <= 11'd0;
        end else if (ring_hold) begin
            commit_count <= 11'd0;
            commit_gray <= 11'd0;
        end else begin
            commit_count <= commit_next;
            commit_gray <= commit_next ^ (commit_next >> 1);
        end
    end

    // overflow event
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= 1'b0;
        end else begin
            overflow <= ~clear & ~ring_hold & (drop_line | drop_frame_end);
        end
    end

endmodule
