// stand-in for the equivalence run only: the kit's tie cells as constants
module revision_bit (
    output hi,
    output lo
);

    assign hi = 1'b1;
    assign lo = 1'b0;

endmodule
