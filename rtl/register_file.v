module register_file (
    input             clk,
    input             rst_n,
    input             scan_enable,

    input             spi_cs_n,
    output reg        spi_hold,
    input             request_toggle,
    input      [6:0]  request_address,
    input             request_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [15:0] request_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg        acknowledge_toggle,
    output reg [15:0] read_data,

    input      [3:0]  frame_lock,
    input      [3:0]  backchannel_busy,
    input      [35:0] cdr_frequency,
    input      [31:0] echo_dac,
    input      [3:0]  event_corrected,
    input      [3:0]  event_uncorrectable,
    input      [3:0]  event_overflow,
    input      [3:0]  event_lock_loss,
    input      [3:0]  link_clear,
    output     [31:0] tx_byte,
    output     [3:0]  tx_write,
    output     [15:0] echo_control,

    output     [3:0]  link_reset_request,
    output            output_reset_request,
    input      [3:0]  link_reset_done,
    input      [3:0]  output_reset_done,

    output            irq_request
);

    localparam [15:0] CHIP_ID = 16'h4D44;
    // bits 15 to 8: the all-layer revision; bits 7 to 0: the metal revision
    localparam [15:0] REVISION = 16'h0400;
    localparam [3:0]  ECHO_CTRL_RESET = 4'hB;

    // spi clear hold
    // the spi_cs_n synchronizer has no reset so that it keeps sampling the pin
    // through a reset, and a frame that starts as the reset ends is accepted
    wire cs_n_synchronized;

    synchronizer #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_cs_n_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (spi_cs_n),
        .q     (cs_n_synchronized)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_hold <= 1'b1;
        end else if (cs_n_synchronized) begin
            spi_hold <= 1'b0;
        end
    end

    // request handshake
    wire request_synchronized;

    synchronizer #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_synchronized)
    );

    wire access = (request_synchronized != acknowledge_toggle);
    wire write_access = access & request_write;
    wire read_access = access & ~request_write;

    // address decode
    wire       link_space = (request_address[6:4] == 3'd1) | (request_address[6:4] == 3'd2);
    wire [1:0] link_index = request_address[4:3] ^ 2'b10;
    wire [2:0] link_offset = request_address[2:0];

    wire write_soft_reset = write_access & (request_address == 7'h01);
    wire write_irq_status = write_access & (request_address == 7'h03);
    wire write_irq_enable = write_access & (request_address == 7'h04);
    wire write_bc_done = write_access & (request_address == 7'h06);
    wire write_bc_done_enable = write_access & (request_address == 7'h07);
    wire write_bc_control = write_access & (request_address == 7'h08);

    wire write_link = write_access & link_space;

    // soft reset
    // a written 1 starts a handshake only on a bit that is clear, and a done
    // signal clears only a bit that was already set
    reg [4:0] soft_reset;
    reg [3:0] output_done_seen;

    wire [3:0] output_done_all = output_done_seen | output_reset_done;
    wire       output_reset_finished = soft_reset[4] & (&output_done_all);
    wire [4:0] soft_reset_done = {output_reset_finished, link_reset_done & soft_reset[3:0]};
    wire [4:0] soft_reset_start = request_data[4:0] & ~soft_reset & {5{write_soft_reset}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset <= 5'd0;
        end else begin
            soft_reset <= (soft_reset & ~soft_reset_done) | soft_reset_start;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_done_seen <= 4'd0;
        end else if (!soft_reset[4] || output_reset_finished) begin
            output_done_seen <= 4'd0;
        end else begin
            output_done_seen <= output_done_all;
        end
    end

    assign link_reset_request = soft_reset[3:0];
    assign output_reset_request = soft_reset[4];

    // interrupt status and enable
    reg  [11:0] irq_status;
    reg  [11:0] irq_enable;
    wire [11:0] irq_event = {event_uncorrectable, event_lock_loss, event_overflow};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 12'd0;
        end else if (write_irq_status) begin
            irq_status <= (irq_status & ~request_data[11:0]) | irq_event;
        end else begin
            irq_status <= irq_status | irq_event;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 12'd0;
        end else if (write_irq_enable) begin
            irq_enable <= request_data[11:0];
        end
    end

    // back-channel done
    // busy_seen remembers a busy back channel that no link clear ends, so a
    // done bit is set when busy falls at the end of a sent frame and never
    // when a link clear or the chip reset ends the frame; a resend after a
    // frame sync keeps busy high and sets the bit once, at its end
    reg  [3:0] busy_seen;
    reg  [3:0] bc_done;
    reg  [3:0] bc_done_enable;
    wire [3:0] bc_done_set = busy_seen & ~backchannel_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_seen <= 4'd0;
        end else begin
            busy_seen <= backchannel_busy & ~link_clear;
        end
    end

    // back-channel control
    // only rst_n clears auto_clear; the software resets and spi_cs_n leave it
    reg        auto_clear;
    wire [3:0] byte_accepted;
    wire [3:0] bc_done_clear = byte_accepted & {4{auto_clear}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            auto_clear <= 1'b0;
        end else if (write_bc_control) begin
            auto_clear <= request_data[0];
        end
    end

    // a written 1 in the cycle in which the bit is set leaves it set
    // an accepted control byte with auto_clear set clears the bit, and wins
    // over the previous frame's done in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_done <= 4'd0;
        end else if (write_bc_done) begin
            bc_done <= ((bc_done & ~request_data[3:0]) | bc_done_set) & ~bc_done_clear;
        end else begin
            bc_done <= (bc_done | bc_done_set) & ~bc_done_clear;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_done_enable <= 4'd0;
        end else if (write_bc_done_enable) begin
            bc_done_enable <= request_data[3:0];
        end
    end

    assign irq_request = |(irq_status & irq_enable) | |(bc_done & bc_done_enable);

    // event counters, four per link in register order
    wire [15:0]  counter_event = {event_lock_loss[3], event_overflow[3], event_uncorrectable[3], event_corrected[3],
                                  event_lock_loss[2], event_overflow[2], event_uncorrectable[2], event_corrected[2],
                                  event_lock_loss[1], event_overflow[1], event_uncorrectable[1], event_corrected[1],
                                  event_lock_loss[0], event_overflow[0], event_uncorrectable[0], event_corrected[0]};
    wire [255:0] counter_value;
    wire [31:0]  last_byte;

    genvar counter;

    generate
        for (counter = 0; counter < 16; counter = counter + 1) begin : g_counter
            localparam [3:0] INDEX = counter;

            reg  [15:0] count;
            wire        count_clk;
            wire        write_hit = write_link & (link_index == INDEX[3:2]) & (link_offset == {1'b0, INDEX[1:0]});
            wire        count_clear = link_clear[INDEX[3:2]] | write_hit;
            wire        count_up = counter_event[counter] & (count != 16'hFFFF);

            clock_gate u_count_gate (
                .clk         (clk),
                .enable      (count_clear | count_up),
                .test_enable (scan_enable),
                .gated_clk   (count_clk)
            );

            // a write and an event in the same cycle leave the counter at 0
            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (count_clear) begin
                    count <= 16'd0;
                end else begin
                    count <= count + 16'd1;
                end
            end

            assign counter_value[16*counter +: 16] = count;
        end
    endgenerate

    // per-link controls
    genvar link;

    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            localparam [1:0] LINK = link;

            wire in_reset = link_clear[link] | soft_reset[link];
            wire write_bc_tx = write_link & (link_index == LINK) & (link_offset == 3'd4);
            wire write_echo_ctrl = write_link & (link_index == LINK) & (link_offset == 3'd5);

            // control byte, dropped while busy or in reset
            reg [7:0] byte_register;
            reg       byte_write;
            wire      byte_accept = write_bc_tx & ~backchannel_busy[link] & ~in_reset;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    byte_register <= 8'd0;
                    byte_write <= 1'b0;
                end else begin
                    byte_write <= byte_accept;
                    if (byte_accept) begin
                        byte_register <= request_data[7:0];
                    end
                end
            end

            assign byte_accepted[link] = byte_accept;
            assign last_byte[8*link +: 8] = byte_register;
            assign tx_byte[8*link +: 8] = byte_register;
            assign tx_write[link] = byte_write;

            // echo control
            reg [3:0] echo_register;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    echo_register <= ECHO_CTRL_RESET;
                end else if (write_echo_ctrl) begin
                    echo_register <= request_data[3:0];
                end
            end

            assign echo_control[4*link +: 4] = echo_register;
        end
    endgenerate

    // REVISION: each bit from its own tie pair, so that the read path is a
    // real path from a tie cell and a metal-only change can move one bit
    wire [15:0] revision_hi;
    wire [15:0] revision_lo;
    wire [15:0] revision_value;

    genvar revision_index;
    generate
        for (revision_index = 0; revision_index < 16; revision_index = revision_index + 1) begin : gen_revision
            revision_bit u_bit (
                .hi (revision_hi[revision_index]),
                .lo (revision_lo[revision_index])
            );
            assign revision_value[revision_index] = REVISION[revision_index] ? revision_hi[revision_index]
                                                                             : revision_lo[revision_index];
        end
    endgenerate

    // read multiplexer
    reg [15:0] read_value;

    always @* begin
        read_value = 16'd0;
        if (link_space) begin
            case (link_offset)
                3'd0, 3'd1, 3'd2, 3'd3: read_value = counter_value[16*{link_index, link_offset[1:0]} +: 16];
                3'd4: read_value = {7'd0, backchannel_busy[link_index], last_byte[8*link_index +: 8]};
                3'd5: read_value = {12'd0, echo_control[4*link_index +: 4]};
                3'd6: read_value = {8'd0, echo_dac[8*link_index +: 8]};
                default: read_value = {{7{cdr_frequency[9*link_index + 8]}}, cdr_frequency[9*link_index +: 9]};
            endcase
        end else begin
            case (request_address)
                7'h00: read_value = CHIP_ID;
                7'h01: read_value = {11'd0, soft_reset};
                7'h02: read_value = {8'd0, backchannel_busy, frame_lock};
                7'h03: read_value = {4'd0, irq_status};
                7'h04: read_value = {4'd0, irq_enable};
                7'h05: read_value = revision_value;
                7'h06: read_value = {12'd0, bc_done};
                7'h07: read_value = {12'd0, bc_done_enable};
                7'h08: read_value = {15'd0, auto_clear};
                default: read_value = 16'd0;
            endcase
        end
    end

    // access and acknowledge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_toggle <= 1'b0;
        end else if (access) begin
            acknowledge_toggle <= request_synchronized;
        end
    end

    // read data
    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_access),
        .test_enable (scan_enable),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 16'd0;
        end else begin
            read_data <= read_value;
        end
    end

endmodule
