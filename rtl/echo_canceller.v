module echo_canceller #(
    parameter ECHO_TAPS = 8
) (
    input            clk,
    input            rst_n,
    input            clear,
    input            scan_enable,
    input            line,
    input            error,
    input            adapt,
    input            cancel,
    input      [1:0] step,
    output reg [7:0] dac
);

    localparam WEIGHT_WIDTH = 14;
    localparam SUM_WIDTH = WEIGHT_WIDTH + 5;
    localparam HISTORY = 2 * ECHO_TAPS + 2;
    localparam GROUPS = (ECHO_TAPS + 2) / 4;

    localparam signed [SUM_WIDTH-1:0]    ROUND_HALF = 32;

    // chip history, history[j] holds b(e - 1 - j) ahead of edge e
    reg [HISTORY-1:0] history;
    reg               error_register;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= {HISTORY{1'b0}};
            error_register <= 1'b0;
        end else if (clear) begin
            history <= {HISTORY{1'b0}};
            error_register <= 1'b0;
        end else begin
            history <= {history[HISTORY-2:0], line};
            error_register <= error;
        end
    end

    // weights
    // the error of the word handed over at edge n is registered at edge n+1,
    // and the weights move at edge n+2, when b(n-2-2k) sits in history[3+2k]
    wire                          weight_clk;
    wire [WEIGHT_WIDTH*ECHO_TAPS-1:0] weights;
    wire signed [WEIGHT_WIDTH:0]  step_up = {{(WEIGHT_WIDTH-3){1'b0}}, 4'd1 << step};
    wire signed [WEIGHT_WIDTH:0]  step_down = -step_up;

    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (adapt | clear),
        .test_enable (scan_enable),
        .gated_clk   (weight_clk)
    );

    genvar tap;

    generate
        for (tap = 0; tap < ECHO_TAPS; tap = tap + 1) begin : g_tap
            reg  signed [WEIGHT_WIDTH-1:0] weight;
            wire                           toward_plus = (error_register == history[3 + 2*tap]);
            wire signed [WEIGHT_WIDTH:0]   moved = weight + (toward_plus ? step_up : step_down);
            wire                           overflow = (moved[WEIGHT_WIDTH] != moved[WEIGHT_WIDTH-1]);

            always @(posedge weight_clk or negedge rst_n) begin
                if (!rst_n) begin
                    weight <= {WEIGHT_WIDTH{1'b0}};
                end else if (clear) begin
                    weight <= {WEIGHT_WIDTH{1'b0}};
                end else if (overflow) begin
                    weight <= {moved[WEIGHT_WIDTH], {(WEIGHT_WIDTH-1){~moved[WEIGHT_WIDTH]}}};
                end else begin
                    weight <= moved[WEIGHT_WIDTH-1:0];
                end
            end

            assign weights[WEIGHT_WIDTH*tap +: WEIGHT_WIDTH] = weight;
        end
    endgenerate

    // tap sum pipeline
    // taps 1 and up are added in groups of four, group g its taps g cycles
    // early, so the partial sum at edge e holds the sum of w[k] * b(e + 1 - 2k)
    // and the rounding half, and the last stage adds tap 0 from the line itself
    wire [SUM_WIDTH*GROUPS-1:0] group_sums;

    genvar group;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam FIRST = 4 * group + 1;
            localparam LAST = (4 * group + 4 < ECHO_TAPS) ? 4 * group + 4 : ECHO_TAPS - 1;

            wire signed [SUM_WIDTH-1:0] carried;
            reg  signed [SUM_WIDTH-1:0] sum;
            reg  signed [SUM_WIDTH-1:0] sum_next;
            reg  signed [SUM_WIDTH-1:0] term;

            if (group == GROUPS - 1) begin : g_top
                assign carried = ROUND_HALF;
            end else begin : g_chain
                assign carried = group_sums[SUM_WIDTH*(group+1) +: SUM_WIDTH];
            end

            integer k;

            always @* begin
                sum_next = carried;
                for (k = FIRST; k <= LAST; k = k + 1) begin
                    term = {{(SUM_WIDTH-WEIGHT_WIDTH){weights[WEIGHT_WIDTH*k + WEIGHT_WIDTH-1]}}, weights[WEIGHT_WIDTH*k +: WEIGHT_WIDTH]};
                    sum_next = sum_next + (term ^ {SUM_WIDTH{~history[2*k - group - 2]}}) + {{(SUM_WIDTH-1){1'b0}}, ~history[2*k - group - 2]};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum <= {SUM_WIDTH{1'b0}};
                end else if (clear) begin
                    sum <= {SUM_WIDTH{1'b0}};
                end else begin
                    sum <= sum_next;
                end
            end

            assign group_sums[SUM_WIDTH*group +: SUM_WIDTH] = sum;
        end
    endgenerate

    wire signed [SUM_WIDTH-1:0] partial = group_sums[SUM_WIDTH-1:0];

    // dac code
    wire signed [SUM_WIDTH-1:0] first_term = {{(SUM_WIDTH-WEIGHT_WIDTH){weights[WEIGHT_WIDTH-1]}}, weights[WEIGHT_WIDTH-1:0]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [SUM_WIDTH-1:0] total = partial + (first_term ^ {SUM_WIDTH{~line}}) + {{(SUM_WIDTH-1){1'b0}}, ~line};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [SUM_WIDTH-7:0] code = total[SUM_WIDTH-1:6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac <= 8'd0;
        end else if (clear || !cancel) begin
            dac <= 8'd0;
        end else if (code > 127) begin
            dac <= 8'h7F;
        end else if (code < -128) begin
            dac <= 8'h80;
        end else begin
            dac <= code[7:0];
        end
    end

endmodule
