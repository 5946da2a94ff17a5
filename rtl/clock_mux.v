module clock_mux (
    input  clk_functional,
    input  clk_test,
    input  select,
    output clk
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk_functional),
        .A1 (clk_test),
        .S  (select),
        .X  (clk)
    );

endmodule
