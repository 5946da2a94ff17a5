module coax_frontend (
    output reg    word_clk,
    output [69:0] sample0,
    output [69:0] sample1,
    output [69:0] sample2,
    output [69:0] sample3,
    output [3:0]  error,
    input  [7:0]  dac0,
    input  [7:0]  dac1,
    input  [7:0]  dac2,
    input  [7:0]  dac3,
    input  [3:0]  backchannel,
    input         ref_clk,
    input  [3:0]  coax,
    input  [3:0]  avdd,
    input  [3:0]  avss
);

    // word clock running from power-up, idle coax lines
    initial begin
        #1.0;
        word_clk = 1'b0;
        forever #4.3475 word_clk = ~word_clk;
    end

    assign sample0 = 70'd0;
    assign sample1 = 70'd0;
    assign sample2 = 70'd0;
    assign sample3 = 70'd0;
    assign error = 4'd0;

endmodule
