module spi_slave (
    input             spi_sck,
    input             spi_cs_n,
    input             spi_mosi,
    output            spi_miso,
    output            spi_miso_enable,
    input             clear,
    output reg        request_toggle,
    output reg [6:0]  request_address,
    output reg        request_write,
    output reg [15:0] request_data,
    input             acknowledge_toggle,
    input      [15:0] read_data
);

    // frame clear
    // spi_cs_n is ORed with a register output from the word_clk side, so the
    // clear can only glitch toward release, and only when both inputs move at
    // once, which happens while spi_sck is idle low.
    wire frame_rst_n = ~(spi_cs_n | clear);

    // the handshake flops stay outside the frame clear so that a request made
    // at the end of a frame survives spi_cs_n rising
    wire handshake_rst_n = ~clear;

    reg  [4:0]  bit_count;
    reg  [22:0] shift;
    reg  [15:0] miso_shift;
    wire        acknowledge_synchronized;

    // command decode
    wire read_command  = (bit_count == 5'd7) & shift[6];
    wire write_command = (bit_count == 5'd23) & ~shift[22];
    wire read_frame    = shift[14];
    wire request_free  = (acknowledge_synchronized == request_toggle);

    // frame state
    always @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 5'd0;
            shift <= 23'd0;
        end else begin
            shift <= {shift[21:0], spi_mosi};
            if (bit_count != 5'd31) begin
                bit_count <= bit_count + 5'd1;
            end
        end
    end

    // read data out after the turnaround byte
    always @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso_shift <= 16'd0;
        end else if ((bit_count == 5'd15) && read_frame) begin
            miso_shift <= read_data;
        end else begin
            miso_shift <= {miso_shift[14:0], 1'b0};
        end
    end

    assign spi_miso = miso_shift[15];
    assign spi_miso_enable = ~spi_cs_n;

    // request to the register file
    synchronizer #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_acknowledge_sync (
        .clk   (spi_sck),
        .rst_n (handshake_rst_n),
        .d     (acknowledge_toggle),
        .q     (acknowledge_synchronized)
    );

    // a command that finds its predecessor unacknowledged is dropped, which
    // the pin timing never allows
    always @(posedge spi_sck or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= 7'd0;
            request_data <= 16'd0;
        end else if (read_command && request_free) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
            request_address <= {shift[5:0], spi_mosi};
        end else if (write_command && request_free) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b1;
            request_address <= shift[21:15];
            request_data <= {shift[14:0], spi_mosi};
        end
    end

endmodule
