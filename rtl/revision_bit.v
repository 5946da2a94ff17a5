// both cells stay, and the flow keeps them dont_touch, so that a metal-only
// change can move the read multiplexer's input to the other one
module revision_bit (
    output hi,
    output lo
);

    (* keep *) sg13g2_tiehi u_tie_hi (
        .L_HI (hi)
    );

    (* keep *) sg13g2_tielo u_tie_lo (
        .L_LO (lo)
    );

endmodule
