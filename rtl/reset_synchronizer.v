module reset_synchronizer (
    input  clk,
    input  rst_n_async,
    input  test_mode,
    output rst_n
);

    reg [1:0] stages;

    always @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // scan needs every asynchronous reset under pin control
    assign rst_n = test_mode ? rst_n_async : stages[1];

endmodule
