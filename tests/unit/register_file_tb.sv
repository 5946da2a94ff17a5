`timescale 1ns/1ps

module register_file_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        spi_cs_n = 1'b1;
    wire         spi_hold;
    logic        request_toggle = 1'b0;
    logic [6:0]  request_address = 7'd0;
    logic        request_write = 1'b0;
    logic [15:0] request_data = 16'd0;
    wire         acknowledge_toggle;
    wire  [15:0] read_data;
    logic [3:0]  frame_lock = 4'd0;
    logic [3:0]  backchannel_busy = 4'd0;
    logic [35:0] cdr_frequency = 36'd0;
    logic [31:0] echo_dac = 32'd0;
    logic [3:0]  event_corrected = 4'd0;
    logic [3:0]  event_uncorrectable = 4'd0;
    logic [3:0]  event_overflow = 4'd0;
    logic [3:0]  event_lock_loss = 4'd0;
    logic [3:0]  link_clear = 4'd0;
    wire  [31:0] tx_byte;
    wire  [3:0]  tx_write;
    wire  [15:0] echo_control;
    wire  [3:0]  link_reset_request;
    wire         output_reset_request;
    logic [3:0]  link_reset_done = 4'd0;
    logic [3:0]  output_reset_done = 4'd0;
    wire         irq_request;

    register_file dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_enable          (1'b0),
        .spi_cs_n             (spi_cs_n),
        .spi_hold             (spi_hold),
        .request_toggle       (request_toggle),
        .request_address      (request_address),
        .request_write        (request_write),
        .request_data         (request_data),
        .acknowledge_toggle   (acknowledge_toggle),
        .read_data            (read_data),
        .frame_lock           (frame_lock),
        .backchannel_busy     (backchannel_busy),
        .cdr_frequency        (cdr_frequency),
        .echo_dac             (echo_dac),
        .event_corrected      (event_corrected),
        .event_uncorrectable  (event_uncorrectable),
        .event_overflow       (event_overflow),
        .event_lock_loss      (event_lock_loss),
        .link_clear           (link_clear),
        .tx_byte              (tx_byte),
        .tx_write             (tx_write),
        .echo_control         (echo_control),
        .link_reset_request   (link_reset_request),
        .output_reset_request (output_reset_request),
        .link_reset_done      (link_reset_done),
        .output_reset_done    (output_reset_done),
        .irq_request          (irq_request)
    );

    always #4.3475 clk = ~clk;

    int errors = 0;

    // tx_write pulses seen per link
    int tx_writes[4] = '{0, 0, 0, 0};
    logic [7:0] tx_last[4];

    always @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (tx_write[i]) begin
                tx_writes[i]++;
                tx_last[i] = tx_byte[8*i +: 8];
            end
        end
    end

    task automatic check(string name, logic [15:0] actual, logic [15:0] expected);
        if (actual !== expected) begin
            $display("FAIL %s: read %04h, expected %04h", name, actual, expected);
            errors++;
        end
    endtask

    // toggle between edges and wait for the acknowledge, which must come at
    // the third edge after the toggle
    task automatic access(logic write, logic [6:0] address, logic [15:0] data, output logic [15:0] value);
        @(negedge clk);
        request_write = write;
        request_address = address;
        request_data = data;
        request_toggle = ~request_toggle;
        repeat (2) @(negedge clk);
        if (acknowledge_toggle == request_toggle) begin
            $display("FAIL access %02h: acknowledged early", address);
            errors++;
        end
        @(negedge clk);
        if (acknowledge_toggle != request_toggle) begin
            $display("FAIL access %02h: not acknowledged at the third edge", address);
            errors++;
        end
        value = read_data;
        repeat (2) @(negedge clk);
    endtask

    task automatic write_register(logic [6:0] address, logic [15:0] data);
        logic [15:0] unused;
        access(1'b1, address, data, unused);
    endtask

    task automatic read_register(logic [6:0] address, output logic [15:0] value);
        access(1'b0, address, 16'hFFFF, value);
    endtask

    task automatic expect_register(string name, logic [6:0] address, logic [15:0] expected);
        logic [15:0] value;
        read_register(address, value);
        check(name, value, expected);
    endtask

    // an access whose register update falls in the same edge as an event
    // pulse on the given bit of the given event vector
    task automatic access_with_event(logic write, logic [6:0] address, logic [15:0] data, int kind, int unsigned link, output logic [15:0] value);
        @(negedge clk);
        request_write = write;
        request_address = address;
        request_data = data;
        request_toggle = ~request_toggle;
        repeat (2) @(negedge clk);
        case (kind)
            0: event_corrected[link] = 1'b1;
            1: event_uncorrectable[link] = 1'b1;
            2: event_overflow[link] = 1'b1;
            default: event_lock_loss[link] = 1'b1;
        endcase
        @(negedge clk);
        event_corrected = 4'd0;
        event_uncorrectable = 4'd0;
        event_overflow = 4'd0;
        event_lock_loss = 4'd0;
        if (acknowledge_toggle != request_toggle) begin
            $display("FAIL access with event %02h: not acknowledged at the third edge", address);
            errors++;
        end
        value = read_data;
        repeat (2) @(negedge clk);
    endtask

    // a SOFT_RESET write whose update falls in the same edge as a done pulse
    task automatic write_with_done(logic [15:0] data, logic [3:0] link_done);
        @(negedge clk);
        request_write = 1'b1;
        request_address = 7'h01;
        request_data = data;
        request_toggle = ~request_toggle;
        repeat (2) @(negedge clk);
        link_reset_done = link_done;
        @(negedge clk);
        link_reset_done = 4'd0;
        if (acknowledge_toggle != request_toggle) begin
            $display("FAIL write with done: not acknowledged at the third edge");
            errors++;
        end
        repeat (2) @(negedge clk);
    endtask

    // an access whose register update falls in the edge at which a link's
    // back-channel done is set; busy falls on the negative edge before it
    task automatic access_with_busy_fall(logic write, logic [6:0] address, logic [15:0] data, int unsigned link, int lead,
                                         output logic [15:0] value);
        backchannel_busy[link] = 1'b1;
        repeat (2) @(negedge clk);
        request_write = write;
        request_address = address;
        request_data = data;
        request_toggle = ~request_toggle;
        repeat (2 - lead) @(negedge clk);
        backchannel_busy[link] = 1'b0;
        repeat (lead + 1) @(negedge clk);
        value = read_data;
        repeat (2) @(negedge clk);
    endtask

    // busy for a frame, and a link clear from cycle clear_start on (-1 for none), which ends busy in the
    // next cycle as the framer's clear does
    task automatic busy_frame(int unsigned link, int cycles, int clear_start);
        for (int cycle = 0; cycle < cycles + 12; cycle++) begin
            @(negedge clk);
            backchannel_busy[link] = cycle < cycles && !(clear_start >= 0 && cycle > clear_start);
            link_clear[link] = clear_start >= 0 && cycle >= clear_start;
        end
        @(negedge clk);
        link_clear[link] = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    task automatic pulse_event(int kind, int unsigned link, int count);
        repeat (count) begin
            @(negedge clk);
            case (kind)
                0: event_corrected[link] = 1'b1;
                1: event_uncorrectable[link] = 1'b1;
                2: event_overflow[link] = 1'b1;
                default: event_lock_loss[link] = 1'b1;
            endcase
        end
        @(negedge clk);
        event_corrected = 4'd0;
        event_uncorrectable = 4'd0;
        event_overflow = 4'd0;
        event_lock_loss = 4'd0;
    endtask

    // a BC_TX write, with the edge after the toggle at which tx_write is first seen high and
    // irq_request first seen low (-1 for never within six edges)
    task automatic watched_byte(logic [6:0] address, logic [15:0] data, int unsigned link, output int taken,
                                output int cleared);
        taken = -1;
        cleared = -1;
        @(negedge clk);
        request_write = 1'b1;
        request_address = address;
        request_data = data;
        request_toggle = ~request_toggle;
        for (int edge_index = 1; edge_index <= 6; edge_index++) begin
            @(negedge clk);
            if (taken < 0 && tx_write[link])
                taken = edge_index;
            if (cleared < 0 && !irq_request)
                cleared = edge_index;
        end
    endtask

    // a write that lands in the first cycle after a link clear or a soft reset bit ends
    task automatic write_after_reset(logic [6:0] address, logic [15:0] data, logic [3:0] clear, logic [3:0] link_done);
        @(negedge clk);
        link_clear = clear;
        request_write = 1'b1;
        request_address = address;
        request_data = data;
        request_toggle = ~request_toggle;
        @(negedge clk);
        link_reset_done = link_done;
        @(negedge clk);
        link_reset_done = 4'd0;
        link_clear = 4'd0;
        repeat (3) @(negedge clk);
    endtask

    // rising edges of irq_request
    int irq_rises = 0;
    logic irq_seen = 1'b0;

    always @(negedge clk) begin
        if (irq_request === 1'b1 && irq_seen !== 1'b1)
            irq_rises++;
        irq_seen = irq_request;
    end

    task automatic pulse_done(logic [3:0] link_done, logic [3:0] output_done);
        @(negedge clk);
        link_reset_done = link_done;
        output_reset_done = output_done;
        @(negedge clk);
        link_reset_done = 4'd0;
        output_reset_done = 4'd0;
    endtask

    initial begin
        logic [15:0] value;
        int sent_before;
        int rises_before;
        int taken;
        int cleared;
        logic [6:0] neighbours[7];

        repeat (3) @(negedge clk);
        if (spi_hold !== 1'b1) begin
            $display("FAIL spi hold not set in reset");
            errors++;
        end
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // reset values
        expect_register("CHIP_ID", 7'h00, 16'h4D44);
        expect_register("SOFT_RESET reset", 7'h01, 16'h0000);
        expect_register("STATUS reset", 7'h02, 16'h0000);
        expect_register("IRQ_STATUS reset", 7'h03, 16'h0000);
        expect_register("IRQ_ENABLE reset", 7'h04, 16'h0000);
        expect_register("REVISION", 7'h05, 16'h0400);
        read_register(7'h05, value);
        check("REVISION all-layer revision", {8'd0, value[15:8]}, 16'h0004);
        check("REVISION metal revision", {8'd0, value[7:0]}, 16'h0000);
        expect_register("BC_DONE reset", 7'h06, 16'h0000);
        expect_register("BC_DONE_ENABLE reset", 7'h07, 16'h0000);
        expect_register("BC_CONTROL reset", 7'h08, 16'h0000);
        for (int i = 0; i < 4; i++) begin
            for (int offset = 0; offset < 8; offset++) begin
                logic [15:0] expected;
                expected = (offset == 5) ? 16'h000B : 16'h0000;
                expect_register($sformatf("link %0d register %0d reset", i, offset), 7'(16 + 8*i + offset), expected);
            end
        end
        if (echo_control !== 16'hBBBB || link_reset_request !== 4'd0 || output_reset_request !== 1'b0 || irq_request !== 1'b0) begin
            $display("FAIL control outputs after reset");
            errors++;
        end

        // spi hold released once spi_cs_n is seen high
        if (spi_hold !== 1'b0) begin
            $display("FAIL spi hold not released with spi_cs_n high");
            errors++;
        end

        // unlisted addresses and read-only registers
        write_register(7'h00, 16'h1234);
        expect_register("CHIP_ID after write", 7'h00, 16'h4D44);
        write_register(7'h05, 16'hFFFF);
        expect_register("REVISION after write", 7'h05, 16'h0400);
        write_register(7'h05, 16'h0000);
        expect_register("REVISION after a write of 0", 7'h05, 16'h0400);
        write_register(7'h05, 16'h00FE);
        expect_register("REVISION after a write of 0x00FE", 7'h05, 16'h0400);
        write_register(7'h09, 16'hFFFF);
        expect_register("unlisted 09", 7'h09, 16'h0000);
        write_register(7'h48, 16'hFFFF);
        expect_register("unlisted 48", 7'h48, 16'h0000);
        write_register(7'h30, 16'hFFFF);
        expect_register("unlisted 30", 7'h30, 16'h0000);
        write_register(7'h7F, 16'hFFFF);
        expect_register("unlisted 7F", 7'h7F, 16'h0000);
        expect_register("unlisted 0F", 7'h0F, 16'h0000);

        // read data only loads on a read
        read_register(7'h00, value);
        access(1'b1, 7'h7F, 16'hFFFF, value);
        check("read data kept over a write", value, 16'h4D44);

        // BC_CONTROL bits and decode
        write_register(7'h08, 16'hFFFF);
        expect_register("BC_CONTROL all ones", 7'h08, 16'h0001);
        write_register(7'h08, 16'hFFFE);
        expect_register("BC_CONTROL bit 0 clear", 7'h08, 16'h0000);
        neighbours = '{7'h09, 7'h0A, 7'h0C, 7'h00, 7'h18, 7'h28, 7'h48};
        foreach (neighbours[i])
            write_register(neighbours[i], 16'hFFFF);
        expect_register("BC_CONTROL after ones at its neighbours", 7'h08, 16'h0000);
        write_register(7'h08, 16'h0001);
        foreach (neighbours[i])
            write_register(neighbours[i], 16'h0000);
        expect_register("BC_CONTROL after zeros at its neighbours", 7'h08, 16'h0001);
        write_register(7'h08, 16'h0000);

        // status
        frame_lock = 4'b1010;
        backchannel_busy = 4'b0110;
        expect_register("STATUS", 7'h02, 16'h006A);
        frame_lock = 4'd0;
        backchannel_busy = 4'd0;

        // read-only link registers
        echo_dac = 32'h80_7F_01_FF;
        cdr_frequency = {9'h1EA, 9'h016, 9'h100, 9'h0FF};
        expect_register("ECHO_DAC 0", 7'h16, 16'h00FF);
        expect_register("ECHO_DAC 1", 7'h1E, 16'h0001);
        expect_register("ECHO_DAC 2", 7'h26, 16'h007F);
        expect_register("ECHO_DAC 3", 7'h2E, 16'h0080);
        expect_register("CDR_FREQ 0", 7'h17, 16'h00FF);
        expect_register("CDR_FREQ 1", 7'h1F, 16'hFF00);
        expect_register("CDR_FREQ 2", 7'h27, 16'h0016);
        expect_register("CDR_FREQ 3", 7'h2F, 16'hFFEA);
        write_register(7'h16, 16'h1234);
        expect_register("ECHO_DAC write ignored", 7'h16, 16'h00FF);

        // echo control
        write_register(7'h15, 16'hFFF4);
        write_register(7'h2D, 16'h0003);
        expect_register("ECHO_CTRL 0", 7'h15, 16'h0004);
        expect_register("ECHO_CTRL 3", 7'h2D, 16'h0003);
        expect_register("ECHO_CTRL 1", 7'h1D, 16'h000B);
        if (echo_control !== 16'h3BB4) begin
            $display("FAIL echo_control outputs %04h", echo_control);
            errors++;
        end

        // interrupt enable and status
        write_register(7'h04, 16'hFFFF);
        expect_register("IRQ_ENABLE", 7'h04, 16'h0FFF);
        write_register(7'h04, 16'h0000);
        pulse_event(2, 1, 1);
        pulse_event(3, 2, 1);
        pulse_event(1, 3, 1);
        expect_register("IRQ_STATUS events", 7'h03, 16'h0842);
        if (irq_request !== 1'b0) begin
            $display("FAIL irq without enable");
            errors++;
        end
        write_register(7'h04, 16'h0040);
        if (irq_request !== 1'b1) begin
            $display("FAIL irq with enabled status");
            errors++;
        end
        write_register(7'h03, 16'h0040);
        expect_register("IRQ_STATUS after W1C", 7'h03, 16'h0802);
        if (irq_request !== 1'b0) begin
            $display("FAIL irq after clearing");
            errors++;
        end
        write_register(7'h03, 16'h0FFF);
        expect_register("IRQ_STATUS cleared", 7'h03, 16'h0000);

        // W1C meeting an event sets the bit
        access_with_event(1'b1, 7'h03, 16'h0FFF, 2, 0, value);
        expect_register("IRQ_STATUS W1C and event", 7'h03, 16'h0001);
        write_register(7'h03, 16'h0FFF);

        // back-channel done and its enable
        // the busy bits of the status read above have left dones on links 1 and 2
        expect_register("BC_DONE after the status read", 7'h06, 16'h0006);
        write_register(7'h06, 16'h000F);
        write_register(7'h07, 16'hFFFF);
        expect_register("BC_DONE_ENABLE", 7'h07, 16'h000F);
        expect_register("IRQ_ENABLE with BC_DONE_ENABLE set", 7'h04, 16'h0040);
        write_register(7'h07, 16'h0000);
        busy_frame(2, 44, -1);
        expect_register("BC_DONE after a frame", 7'h06, 16'h0004);
        if (irq_request !== 1'b0) begin
            $display("FAIL irq with done not enabled");
            errors++;
        end
        write_register(7'h07, 16'h0004);
        if (irq_request !== 1'b1) begin
            $display("FAIL irq without enabled done");
            errors++;
        end
        write_register(7'h07, 16'h000B);
        if (irq_request !== 1'b0) begin
            $display("FAIL irq with other dones enabled");
            errors++;
        end
        write_register(7'h06, 16'h000B);
        expect_register("BC_DONE after writing other bits", 7'h06, 16'h0004);
        write_register(7'h06, 16'hFFF4);
        expect_register("BC_DONE cleared", 7'h06, 16'h0000);
        write_register(7'h07, 16'h0000);

        // done and IRQ_STATUS sources
        busy_frame(0, 12, -1);
        pulse_event(2, 3, 1);
        write_register(7'h04, 16'h0008);
        write_register(7'h07, 16'h0001);
        write_register(7'h03, 16'h0008);
        if (irq_request !== 1'b1) begin
            $display("FAIL irq with a done bit alone");
            errors++;
        end
        pulse_event(2, 3, 1);
        write_register(7'h06, 16'h0001);
        if (irq_request !== 1'b1) begin
            $display("FAIL irq with an IRQ_STATUS bit alone");
            errors++;
        end
        write_register(7'h03, 16'h0FFF);
        write_register(7'h04, 16'h0000);
        write_register(7'h07, 16'h0000);

        // W1C meeting a done, and one cycle after it
        access_with_busy_fall(1'b1, 7'h06, 16'h0002, 1, 0, value);
        expect_register("BC_DONE W1C meeting the set", 7'h06, 16'h0002);
        access_with_busy_fall(1'b1, 7'h06, 16'h0002, 1, 1, value);
        expect_register("BC_DONE W1C a cycle after the set", 7'h06, 16'h0000);
        access_with_busy_fall(1'b0, 7'h06, 16'h0000, 3, 0, value);
        check("BC_DONE read meeting the set", value, 16'h0000);
        expect_register("BC_DONE after the read", 7'h06, 16'h0008);
        write_register(7'h06, 16'h000F);

        // link clear inside the frame, in its last cycle, and after it
        busy_frame(0, 44, 20);
        expect_register("BC_DONE after a clear in the frame", 7'h06, 16'h0000);
        busy_frame(0, 44, 43);
        expect_register("BC_DONE after a clear in the last cycle", 7'h06, 16'h0000);
        busy_frame(0, 44, 44);
        expect_register("BC_DONE after a clear one cycle late", 7'h06, 16'h0001);
        busy_frame(0, 44, 50);
        expect_register("BC_DONE kept by a later clear", 7'h06, 16'h0001);
        write_register(7'h06, 16'h0001);

        // auto-clear off: an accepted byte leaves its done bit
        busy_frame(1, 12, -1);
        write_register(7'h07, 16'h0002);
        watched_byte(7'h1C, 16'h0061, 1, taken, cleared);
        check("byte taken with auto-clear off", 16'(taken), 16'd3);
        check("irq kept with auto-clear off", 16'(cleared), 16'hFFFF);
        expect_register("BC_DONE kept with auto-clear off", 7'h06, 16'h0002);

        // auto-clear on: the bit and irq_request fall in the cycle in which the byte is taken
        busy_frame(0, 12, -1);
        busy_frame(2, 12, -1);
        busy_frame(3, 12, -1);
        write_register(7'h08, 16'h0001);
        expect_register("BC_CONTROL set", 7'h08, 16'h0001);
        watched_byte(7'h1C, 16'h0062, 1, taken, cleared);
        check("byte taken with auto-clear on", 16'(taken), 16'd3);
        check("irq_request cleared with the byte", 16'(cleared), 16'd3);
        expect_register("BC_DONE with link 1 cleared", 7'h06, 16'h000D);
        if (tx_last[1] !== 8'h62) begin
            $display("FAIL auto-cleared byte %02h", tx_last[1]);
            errors++;
        end

        // dropped while busy, in a link clear, or while SOFT_RESET is set, each with its own bit enabled
        // busy and the clear stay until the bit is read, because their fall would set it again
        write_register(7'h07, 16'h0004);
        backchannel_busy[2] = 1'b1;
        watched_byte(7'h24, 16'h0063, 2, taken, cleared);
        check("byte dropped while busy", 16'(taken), 16'hFFFF);
        check("irq kept by a byte dropped while busy", 16'(cleared), 16'hFFFF);
        expect_register("BC_DONE after a byte dropped while busy", 7'h06, 16'h000D);
        backchannel_busy[2] = 1'b0;
        write_register(7'h07, 16'h0008);
        link_clear[3] = 1'b1;
        watched_byte(7'h2C, 16'h0064, 3, taken, cleared);
        check("byte dropped in a link clear", 16'(taken), 16'hFFFF);
        check("irq kept by a byte dropped in a link clear", 16'(cleared), 16'hFFFF);
        expect_register("BC_DONE after a byte dropped in a link clear", 7'h06, 16'h000D);
        link_clear[3] = 1'b0;
        write_register(7'h07, 16'h0001);
        write_register(7'h01, 16'h0001);
        watched_byte(7'h14, 16'h0065, 0, taken, cleared);
        check("byte dropped while SOFT_RESET is set", 16'(taken), 16'hFFFF);
        check("irq kept by a byte dropped while SOFT_RESET is set", 16'(cleared), 16'hFFFF);
        expect_register("BC_DONE after dropped bytes", 7'h06, 16'h000D);

        // a byte dropped by SOFT_RESET before the link clear, meeting a done
        write_register(7'h06, 16'h0001);
        sent_before = tx_writes[0];
        access_with_busy_fall(1'b1, 7'h14, 16'h0066, 0, 0, value);
        expect_register("BC_DONE set by a done meeting a byte dropped in reset", 7'h06, 16'h000D);
        if (tx_writes[0] != sent_before) begin
            $display("FAIL byte dropped in reset was sent");
            errors++;
        end
        pulse_done(4'b0001, 4'b0000);
        expect_register("SOFT_RESET link 0 done", 7'h01, 16'h0000);

        // accepted byte before, in and after the cycle of the previous frame's done
        write_register(7'h07, 16'h0002);
        sent_before = tx_writes[1];
        rises_before = irq_rises;
        access_with_busy_fall(1'b1, 7'h1C, 16'h0067, 1, 0, value);
        expect_register("BC_DONE after a byte meeting the done", 7'h06, 16'h000D);
        check("irq rises with a byte meeting the done", 16'(irq_rises - rises_before), 16'd0);
        check("byte meeting the done taken", 16'(tx_writes[1] - sent_before), 16'd1);
        access_with_busy_fall(1'b1, 7'h1C, 16'h0068, 1, 1, value);
        expect_register("BC_DONE after a byte a cycle after the done", 7'h06, 16'h000D);
        check("irq rises with a byte a cycle after the done", 16'(irq_rises - rises_before), 16'd1);
        check("byte a cycle after the done taken", 16'(tx_writes[1] - sent_before), 16'd2);
        access_with_busy_fall(1'b1, 7'h1C, 16'h0069, 1, -1, value);
        expect_register("BC_DONE after a byte a cycle before the done", 7'h06, 16'h000F);
        check("irq rises with a byte a cycle before the done", 16'(irq_rises - rises_before), 16'd2);
        check("byte a cycle before the done dropped", 16'(tx_writes[1] - sent_before), 16'd2);
        if (tx_last[1] !== 8'h68) begin
            $display("FAIL last byte taken %02h, expected 68", tx_last[1]);
            errors++;
        end

        // link clears, soft resets and spi_cs_n leave BC_CONTROL, and a byte in the first cycle
        // after each reset ends is taken and clears its bit
        write_register(7'h07, 16'h0000);
        write_after_reset(7'h1C, 16'h006A, 4'b1111, 4'b0000);
        check("byte after a link clear", {8'd0, tx_last[1]}, 16'h006A);
        expect_register("BC_DONE after a byte following a link clear", 7'h06, 16'h000D);
        expect_register("BC_CONTROL after link clears", 7'h08, 16'h0001);
        write_register(7'h01, 16'h0004);
        write_after_reset(7'h24, 16'h006B, 4'b0000, 4'b0100);
        check("byte after a link soft reset", {8'd0, tx_last[2]}, 16'h006B);
        expect_register("BC_CONTROL after a link soft reset", 7'h08, 16'h0001);
        expect_register("BC_DONE after a byte following a link soft reset", 7'h06, 16'h0009);
        write_register(7'h01, 16'h0010);
        pulse_done(4'b0000, 4'b1111);
        expect_register("BC_CONTROL after an output-path soft reset", 7'h08, 16'h0001);
        expect_register("SOFT_RESET after an output-path soft reset", 7'h01, 16'h0000);
        spi_cs_n = 1'b0;
        repeat (4) @(negedge clk);
        spi_cs_n = 1'b1;
        expect_register("BC_CONTROL after spi_cs_n", 7'h08, 16'h0001);
        write_register(7'h08, 16'h0000);
        write_register(7'h06, 16'h000F);
        expect_register("BC_DONE cleared after auto-clear", 7'h06, 16'h0000);

        // counters
        pulse_event(0, 0, 5);
        pulse_event(1, 1, 3);
        pulse_event(2, 2, 7);
        pulse_event(3, 3, 2);
        expect_register("CORRECTED 0", 7'h10, 16'd5);
        expect_register("UNCORRECTABLE 1", 7'h19, 16'd3);
        expect_register("OVERFLOW 2", 7'h22, 16'd7);
        expect_register("LOCK_LOSS 3", 7'h2B, 16'd2);
        expect_register("CORRECTED 1", 7'h18, 16'd0);
        write_register(7'h10, 16'h5555);
        expect_register("CORRECTED 0 cleared by write", 7'h10, 16'd0);

        // counter write meeting an increment reads 0
        pulse_event(2, 2, 1);
        access_with_event(1'b1, 7'h22, 16'h0000, 2, 2, value);
        expect_register("OVERFLOW 2 write and event", 7'h22, 16'd0);

        // counter read meeting an increment returns the value sent_before
        pulse_event(3, 3, 1);
        access_with_event(1'b0, 7'h2B, 16'h0000, 3, 3, value);
        check("LOCK_LOSS 3 read and event", value, 16'd3);
        expect_register("LOCK_LOSS 3 after", 7'h2B, 16'd4);

        // saturation
        write_register(7'h18, 16'h0000);
        @(negedge clk);
        event_corrected[1] = 1'b1;
        repeat (65540) @(negedge clk);
        event_corrected[1] = 1'b0;
        expect_register("CORRECTED 1 saturated", 7'h18, 16'hFFFF);
        write_register(7'h18, 16'h1234);
        expect_register("CORRECTED 1 saturated, cleared by write", 7'h18, 16'd0);

        // link clear empties that link's counters only
        pulse_event(0, 2, 4);
        pulse_event(0, 3, 6);
        @(negedge clk);
        link_clear[2] = 1'b1;
        @(negedge clk);
        link_clear[2] = 1'b0;
        expect_register("CORRECTED 2 after link clear", 7'h20, 16'd0);
        expect_register("UNCORRECTABLE 1 after other link clear", 7'h19, 16'd3);
        expect_register("CORRECTED 3 kept", 7'h28, 16'd6);

        // a saturated counter with its event held is cleared by its link clear
        @(negedge clk);
        event_corrected[1] = 1'b1;
        repeat (65540) @(negedge clk);
        link_clear[1] = 1'b1;
        @(negedge clk);
        link_clear[1] = 1'b0;
        event_corrected[1] = 1'b0;
        expect_register("CORRECTED 1 saturated, cleared by link clear", 7'h18, 16'd0);
        expect_register("UNCORRECTABLE 1 after its link clear", 7'h19, 16'd0);

        // control bytes
        sent_before = tx_writes[1];
        write_register(7'h1C, 16'hFFA7);
        @(negedge clk);
        if (tx_writes[1] != sent_before + 1 || tx_last[1] !== 8'hA7) begin
            $display("FAIL BC_TX write: %0d pulses, byte %02h", tx_writes[1] - sent_before, tx_last[1]);
            errors++;
        end
        backchannel_busy[1] = 1'b1;
        expect_register("BC_TX 1 busy", 7'h1C, 16'h01A7);
        write_register(7'h1C, 16'h0033);
        expect_register("BC_TX 1 write while busy dropped", 7'h1C, 16'h01A7);
        backchannel_busy[1] = 1'b0;
        if (tx_writes[1] != sent_before + 1) begin
            $display("FAIL BC_TX write while busy was sent");
            errors++;
        end
        link_clear[1] = 1'b1;
        write_register(7'h1C, 16'h0044);
        link_clear[1] = 1'b0;
        expect_register("BC_TX 1 write in reset dropped", 7'h1C, 16'h00A7);
        if (tx_writes[1] != sent_before + 1) begin
            $display("FAIL BC_TX write in reset was sent");
            errors++;
        end
        write_register(7'h2C, 16'h005A);
        expect_register("BC_TX 3", 7'h2C, 16'h005A);

        // soft reset, set by writing 1 and cleared by the handshake's done
        write_register(7'h01, 16'h0005);
        expect_register("SOFT_RESET set", 7'h01, 16'h0005);
        if (link_reset_request !== 4'b0101 || output_reset_request !== 1'b0) begin
            $display("FAIL soft reset requests %b %b", link_reset_request, output_reset_request);
            errors++;
        end
        sent_before = tx_writes[0];
        write_register(7'h14, 16'h0011);
        if (tx_writes[0] != sent_before) begin
            $display("FAIL BC_TX write during a soft reset request was sent");
            errors++;
        end

        // a write meeting a handshake keeps set bits and starts new ones
        write_register(7'h01, 16'h0003);
        expect_register("SOFT_RESET write in progress", 7'h01, 16'h0007);
        pulse_done(4'b0001, 4'b0000);
        expect_register("SOFT_RESET link 0 done", 7'h01, 16'h0006);
        pulse_done(4'b0110, 4'b0000);
        expect_register("SOFT_RESET links done", 7'h01, 16'h0000);
        pulse_done(4'b0001, 4'b0000);
        expect_register("SOFT_RESET stray done", 7'h01, 16'h0000);

        // a 1 written to a set bit as its handshake ends starts nothing new,
        // while a newly written bit starts its own
        write_register(7'h01, 16'h0002);
        write_with_done(16'h0003, 4'b0010);
        expect_register("SOFT_RESET write meeting done", 7'h01, 16'h0001);
        pulse_done(4'b0001, 4'b0000);
        expect_register("SOFT_RESET second done", 7'h01, 16'h0000);

        // output-path reset completes when every ring has finished
        write_register(7'h01, 16'h0010);
        expect_register("SOFT_RESET output", 7'h01, 16'h0010);
        pulse_done(4'b0000, 4'b0011);
        expect_register("SOFT_RESET output partly done", 7'h01, 16'h0010);
        write_register(7'h01, 16'h0018);
        pulse_done(4'b0000, 4'b0100);
        expect_register("SOFT_RESET output three done", 7'h01, 16'h0018);
        pulse_done(4'b1000, 4'b1000);
        expect_register("SOFT_RESET all done", 7'h01, 16'h0000);
        if (output_reset_request !== 1'b0 || link_reset_request !== 4'd0) begin
            $display("FAIL soft reset requests after done");
            errors++;
        end

        // spi hold follows the word_clk reset and waits for spi_cs_n high
        spi_cs_n = 1'b0;
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        if (spi_hold !== 1'b1) begin
            $display("FAIL spi hold not set by reset");
            errors++;
        end
        rst_n = 1'b1;
        repeat (10) @(negedge clk);
        if (spi_hold !== 1'b1) begin
            $display("FAIL spi hold released with spi_cs_n low");
            errors++;
        end
        spi_cs_n = 1'b1;
        repeat (4) @(negedge clk);
        if (spi_hold !== 1'b0) begin
            $display("FAIL spi hold kept with spi_cs_n high");
            errors++;
        end
        expect_register("IRQ_ENABLE after reset", 7'h04, 16'h0000);
        expect_register("ECHO_CTRL 0 after reset", 7'h15, 16'h000B);

        // rst_n ends a frame: no done, and the done registers and BC_CONTROL clear
        write_register(7'h07, 16'h0005);
        write_register(7'h08, 16'h0001);
        busy_frame(2, 10, -1);
        @(negedge clk);
        backchannel_busy[0] = 1'b1;
        repeat (5) @(negedge clk);

        // the spi slave's request toggle is cleared with the word_clk reset
        rst_n = 1'b0;
        request_toggle = 1'b0;
        @(negedge clk);
        backchannel_busy[0] = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        expect_register("BC_CONTROL in the first access after reset", 7'h08, 16'h0000);
        expect_register("BC_DONE after reset", 7'h06, 16'h0000);
        expect_register("BC_DONE_ENABLE after reset", 7'h07, 16'h0000);
        if (irq_request !== 1'b0) begin
            $display("FAIL irq after reset");
            errors++;
        end
        write_register(7'h08, 16'h0001);
        expect_register("BC_CONTROL written after reset", 7'h08, 16'h0001);

        if (errors == 0) begin
            $display("PASS register_file_tb");
            $finish;
        end else begin
            $display("FAIL register_file_tb: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
