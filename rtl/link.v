module link #(
    parameter ECHO_TAPS = 8
) (
    input         clk,
    input         rst_n,
    input         clear,
    input         scan_enable,

    input  [69:0] sample,
    input         error,
    output [7:0]  dac,
    output        backchannel,

    input         fsync_pulse,
    input  [7:0]  tx_byte,
    input         tx_write,
    input  [3:0]  echo_control,
    output        frame_lock,
    output        backchannel_busy,
    output [8:0]  cdr_frequency,
    output        event_corrected,
    output        event_uncorrectable,
    output        event_overflow,
    output        event_lock_loss,

    output        ram_write,
    output [9:0]  ram_address,
    output [31:0] ram_data,
    output [10:0] commit_gray,
    input  [10:0] read_gray,
    input         ring_hold
);

    // clock and data recovery
    wire [17:0] bits;
    wire [4:0]  bit_count;

    cdr u_cdr (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .sample    (sample),
        .bits      (bits),
        .bit_count (bit_count),
        .frequency (cdr_frequency)
    );

    // frame alignment
    wire [34:0] frame;
    wire        frame_valid;
    wire        lock_lost;

    frame_gearbox u_frame_gearbox (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .scan_enable (scan_enable),
        .bits        (bits),
        .bit_count   (bit_count),
        .frame       (frame),
        .frame_valid (frame_valid),
        .locked      (frame_lock),
        .lock_lost   (lock_lost)
    );

    assign event_lock_loss = lock_lost;

    // the decoder is two cycles deep, so the loss of lock is delayed to reach the
    // writer after the last delivered frame's word
    reg [1:0] lock_lost_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lock_lost_delay <= 2'b00;
        else if (clear)
            lock_lost_delay <= 2'b00;
        else
            lock_lost_delay <= {lock_lost_delay[0], lock_lost};
    end

    // decoding
    wire        word_valid;
    wire [11:0] pixel_first;
    wire [11:0] pixel_second;
    wire        line_valid;
    wire        frame_valid_decoded;
    wire        word_error;

    frame_decoder u_frame_decoder (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (clear),
        .scan_enable     (scan_enable),
        .frame           (frame),
        .frame_valid     (frame_valid),
        .word_valid      (word_valid),
        .pixel_first     (pixel_first),
        .pixel_second    (pixel_second),
        .line_valid      (line_valid),
        .frame_valid_out (frame_valid_decoded),
        .word_error      (word_error),
        .corrected       (event_corrected),
        .uncorrectable   (event_uncorrectable)
    );

    // line buffer writes
    line_writer u_line_writer (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .scan_enable  (scan_enable),
        .word_valid   (word_valid),
        .pixel_first  (pixel_first),
        .pixel_second (pixel_second),
        .line_valid   (line_valid),
        .frame_valid  (frame_valid_decoded),
        .word_error   (word_error),
        .lock_lost    (lock_lost_delay[1]),
        .ram_write    (ram_write),
        .ram_address  (ram_address),
        .ram_data     (ram_data),
        .commit_gray  (commit_gray),
        .read_gray    (read_gray),
        .ring_hold    (ring_hold),
        .overflow     (event_overflow)
    );

    // back-channel and echo cancellation
    backchannel_framer u_backchannel_framer (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .fsync_pulse (fsync_pulse),
        .tx_byte     (tx_byte),
        .tx_write    (tx_write),
        .busy        (backchannel_busy),
        .line        (backchannel)
    );

    echo_canceller #(
        .ECHO_TAPS (ECHO_TAPS)
    ) u_echo_canceller (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .scan_enable (scan_enable),
        .line        (backchannel),
        .error       (error),
        .adapt       (echo_control[0]),
        .cancel      (echo_control[1]),
        .step        (echo_control[3:2]),
        .dac         (dac)
    );

endmodule
