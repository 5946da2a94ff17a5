module line_reader (
    input             clk,
    input             rst_n,
    input      [10:0] commit_gray,
    input             hold,
    input             clear_pointers,
    input             start,
    input             stop,
    input      [31:0] ram_data_low,
    input      [31:0] ram_data_high,
    output            entry_ready,
    output            sending,
    output reg        slot_valid,
    output reg        slot_tag,
    output     [31:0] read_data,
    output reg        ram_read,
    output reg  [9:0] ram_address,
    output reg [10:0] read_gray
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] FETCH = 3'd1;
    localparam [2:0] WAIT = 3'd2;
    localparam [2:0] READY = 3'd3;
    localparam [2:0] SEND = 3'd4;
    localparam [2:0] STOPPED = 3'd5;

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

    // committed count from word_clk
    wire [10:0] commit_gray_sync;

    synchronizer #(.WIDTH(11), .STAGES(2)) u_commit_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_gray),
        .q     (commit_gray_sync)
    );

    reg   [2:0] state;
    reg  [10:0] read_pointer;
    reg  [10:0] consumed_count;
    reg  [11:0] words_left;

    wire        entry_available = (gray_to_binary(commit_gray_sync) != consumed_count);
    wire [10:0] pointer_next = read_pointer + 11'd1;
    wire [11:0] header_words = read_data[11:0];

    assign entry_ready = (state == READY);
    assign sending = (state == SEND);

    // entry sequencing
    // the header is read ahead and stays in the data register beside its macro
    // until the tag slot, because no other read of this ring is issued in between
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            read_pointer <= 11'd0;
            consumed_count <= 11'd0;
            words_left <= 12'd0;
            ram_read <= 1'b0;
            ram_address <= 10'd0;
            slot_valid <= 1'b0;
            slot_tag <= 1'b0;
        end else if (clear_pointers) begin
            state <= IDLE;
            read_pointer <= 11'd0;
            consumed_count <= 11'd0;
            words_left <= 12'd0;
            ram_read <= 1'b0;
            slot_valid <= 1'b0;
            slot_tag <= 1'b0;
        end else begin
            ram_read <= 1'b0;
            slot_valid <= 1'b0;
            slot_tag <= 1'b0;
            case (state)
                IDLE: begin
                    if (!hold & entry_available) begin
                        ram_read <= 1'b1;
                        ram_address <= read_pointer[9:0];
                        state <= FETCH;
                    end
                end
                FETCH: begin
                    state <= hold ? IDLE : WAIT;
                end
                WAIT: begin
                    state <= hold ? IDLE : READY;
                end
                READY: begin
                    if (hold) begin
                        state <= IDLE;
                    end else if (start) begin
                        slot_valid <= 1'b1;
                        slot_tag <= 1'b1;
                        read_pointer <= pointer_next;
                        words_left <= header_words;
                        if (header_words == 12'd0) begin
                            consumed_count <= consumed_count + 11'd1;
                            state <= IDLE;
                        end else begin
                            state <= SEND;
                        end
                    end
                end
                SEND: begin
                    if (stop) begin
                        state <= STOPPED;
                    end else begin
                        ram_read <= 1'b1;
                        ram_address <= read_pointer[9:0];
                        slot_valid <= 1'b1;
                        read_pointer <= pointer_next;
                        words_left <= words_left - 12'd1;
                        if (words_left == 12'd1) begin
                            consumed_count <= consumed_count + 11'd1;
                            state <= IDLE;
                        end
                    end
                end
                STOPPED: begin
                    state <= STOPPED;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read pointer to word_clk
    // it follows the pointer one cycle late, when the macro has taken the read
    // address, so the writer never sees a word freed before it has been read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_gray <= 11'd0;
        end else if (clear_pointers) begin
            read_gray <= 11'd0;
        end else begin
            read_gray <= read_pointer ^ (read_pointer >> 1);
        end
    end

    // read data registered beside each macro
    // the macros' clock-to-output leaves no room for a multiplexer ahead of these
    // flops, and a macro's output holds its last read, so they load every cycle
    reg [31:0] data_low;
    reg [31:0] data_high;
    reg  [2:0] select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_low <= 32'd0;
            data_high <= 32'd0;
            select <= 3'd0;
        end else begin
            data_low <= ram_data_low;
            data_high <= ram_data_high;
            select <= {select[1:0], read_pointer[9]};
        end
    end

    assign read_data = select[2] ? data_high : data_low;

endmodule
