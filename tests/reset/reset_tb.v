`timescale 1ns/1ps

module reset_tb;

    reg         ref_clk;
    reg         out_clk;
    reg         rst_n;
    reg         spi_sck;
    reg         spi_cs_n;
    reg         spi_mosi;
    reg  [3:0]  fsync;
    reg         test_mode;
    reg         scan_en;
    wire [31:0] out_data;
    wire        out_valid;
    wire        out_fwd_clk;
    wire        spi_miso;
    wire        irq;
    wire [3:0]  coax_in;
    wire [3:0]  avdd;
    wire [3:0]  avss;

    mookaite_chip dut (
        .coax_in     (coax_in),
        .avdd        (avdd),
        .avss        (avss),
        .ref_clk     (ref_clk),
        .out_clk     (out_clk),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_fwd_clk (out_fwd_clk),
        .spi_sck     (spi_sck),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .rst_n       (rst_n),
        .irq         (irq),
        .fsync       (fsync),
        .test_mode   (test_mode),
        .scan_en     (scan_en)
    );

    // inputs start unknown and are driven 1 ns later, so that every cell
    // sees its inputs settle after time zero
    initial begin
        #1.0;
        ref_clk = 1'b0;
        out_clk = 1'b0;
        rst_n = 1'b0;
        spi_sck = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        fsync = 4'd0;
        test_mode = 1'b0;
        scan_en = 1'b0;
    end

    always #8.6955 ref_clk = ~ref_clk;
    always #5.0 out_clk = ~out_clk;

    // unknowns at the pins and at the front end's inputs
    reg     checking = 1'b0;
    integer unknowns = 0;
    integer pin_checks = 0;
    integer frontend_checks = 0;

    task report_unknown(input [8*40-1:0] name, input [31:0] value);
        begin
            if (unknowns < 20) begin
                $display("%0.1f ns: %0s is %b", $realtime, name, value);
            end
            unknowns = unknowns + 1;
        end
    endtask

    always @(posedge out_clk) begin
        if (checking) begin
            pin_checks = pin_checks + 1;
            if (^out_data === 1'bx) report_unknown("out_data", out_data);
            if (^out_valid === 1'bx) report_unknown("out_valid", out_valid);
            if (^out_fwd_clk === 1'bx) report_unknown("out_fwd_clk", out_fwd_clk);
            if (^irq === 1'bx) report_unknown("irq", irq);
            if (spi_cs_n && spi_miso !== 1'bz) report_unknown("spi_miso while deselected", spi_miso);
        end
    end

    always @(posedge dut.u_frontend.word_clk) begin
        if (checking) begin
            frontend_checks = frontend_checks + 1;
            if (^dut.u_frontend.dac0 === 1'bx) report_unknown("dac0", dut.u_frontend.dac0);
            if (^dut.u_frontend.dac1 === 1'bx) report_unknown("dac1", dut.u_frontend.dac1);
            if (^dut.u_frontend.dac2 === 1'bx) report_unknown("dac2", dut.u_frontend.dac2);
            if (^dut.u_frontend.dac3 === 1'bx) report_unknown("dac3", dut.u_frontend.dac3);
            if (^dut.u_frontend.backchannel === 1'bx) report_unknown("backchannel", dut.u_frontend.backchannel);
        end
    end

    // spi read, mode 0 at 10 MHz; miso is sampled just before each rising edge
    reg [31:0] miso_bits;
    integer    bit_index;

    task spi_read(input [6:0] address, output [15:0] value);
        reg [31:0] command;
        begin
            command = {1'b1, address, 24'd0};
            spi_cs_n = 1'b0;
            #100.0;
            for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
                spi_mosi = command[bit_index];
                #50.0;
                miso_bits[bit_index] = spi_miso;
                spi_sck = 1'b1;
                #50.0;
                spi_sck = 1'b0;
            end
            #50.0;
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #150.0;
            if (^miso_bits === 1'bx) begin
                report_unknown("spi_miso during a read", miso_bits);
            end
            value = miso_bits[15:0];
        end
    endtask

    reg [15:0] value;
    integer    mismatches = 0;

    task expect_register(input [6:0] address, input [15:0] reset_value);
        begin
            spi_read(address, value);
            if (value !== reset_value) begin
                $display("register 0x%h reads %h, reset value %h", address, value, reset_value);
                mismatches = mismatches + 1;
            end
        end
    endtask

    task known_register(input [6:0] address);
        begin
            spi_read(address, value);
        end
    endtask

    // reset with every clock running, then release
    initial begin
        #200.0;
        rst_n = 1'b1;
        #100.0;
        checking = 1'b1;
        #1000.0;

        expect_register(7'h00, 16'h4D44);
        expect_register(7'h01, 16'h0000);
        expect_register(7'h02, 16'h0000);
        expect_register(7'h03, 16'h0000);
        expect_register(7'h04, 16'h0000);
        expect_register(7'h15, 16'h000B);
        expect_register(7'h1D, 16'h000B);
        expect_register(7'h25, 16'h000B);
        expect_register(7'h2D, 16'h000B);
        known_register(7'h10);
        known_register(7'h14);
        known_register(7'h16);
        known_register(7'h17);
        #500.0;

        $display("%0d cycles of out_clk and %0d of word_clk checked, 13 registers read", pin_checks, frontend_checks);
        if (unknowns == 0 && mismatches == 0) begin
            $display("RESET CHECK PASS");
        end else begin
            $display("RESET CHECK FAIL: %0d unknowns, %0d registers off their reset value", unknowns, mismatches);
        end
        $finish;
    end

endmodule
