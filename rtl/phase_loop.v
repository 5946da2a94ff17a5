module phase_loop (
    input            clk,
    input            rst_n,
    input            clear,
    input      [4:0] vote0,
    input      [4:0] vote1,
    input      [4:0] vote2,
    input      [4:0] vote3,
    output reg [8:0] frequency,
    output           step_up,
    output           step_down
);

    localparam [8:0] FREQUENCY_MAX = 9'h0ff;
    localparam [8:0] FREQUENCY_MIN = 9'h101;
    localparam [11:0] PROPORTIONAL_UP = 12'h040;
    localparam [11:0] PROPORTIONAL_DOWN = 12'hfbf;

    reg        greater31;
    reg        less31;
    reg        greater02;
    reg        less02;
    reg [11:0] phase;
    reg  [1:0] class_previous;

    // vote comparisons
    // only two differences are needed, because the detector for classes
    // 2 and 3 is the negated detector for classes 0 and 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            greater31 <= 1'b0;
            less31 <= 1'b0;
            greater02 <= 1'b0;
            less02 <= 1'b0;
        end else if (clear) begin
            greater31 <= 1'b0;
            less31 <= 1'b0;
            greater02 <= 1'b0;
            less02 <= 1'b0;
        end else begin
            greater31 <= vote3 > vote1;
            less31 <= vote3 < vote1;
            greater02 <= vote0 > vote2;
            less02 <= vote0 < vote2;
        end
    end

    // phase detector
    // edges on the sampling class give no error, so the loop could rest half a bit off
    // and take a bit twice once they drift through the picked sample. the other pair's
    // comparison then nudges the phase later without the integral step, because random
    // edges meet that one-sided condition in about 6% of cycles and would pin the
    // frequency at its limit
    wire [1:0] sampling_class = phase[11:10];
    wire       equal31 = ~greater31 & ~less31;
    wire       equal02 = ~greater02 & ~less02;
    reg        early;
    reg        late;
    reg        nudge;

    always @* begin
        case (sampling_class)
            2'd0: begin
                early = greater31;
                late = less31;
                nudge = equal31 & greater02;
            end
            2'd1: begin
                early = greater02;
                late = less02;
                nudge = equal02 & less31;
            end
            2'd2: begin
                early = less31;
                late = greater31;
                nudge = equal31 & less02;
            end
            default: begin
                early = less02;
                late = greater02;
                nudge = equal02 & greater31;
            end
        endcase
    end

    // candidate updates
    // each candidate adds the old frequency with a carry-in that stands for
    // the integral step, so the detector only selects among finished sums
    wire        frequency_at_max = (frequency == FREQUENCY_MAX);
    wire        frequency_at_min = (frequency == FREQUENCY_MIN);
    wire [11:0] frequency_wide = {{3{frequency[8]}}, frequency};
    wire [11:0] phase_hold = phase + frequency_wide;
    wire [11:0] phase_nudge = phase + frequency_wide + PROPORTIONAL_UP;
    wire [11:0] phase_early = phase + frequency_wide + PROPORTIONAL_UP + {11'd0, ~frequency_at_max};
    wire [11:0] phase_late = phase + frequency_wide + PROPORTIONAL_DOWN + {11'd0, frequency_at_min};
    wire  [8:0] frequency_early = frequency_at_max ? frequency : frequency + 9'd1;
    wire  [8:0] frequency_late = frequency_at_min ? frequency : frequency - 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 12'd0;
            frequency <= 9'd0;
            class_previous <= 2'd0;
        end else if (clear) begin
            phase <= 12'd0;
            frequency <= 9'd0;
            class_previous <= 2'd0;
        end else begin
            class_previous <= sampling_class;
            if (early) begin
                phase <= phase_early;
                frequency <= frequency_early;
            end else if (late) begin
                phase <= phase_late;
                frequency <= frequency_late;
            end else if (nudge) begin
                phase <= phase_nudge;
            end else begin
                phase <= phase_hold;
            end
        end
    end

    // carry out of the fraction
    assign step_up = (sampling_class == class_previous + 2'd1);
    assign step_down = (sampling_class == class_previous - 2'd1);

endmodule
