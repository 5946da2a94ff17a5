/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
(* blackbox *)
module coax_frontend (
    output        word_clk,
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

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
