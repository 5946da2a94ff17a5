module sg13g2_slgcp_1 (
    input  GATE,
    input  SCE,
    input  CLK,
    output GCLK
);

    reg enable;

    // latch open while the clock is low
    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
