module synchronizer #(
    parameter WIDTH = 1,
    parameter STAGES = 2
) (
    input                  clk,
    input                  rst_n,
    input      [WIDTH-1:0] d,
    output     [WIDTH-1:0] q
);

    // stage 0 holds bits [WIDTH-1:0], the last stage the top bits
    reg [WIDTH*STAGES-1:0] stages;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stages <= {WIDTH*STAGES{1'b0}};
        end else begin
            stages <= {stages[WIDTH*(STAGES-1)-1:0], d};
        end
    end

    assign q = stages[WIDTH*STAGES-1 -: WIDTH];

endmodule
