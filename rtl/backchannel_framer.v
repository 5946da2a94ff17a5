module backchannel_framer (
    input       clk,
    input       rst_n,
    input       clear,
    input       fsync_pulse,
    input [7:0] tx_byte,
    input       tx_write,
    output      busy,
    output      line
);

    localparam [1:0] MODE_IDLE    = 2'd0;
    localparam [1:0] MODE_CONTROL = 2'd1;
    localparam [1:0] MODE_FSYNC   = 2'd2;

    // line patterns of one bit cell, first cycle in bit 3
    localparam [3:0] CELL_ONE  = 4'b1100;
    localparam [3:0] CELL_ZERO = 4'b0011;
    localparam [3:0] CELL_HIGH = 4'b1111;
    localparam [3:0] CELL_LOW  = 4'b0000;

    reg [1:0] phase;
    reg [3:0] pattern;
    reg [1:0] mode;
    reg [3:0] cell_index;
    reg [7:0] control_byte;
    reg       control_pending;
    reg       fsync_pending;

    wire boundary = (phase == 2'd3);
    wire control_active = (mode == MODE_CONTROL);
    wire byte_accept = tx_write & ~busy;

    // requests seen at the boundary itself are served in the next cell
    wire fsync_request = fsync_pending | fsync_pulse;
    wire control_request = control_pending | byte_accept;
    wire control_last = (cell_index == 4'd10);
    wire fsync_last = (cell_index == 4'd1);

    // control cells: marker high, marker low, eight data bits, parity
    wire [10:0] control_bits = {^control_byte, control_byte, 2'b00};
    wire [3:0]  next_index = cell_index + 4'd1;
    reg  [3:0]  control_cell;

    always @* begin
        case (next_index)
            4'd0: control_cell = CELL_HIGH;
            4'd1: control_cell = CELL_LOW;
            default: control_cell = control_bits[next_index] ? CELL_ONE : CELL_ZERO;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else if (clear) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // control byte
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_byte <= 8'd0;
        end else if (clear) begin
            control_byte <= 8'd0;
        end else if (byte_accept) begin
            control_byte <= tx_byte;
        end
    end

    // cell sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern <= CELL_ZERO;
            mode <= MODE_IDLE;
            cell_index <= 4'd0;
            control_pending <= 1'b0;
            fsync_pending <= 1'b0;
        end else if (clear) begin
            pattern <= CELL_ZERO;
            mode <= MODE_IDLE;
            cell_index <= 4'd0;
            control_pending <= 1'b0;
            fsync_pending <= 1'b0;
        end else if (!boundary) begin
            pattern <= {pattern[2:0], 1'b0};
            fsync_pending <= fsync_request;
            control_pending <= control_request;
        end else if (fsync_request) begin
            // an interrupted control frame is sent again from its marker
            pattern <= CELL_LOW;
            mode <= MODE_FSYNC;
            cell_index <= 4'd0;
            fsync_pending <= 1'b0;
            control_pending <= control_request | (control_active & ~control_last);
        end else if ((mode == MODE_FSYNC) && !fsync_last) begin
            pattern <= CELL_HIGH;
            cell_index <= next_index;
            control_pending <= control_request;
        end else if (control_active && !control_last) begin
            pattern <= control_cell;
            cell_index <= next_index;
            control_pending <= control_request;
        end else if (control_request) begin
            pattern <= CELL_HIGH;
            mode <= MODE_CONTROL;
            cell_index <= 4'd0;
            control_pending <= 1'b0;
        end else begin
            pattern <= CELL_ZERO;
            mode <= MODE_IDLE;
            cell_index <= 4'd0;
        end
    end

    assign line = pattern[3];
    assign busy = control_pending | control_active;

endmodule
