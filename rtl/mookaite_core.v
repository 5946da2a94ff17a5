module mookaite_core #(
    parameter ECHO_TAPS = 8
) (
    input         word_clk,
    input         out_clk,
    input         rst_n,
    input         test_mode,
    input         scan_en,

    input         spi_sck,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        spi_miso_enable,

    input  [3:0]  fsync,
    input  [69:0] sample0,
    input  [69:0] sample1,
    input  [69:0] sample2,
    input  [69:0] sample3,
    input  [3:0]  error,
    output [7:0]  dac0,
    output [7:0]  dac1,
    output [7:0]  dac2,
    output [7:0]  dac3,
    output [3:0]  backchannel,

    output reg [31:0] out_data,
    output reg        out_valid,
    output            out_fwd_clk,
    output reg        irq
);

    // clock roots
    // in shift mode every domain runs on the scan clock from the out_clk pad
    wire word_root;
    wire spi_root;

    clock_mux u_word_clock_mux (
        .clk_functional (word_clk),
        .clk_test       (out_clk),
        .select         (test_mode),
        .clk            (word_root)
    );

    clock_mux u_spi_clock_mux (
        .clk_functional (spi_sck),
        .clk_test       (out_clk),
        .select         (test_mode),
        .clk            (spi_root)
    );

    assign out_fwd_clk = out_clk;

    // resets
    wire word_rst_n;
    wire out_rst_n;

    reset_synchronizer u_word_reset (
        .clk         (word_root),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n       (word_rst_n)
    );

    reset_synchronizer u_out_reset (
        .clk         (out_clk),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n       (out_rst_n)
    );

    // frame sync edges
    // edges are ignored until the synchronizer holds pin samples taken after
    // the reset, so that a level that rose during the reset sends nothing
    wire [3:0] fsync_synchronized;
    reg  [3:0] fsync_previous;
    reg  [2:0] fsync_settle;

    synchronizer #(
        .WIDTH  (4),
        .STAGES (2)
    ) u_fsync_sync (
        .clk   (word_root),
        .rst_n (word_rst_n),
        .d     (fsync),
        .q     (fsync_synchronized)
    );

    always @(posedge word_root or negedge word_rst_n) begin
        if (!word_rst_n) begin
            fsync_previous <= 4'd0;
            fsync_settle <= 3'd0;
        end else begin
            fsync_previous <= fsync_synchronized;
            fsync_settle <= {fsync_settle[1:0], 1'b1};
        end
    end

    wire [3:0] fsync_pulse = fsync_synchronized & ~fsync_previous & {4{fsync_settle[2]}};

    // spi slave
    // the frame clear follows rst_n directly in test mode, like every other
    // asynchronous reset
    wire        spi_hold;
    wire        spi_clear = test_mode ? ~rst_n : spi_hold;

    // in test mode only rst_n may reset the frame flops, so spi_cs_n is masked
    wire        spi_select_n = spi_cs_n & ~test_mode;
    wire        request_toggle;
    wire [6:0]  request_address;
    wire        request_write;
    wire [15:0] request_data;
    wire        acknowledge_toggle;
    wire [15:0] read_data;

    spi_slave u_spi_slave (
        .spi_sck            (spi_root),
        .spi_cs_n           (spi_select_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .spi_miso_enable    (spi_miso_enable),
        .clear              (spi_clear),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .read_data          (read_data)
    );

    // register file
    wire [3:0]  frame_lock;
    wire [3:0]  backchannel_busy;
    wire [35:0] cdr_frequency;
    wire [3:0]  event_corrected;
    wire [3:0]  event_uncorrectable;
    wire [3:0]  event_overflow;
    wire [3:0]  event_lock_loss;
    wire [3:0]  link_clear;
    wire [31:0] tx_byte;
    wire [3:0]  tx_write;
    wire [15:0] echo_control;
    wire [3:0]  link_reset_request;
    wire        output_reset_request;
    wire [3:0]  link_reset_done;
    wire [3:0]  output_reset_done;
    wire        irq_request;

    register_file u_register_file (
        .clk                  (word_root),
        .rst_n                (word_rst_n),
        .scan_enable          (scan_en),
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
        .echo_dac             ({dac3, dac2, dac1, dac0}),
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

    always @(posedge word_root or negedge word_rst_n) begin
        if (!word_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_request;
        end
    end

    // ring reset handshakes
    wire [3:0]  hold_request;
    wire [3:0]  hold_acknowledge;
    wire [3:0]  ring_hold;

    ring_reset_control u_ring_reset0 (
        .clk                  (word_root),
        .rst_n                (word_rst_n),
        .link_reset_request   (link_reset_request[0]),
        .output_reset_request (output_reset_request),
        .hold_acknowledge     (hold_acknowledge[0]),
        .hold_request         (hold_request[0]),
        .link_clear           (link_clear[0]),
        .ring_hold            (ring_hold[0]),
        .link_reset_done      (link_reset_done[0]),
        .output_reset_done    (output_reset_done[0])
    );

    ring_reset_control u_ring_reset1 (
        .clk                  (word_root),
        .rst_n                (word_rst_n),
        .link_reset_request   (link_reset_request[1]),
        .output_reset_request (output_reset_request),
        .hold_acknowledge     (hold_acknowledge[1]),
        .hold_request         (hold_request[1]),
        .link_clear           (link_clear[1]),
        .ring_hold            (ring_hold[1]),
        .link_reset_done      (link_reset_done[1]),
        .output_reset_done    (output_reset_done[1])
    );

    ring_reset_control u_ring_reset2 (
        .clk                  (word_root),
        .rst_n                (word_rst_n),
        .link_reset_request   (link_reset_request[2]),
        .output_reset_request (output_reset_request),
        .hold_acknowledge     (hold_acknowledge[2]),
        .hold_request         (hold_request[2]),
        .link_clear           (link_clear[2]),
        .ring_hold            (ring_hold[2]),
        .link_reset_done      (link_reset_done[2]),
        .output_reset_done    (output_reset_done[2])
    );

    ring_reset_control u_ring_reset3 (
        .clk                  (word_root),
        .rst_n                (word_rst_n),
        .link_reset_request   (link_reset_request[3]),
        .output_reset_request (output_reset_request),
        .hold_acknowledge     (hold_acknowledge[3]),
        .hold_request         (hold_request[3]),
        .link_clear           (link_clear[3]),
        .ring_hold            (ring_hold[3]),
        .link_reset_done      (link_reset_done[3]),
        .output_reset_done    (output_reset_done[3])
    );

    // links
    wire [3:0]   ram_write;
    wire [39:0]  write_address;
    wire [127:0] write_data;
    wire [43:0]  commit_gray;
    wire [43:0]  read_gray;

    link #(
        .ECHO_TAPS (ECHO_TAPS)
    ) u_link0 (
        .clk                 (word_root),
        .rst_n               (word_rst_n),
        .clear               (link_clear[0]),
        .scan_enable         (scan_en),
        .sample              (sample0),
        .error               (error[0]),
        .dac                 (dac0),
        .backchannel         (backchannel[0]),
        .fsync_pulse         (fsync_pulse[0]),
        .tx_byte             (tx_byte[7:0]),
        .tx_write            (tx_write[0]),
        .echo_control        (echo_control[3:0]),
        .frame_lock          (frame_lock[0]),
        .backchannel_busy    (backchannel_busy[0]),
        .cdr_frequency       (cdr_frequency[8:0]),
        .event_corrected     (event_corrected[0]),
        .event_uncorrectable (event_uncorrectable[0]),
        .event_overflow      (event_overflow[0]),
        .event_lock_loss     (event_lock_loss[0]),
        .ram_write           (ram_write[0]),
        .ram_address         (write_address[9:0]),
        .ram_data            (write_data[31:0]),
        .commit_gray         (commit_gray[10:0]),
        .read_gray           (read_gray[10:0]),
        .ring_hold           (ring_hold[0])
    );

    link #(
        .ECHO_TAPS (ECHO_TAPS)
    ) u_link1 (
        .clk                 (word_root),
        .rst_n               (word_rst_n),
        .clear               (link_clear[1]),
        .scan_enable         (scan_en),
        .sample              (sample1),
        .error               (error[1]),
        .dac                 (dac1),
        .backchannel         (backchannel[1]),
        .fsync_pulse         (fsync_pulse[1]),
        .tx_byte             (tx_byte[15:8]),
        .tx_write            (tx_write[1]),
        .echo_control        (echo_control[7:4]),
        .frame_lock          (frame_lock[1]),
        .backchannel_busy    (backchannel_busy[1]),
        .cdr_frequency       (cdr_frequency[17:9]),
        .event_corrected     (event_corrected[1]),
        .event_uncorrectable (event_uncorrectable[1]),
        .event_overflow      (event_overflow[1]),
        .event_lock_loss     (event_lock_loss[1]),
        .ram_write           (ram_write[1]),
        .ram_address         (write_address[19:10]),
        .ram_data            (write_data[63:32]),
        .commit_gray         (commit_gray[21:11]),
        .read_gray           (read_gray[21:11]),
        .ring_hold           (ring_hold[1])
    );

    link #(
        .ECHO_TAPS (ECHO_TAPS)
    ) u_link2 (
        .clk                 (word_root),
        .rst_n               (word_rst_n),
        .clear               (link_clear[2]),
        .scan_enable         (scan_en),
        .sample              (sample2),
        .error               (error[2]),
        .dac                 (dac2),
        .backchannel         (backchannel[2]),
        .fsync_pulse         (fsync_pulse[2]),
        .tx_byte             (tx_byte[23:16]),
        .tx_write            (tx_write[2]),
        .echo_control        (echo_control[11:8]),
        .frame_lock          (frame_lock[2]),
        .backchannel_busy    (backchannel_busy[2]),
        .cdr_frequency       (cdr_frequency[26:18]),
        .event_corrected     (event_corrected[2]),
        .event_uncorrectable (event_uncorrectable[2]),
        .event_overflow      (event_overflow[2]),
        .event_lock_loss     (event_lock_loss[2]),
        .ram_write           (ram_write[2]),
        .ram_address         (write_address[29:20]),
        .ram_data            (write_data[95:64]),
        .commit_gray         (commit_gray[32:22]),
        .read_gray           (read_gray[32:22]),
        .ring_hold           (ring_hold[2])
    );

    link #(
        .ECHO_TAPS (ECHO_TAPS)
    ) u_link3 (
        .clk                 (word_root),
        .rst_n               (word_rst_n),
        .clear               (link_clear[3]),
        .scan_enable         (scan_en),
        .sample              (sample3),
        .error               (error[3]),
        .dac                 (dac3),
        .backchannel         (backchannel[3]),
        .fsync_pulse         (fsync_pulse[3]),
        .tx_byte             (tx_byte[31:24]),
        .tx_write            (tx_write[3]),
        .echo_control        (echo_control[15:12]),
        .frame_lock          (frame_lock[3]),
        .backchannel_busy    (backchannel_busy[3]),
        .cdr_frequency       (cdr_frequency[35:27]),
        .event_corrected     (event_corrected[3]),
        .event_uncorrectable (event_uncorrectable[3]),
        .event_overflow      (event_overflow[3]),
        .event_lock_loss     (event_lock_loss[3]),
        .ram_write           (ram_write[3]),
        .ram_address         (write_address[39:30]),
        .ram_data            (write_data[127:96]),
        .commit_gray         (commit_gray[43:33]),
        .read_gray           (read_gray[43:33]),
        .ring_hold           (ring_hold[3])
    );

    // line buffers, ring addresses 0 to 511 in the low macro
    wire [3:0]   ram_read;
    wire [39:0]  read_address;
    wire [255:0] ram_read_data;

    line_buffer_ram u_ram0_low (
        .write_clk     (word_root),
        .write_enable  (ram_write[0] & ~write_address[9]),
        .write_address (write_address[8:0]),
        .write_data    (write_data[31:0]),
        .read_clk      (out_clk),
        .read_enable   (ram_read[0] & ~read_address[9]),
        .read_address  (read_address[8:0]),
        .read_data     (ram_read_data[31:0])
    );

    line_buffer_ram u_ram0_high (
        .write_clk     (word_root),
        .write_enable  (ram_write[0] & write_address[9]),
        .write_address (write_address[8:0]),
        .write_data    (write_data[31:0]),
        .read_clk      (out_clk),
        .read_enable   (ram_read[0] & read_address[9]),
        .read_address  (read_address[8:0]),
        .read_data     (ram_read_data[63:32])
    );

    line_buffer_ram u_ram1_low (
        .write_clk     (word_root),
        .write_enable  (ram_write[1] & ~write_address[19]),
        .write_address (write_address[18:10]),
        .write_data    (write_data[63:32]),
        .read_clk      (out_clk),
        .read_enable   (ram_read[1] & ~read_address[19]),
        .read_address  (read_address[18:10]),
        .read_data     (ram_read_data[95:64])
    );

    line_buffer_ram u_ram1_high (
        .write_clk     (word_root),
        .write_enable  (ram_write[1] & write_address[19]),
        .write_address (write_address[18:10]),
        .write_data    (write_data[63:32]),
        .read_clk      (out_clk),
        .read_enable   (ram_read[1] & read_address[19]),
        .read_address  (read_address[18:10]),
        .read_data     (ram_read_data[127:96])
    );

    line_buffer_ram u_ram2_low (
        .write_clk     (word_root),
        .write_enable  (ram_write[2] & ~write_address[29]),
        .write_address (write_address[28:20]),
        .write_data    (write_data[95:64]),
        .read_clk      (out_clk),
        .read_enable   (ram_read[2] & ~read_address[29]),
        .read_address  (read_address[28:20]),
        .read_data     (ram_read_data[159:128])
    );

    line_buffer_ram u_ram2_high (
        .write_clk     (word_root),
        .write_enable  (ram_write[2] & write_address[29]),
        .write_address (write_address[28:20]),
        .write_data    (write_data[95:64]),
        .read_clk      (out_clk),
        .read_enable   (ram_read[2] & read_address[29]),
        .read_address  (read_address[28:20]),
        .read_data     (ram_read_data[191:160])
    );

    line_buffer_ram u_ram3_low (
        .write_clk     (word_root),
        .write_enable  (ram_write[3] & ~write_address[39]),
        .write_address (write_address[38:30]),
        .write_data    (write_data[127:96]),
        .read_clk      (out_clk),
        .read_enable   (ram_read[3] & ~read_address[39]),
        .read_address  (read_address[38:30]),
        .read_data     (ram_read_data[223:192])
    );

    line_buffer_ram u_ram3_high (
        .write_clk     (word_root),
        .write_enable  (ram_write[3] & write_address[39]),
        .write_address (write_address[38:30]),
        .write_data    (write_data[127:96]),
        .read_clk      (out_clk),
        .read_enable   (ram_read[3] & read_address[39]),
        .read_address  (read_address[38:30]),
        .read_data     (ram_read_data[255:224])
    );

    // output arbiter
    wire [31:0] bus_data;
    wire        bus_valid;

    output_arbiter u_output_arbiter (
        .clk                  (out_clk),
        .rst_n                (out_rst_n),
        .commit_gray          (commit_gray),
        .read_gray            (read_gray),
        .ram_read             (ram_read),
        .ram_address          (read_address),
        .ram_data             (ram_read_data),
        .hold_request         (hold_request),
        .hold_acknowledge     (hold_acknowledge),
        .output_reset_request (output_reset_request),
        .bus_data             (bus_data),
        .bus_valid            (bus_valid)
    );

    // bus output registers
    always @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            out_data <= 32'd0;
            out_valid <= 1'b0;
        end else begin
            out_data <= bus_data;
            out_valid <= bus_valid;
        end
    end

endmodule
