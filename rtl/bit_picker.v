module bit_picker (
    input             clk,
    input             rst_n,
    input             clear,
    input      [69:0] word,
    input             step_up,
    input             step_down,
    output reg [17:0] bits,
    output reg  [4:0] bit_count
);

    // pick_start is the window index of the first pick (offset o plus one),
    // and its reset value 1 picks class 0, the class of the loop's reset phase
    localparam [2:0] START_RESET = 3'd1;

    reg [69:0] word_delayed;
    reg [70:0] window_delayed;
    reg  [2:0] pick_start;

    // window delay
    // the picker reads the word two cycles behind the input register, so a
    // phase step measured on one word first moves the pick of the word three later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_delayed <= 70'd0;
            window_delayed <= 71'd0;
        end else if (clear) begin
            word_delayed <= 70'd0;
            window_delayed <= 71'd0;
        end else begin
            word_delayed <= word;
            window_delayed <= {word_delayed, window_delayed[70]};
        end
    end

    // pick offset
    wire       long_word = (pick_start <= 3'd2);
    wire [2:0] start_advanced = long_word ? pick_start + 3'd2 : pick_start - 3'd2;
    reg  [2:0] start_next;

    always @* begin
        if (step_up) begin
            start_next = start_advanced + 3'd1;
        end else if (step_down) begin
            start_next = start_advanced - 3'd1;
        end else begin
            start_next = start_advanced;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_start <= START_RESET;
        end else if (clear) begin
            pick_start <= START_RESET;
        end else begin
            pick_start <= start_next;
        end
    end

    // every fourth sample from the offset
    // the last pick of a 17-bit word falls into the zero padding
    wire [75:0] window_padded = {5'd0, window_delayed};
    wire [17:0] picked;

    genvar index;
    generate
        for (index = 0; index < 18; index = index + 1) begin : pick
            localparam [6:0] BASE = 4 * index;
            assign picked[index] = window_padded[BASE + {4'd0, pick_start}];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bits <= 18'd0;
            bit_count <= 5'd0;
        end else if (clear) begin
            bits <= 18'd0;
            bit_count <= 5'd0;
        end else begin
            bits <= picked;
            bit_count <= long_word ? 5'd18 : 5'd17;
        end
    end

endmodule
