`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer PERIOD_NS = 40;
    localparam integer LONGEST = 2000;
    localparam integer COMPARED = 512;
    localparam integer CYCLES = LONGEST + COMPARED;

    reg         out_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [3:0]  fsync = 4'd0;
    wire [31:0] out_data;
    wire [3:0]  coax_in;
    wire [3:0]  avdd;
    wire [3:0]  avss;
    wire        out_valid;
    wire        out_fwd_clk;
    wire        spi_miso;
    wire        irq;

    mookaite_chip dut (
        .coax_in     (coax_in),
        .avdd        (avdd),
        .avss        (avss),
        .ref_clk     (1'b0),
        .out_clk     (out_clk),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_fwd_clk (out_fwd_clk),
        .spi_sck     (1'b0),
        .spi_cs_n    (1'b0),
        .spi_mosi    (1'b0),
        .spi_miso    (spi_miso),
        .rst_n       (rst_n),
        .irq         (irq),
        .fsync       (fsync),
        .test_mode   (1'b1),
        .scan_en     (1'b1)
    );

    reg              shifting = 1'b0;
    reg [CYCLES-1:0] sent [0:3];
    reg [CYCLES-1:0] seen [0:3];
    reg [31:0]       lfsr [0:3];

    // scan clock
    always #(PERIOD_NS / 2) out_clk = ~out_clk;

    // spare flops of the netlist, written by scripts/scan_shift_check.sh
    `include "spare_flops.svh"

    integer cycle;
    integer chain;
    integer delay;
    integer position;
    integer length;
    integer found;
    integer broken;
    integer spare;
    integer misplaced;

    initial begin
        lfsr[0] = 32'h1D872B41;
        lfsr[1] = 32'h5A3C96E1;
        lfsr[2] = 32'h0F1E2D3C;
        lfsr[3] = 32'h7B5D3F21;

        // reset, then shift with scan_en held high
        #(3 * PERIOD_NS + 5);
        rst_n = 1'b1;
        @(negedge out_clk);
        shifting = 1'b1;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < 4; chain = chain + 1) begin
                seen[chain][cycle] = out_data[chain];
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                sent[chain][cycle] = lfsr[chain][0];
                fsync[chain] = lfsr[chain][0];
            end
            @(negedge out_clk);
        end
        shifting = 1'b0;

        // each chain's length is the one delay at which the output repeats the input
        broken = 0;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            length = 0;
            for (delay = 1; delay <= LONGEST && length == 0; delay = delay + 1) begin
                found = 1;
                for (position = delay; position < CYCLES && found == 1; position = position + 1) begin
                    if (seen[chain][position] !== sent[chain][position - delay]) begin
                        found = 0;
                    end
                end
                if (found == 1) begin
                    length = delay;
                end
            end
            if (length == 0) begin
                $display("chain %0d: fsync[%0d] never reaches out_data[%0d] within %0d flops", chain, chain, chain, LONGEST);
                broken = broken + 1;
            end else begin
                $display("chain %0d: %0d flops", chain, length);
            end
        end

        // a used spare flop shifts, an unused one never changes
        misplaced = 0;
        for (spare = 0; spare < SPARE_FLOPS; spare = spare + 1) begin
            if (spare_used[spare] && spare_changes[spare] == 0) begin
                $display("spare flop %s is used but never changes while the chains shift", spare_name[spare]);
                misplaced = misplaced + 1;
            end else if (!spare_used[spare] && spare_changes[spare] > 0) begin
                $display("spare flop %s is unused but changes %0d times while the chains shift", spare_name[spare], spare_changes[spare]);
                misplaced = misplaced + 1;
            end
        end

        if (broken == 0 && misplaced == 0) begin
            $display("SCAN SHIFT PASS");
        end else if (misplaced == 0) begin
            $display("SCAN SHIFT FAIL: %0d chains broken", broken);
        end else begin
            $display("SCAN SHIFT FAIL: %0d chains broken, %0d spare flops against the list", broken, misplaced);
        end
        $finish;
    end

endmodule
