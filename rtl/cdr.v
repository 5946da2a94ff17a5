module cdr (
    input         clk,
    input         rst_n,
    input         clear,
    input  [69:0] sample,
    output [17:0] bits,
    output  [4:0] bit_count,
    output  [8:0] frequency
);

    reg [69:0] sample_word;
    reg        last_sample;

    // input register
    // the samples arrive 3.5 ns into the cycle, so only the clear gate sits
    // between the front end's pins and this register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_word <= 70'd0;
            last_sample <= 1'b0;
        end else if (clear) begin
            sample_word <= 70'd0;
            last_sample <= 1'b0;
        end else begin
            sample_word <= sample;
            last_sample <= sample_word[69];
        end
    end

    wire [70:0] window = {sample_word, last_sample};
    wire  [4:0] vote0;
    wire  [4:0] vote1;
    wire  [4:0] vote2;
    wire  [4:0] vote3;
    wire        step_up;
    wire        step_down;

    edge_vote u_edge_vote (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (clear),
        .window (window),
        .vote0  (vote0),
        .vote1  (vote1),
        .vote2  (vote2),
        .vote3  (vote3)
    );

    phase_loop u_phase_loop (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .vote0     (vote0),
        .vote1     (vote1),
        .vote2     (vote2),
        .vote3     (vote3),
        .frequency (frequency),
        .step_up   (step_up),
        .step_down (step_down)
    );

    bit_picker u_bit_picker (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .word      (sample_word),
        .step_up   (step_up),
        .step_down (step_down),
        .bits      (bits),
        .bit_count (bit_count)
    );

endmodule
