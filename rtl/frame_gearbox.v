module frame_gearbox (
    input             clk,
    input             rst_n,
    input             clear,
    input             scan_enable,
    input      [17:0] bits,
    input       [4:0] bit_count,
    output reg [34:0] frame,
    output reg        frame_valid,
    output reg        locked,
    output reg        lock_lost
);

    localparam [3:0] GOOD_TO_LOCK = 4'd15;
    localparam [1:0] BAD_TO_LOSE = 2'd3;

    function [25:0] data_of;
        /* verilator lint_off UNUSEDSIGNAL */
        input [31:0] code;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            data_of = {code[31:17], code[15:9], code[7:5], code[3]};
        end
    endfunction

    function [4:0] syndrome_of;
        input [31:0] code;
        integer position;
        begin
            syndrome_of = 5'd0;
            for (position = 1; position < 32; position = position + 1) begin
                if (code[position]) begin
                    syndrome_of = syndrome_of ^ position[4:0];
                end
            end
        end
    endfunction

    // buffer holds fill bits from bit 0, the oldest, and zeros above them
    reg [52:0] buffer;
    reg  [5:0] fill;
    reg  [3:0] good_frames;
    reg  [1:0] bad_frames;

    // frame check
    // hunting waits for 36 bits, so that a failed frame can drop one more
    wire clock_good = buffer[0] & ~buffer[34];
    wire frame_ready = locked ? (fill >= 6'd35) : (fill >= 6'd36);

    // code check, in hunt only
    // the flag inverts an even number of the bits under the parity and every
    // syndrome bit but bit 0, so it toggles syndrome bit 0 alone and stays off
    // the path through the slip into the barrel insertion
    wire        balance_flag = buffer[1];
    wire [31:0] code_received = buffer[33:2];
    wire  [4:0] syndrome = syndrome_of(code_received) ^ {4'd0, balance_flag};
    wire        code_good = (syndrome == 5'd0) & ~(^code_received);
    wire        hunt_good = clock_good & code_good;
    wire        slip = frame_ready & ~locked & ~hunt_good;

    // new data, told by an 8-bit signature
    // every data bit sits at c[3] or above, so the flag inverts all of them
    wire [25:0] data = data_of(code_received) ^ {26{balance_flag}};
    wire  [7:0] signature = data[7:0] ^ data[15:8] ^ data[23:16] ^ {6'd0, data[25:24]};
    reg   [7:0] previous_signature;
    reg   [7:0] second_previous_signature;
    reg   [7:0] third_previous_signature;
    reg   [1:0] passed_frames;
    wire        first_passing = (good_frames == 4'd0);
    wire        new_first = (signature != previous_signature);
    wire        new_second = (passed_frames < 2'd2) | (signature != second_previous_signature);
    wire        new_third = (passed_frames < 2'd3) | (signature != third_previous_signature);
    wire        counted = first_passing | (new_first & new_second & new_third);
    wire        pass_frame = frame_ready & ~locked & hunt_good;

    // the frame that gives lock and the frame that loses it are not delivered
    wire deliver = frame_ready & locked & (clock_good | (bad_frames != BAD_TO_LOSE));

    // barrel insertion
    wire [17:0] accepted = bits & ~(18'h3ffff << bit_count);
    wire [70:0] placed = {53'd0, accepted} << fill;
    wire [70:0] merged = {18'd0, buffer} | placed;
    reg  [52:0] buffer_next;
    reg   [5:0] taken;

    always @* begin
        if (slip) begin
            buffer_next = {18'd0, merged[70:36]};
            taken = 6'd36;
        end else if (frame_ready) begin
            buffer_next = {17'd0, merged[70:35]};
            taken = 6'd35;
        end else begin
            buffer_next = merged[52:0];
            taken = 6'd0;
        end
    end

    // fill can pass 63 before the frame is taken, and wraps back into range
    wire [5:0] fill_next = fill + {1'b0, bit_count} - taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer <= 53'd0;
            fill <= 6'd0;
        end else if (clear) begin
            buffer <= 53'd0;
            fill <= 6'd0;
        end else begin
            buffer <= buffer_next;
            fill <= fill_next;
        end
    end

    // hunt and lock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            lock_lost <= 1'b0;
            good_frames <= 4'd0;
            passed_frames <= 2'd0;
            bad_frames <= 2'd0;
        end else if (clear) begin
            locked <= 1'b0;
            lock_lost <= 1'b0;
            good_frames <= 4'd0;
            passed_frames <= 2'd0;
            bad_frames <= 2'd0;
        end else begin
            lock_lost <= 1'b0;
            if (frame_ready & ~locked) begin
                if (!hunt_good) begin
                    good_frames <= 4'd0;
                    passed_frames <= 2'd0;
                end else if (counted & (good_frames == GOOD_TO_LOCK)) begin
                    good_frames <= 4'd0;
                    passed_frames <= 2'd0;
                    locked <= 1'b1;
                end else begin
                    if (counted) begin
                        good_frames <= good_frames + 4'd1;
                    end
                    if (passed_frames != 2'd3) begin
                        passed_frames <= passed_frames + 2'd1;
                    end
                end
            end
            if (frame_ready & locked) begin
                if (clock_good) begin
                    bad_frames <= 2'd0;
                end else if (bad_frames == BAD_TO_LOSE) begin
                    bad_frames <= 2'd0;
                    locked <= 1'b0;
                    lock_lost <= 1'b1;
                end else begin
                    bad_frames <= bad_frames + 2'd1;
                end
            end
        end
    end

    // frame output
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
        end else if (clear) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= deliver;
        end
    end

    wire frame_clk;

    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (deliver | clear),
        .test_enable (scan_enable),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame <= 35'd0;
        end else if (clear) begin
            frame <= 35'd0;
        end else begin
            frame <= buffer[34:0];
        end
    end

    // signatures of the last three passing frames
    // passed_frames tells which of them belong to this hunt, so they need no clear
    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (pass_frame),
        .test_enable (scan_enable),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_signature <= 8'd0;
            second_previous_signature <= 8'd0;
            third_previous_signature <= 8'd0;
        end else begin
            previous_signature <= signature;
            second_previous_signature <= previous_signature;
            third_previous_signature <= second_previous_signature;
        end
    end

endmodule
