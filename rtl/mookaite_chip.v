module mookaite_chip #(
    parameter ECHO_TAPS = 11
) (
    inout  [3:0]  coax_in,
    inout  [3:0]  avdd,
    inout  [3:0]  avss,
    input         ref_clk,
    input         out_clk,
    output [31:0] out_data,
    output        out_valid,
    output        out_fwd_clk,
    input         spi_sck,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    input         rst_n,
    output        irq,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [3:0]  fsync,
    /* verilator lint_on UNUSEDSIGNAL */
    input         test_mode,
    input         scan_en
);

    // pad supply pins are joined by the flow's global connections
    /* verilator lint_off PINMISSING */
    /* verilator lint_off PINCONNECTEMPTY */

    // supply pads
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_1 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_2 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_3 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_4 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_5 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_6 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_2 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_3 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_4 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_5 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_6 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_4 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_2 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_3 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_4 ();

    // analog pads
    // the front end joins each of these at the pad pin, and padres is left
    // open because the secondary protection resistor sits behind it
    /* verilator lint_off UNOPTFLAT */
    sg13g2_IOPadAnalog u_pad_coax_in_0 (
        .pad    (coax_in[0]),
        .padres ()
    );

    sg13g2_IOPadAnalog u_pad_coax_in_1 (
        .pad    (coax_in[1]),
        .padres ()
    );

    sg13g2_IOPadAnalog u_pad_coax_in_2 (
        .pad    (coax_in[2]),
        .padres ()
    );

    sg13g2_IOPadAnalog u_pad_coax_in_3 (
        .pad    (coax_in[3]),
        .padres ()
    );

    sg13g2_IOPadAnalog u_pad_avdd_0 (
        .pad    (avdd[0]),
        .padres ()
    );

    sg13g2_IOPadAnalog u_pad_avdd_1 (
        .pad    (avdd[1]),
        .padres ()
    );

    sg13g2_IOPadAnalog u_pad_avdd_2 (
        .pad    (avdd[2]),
        .padres ()
    );

    sg13g2_IOPadAnalog u_pad_avdd_3 (
        .pad    (avdd[3]),
        .padres ()
    );

    sg13g2_IOPadAnalog u_pad_avss_0 (
        .pad    (avss[0]),
        .padres ()
    );

    sg13g2_IOPadAnalog u_pad_avss_1 (
        .pad    (avss[1]),
        .padres ()
    );

    sg13g2_IOPadAnalog u_pad_avss_2 (
        .pad    (avss[2]),
        .padres ()
    );

    sg13g2_IOPadAnalog u_pad_avss_3 (
        .pad    (avss[3]),
        .padres ()
    );

    /* verilator lint_on UNOPTFLAT */
    /* verilator lint_on PINCONNECTEMPTY */

    // inputs
    // the pad pin of an input pad is an inout in the kit's model
    /* verilator lint_off ASSIGNIN */
    wire       ref_clk_core;
    wire       out_clk_core;
    wire       spi_sck_core;
    wire       spi_cs_n_core;
    wire       spi_mosi_core;
    wire       rst_n_core;
    wire [3:0] fsync_core;
    wire       test_mode_core;
    wire       scan_en_core;

    sg13g2_IOPadIn u_pad_ref_clk (
        .pad (ref_clk),
        .p2c (ref_clk_core)
    );

    sg13g2_IOPadIn u_pad_out_clk (
        .pad (out_clk),
        .p2c (out_clk_core)
    );

    sg13g2_IOPadIn u_pad_spi_sck (
        .pad (spi_sck),
        .p2c (spi_sck_core)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_fsync_0 (
        .pad (fsync[0]),
        .p2c (fsync_core[0])
    );

    sg13g2_IOPadIn u_pad_fsync_1 (
        .pad (fsync[1]),
        .p2c (fsync_core[1])
    );

    sg13g2_IOPadIn u_pad_fsync_2 (
        .pad (fsync[2]),
        .p2c (fsync_core[2])
    );

    sg13g2_IOPadIn u_pad_fsync_3 (
        .pad (fsync[3]),
        .p2c (fsync_core[3])
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    /* verilator lint_on ASSIGNIN */

    // outputs
    wire [31:0] out_data_core;
    wire        out_valid_core;
    wire        out_fwd_clk_core;
    wire        spi_miso_core;
    wire        spi_miso_enable;
    wire        irq_core;

    sg13g2_IOPadOut16mA u_pad_out_data_0 (
        .pad (out_data[0]),
        .c2p (out_data_core[0])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_1 (
        .pad (out_data[1]),
        .c2p (out_data_core[1])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_2 (
        .pad (out_data[2]),
        .c2p (out_data_core[2])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_3 (
        .pad (out_data[3]),
        .c2p (out_data_core[3])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_4 (
        .pad (out_data[4]),
        .c2p (out_data_core[4])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_5 (
        .pad (out_data[5]),
        .c2p (out_data_core[5])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_6 (
        .pad (out_data[6]),
        .c2p (out_data_core[6])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_7 (
        .pad (out_data[7]),
        .c2p (out_data_core[7])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_8 (
        .pad (out_data[8]),
        .c2p (out_data_core[8])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_9 (
        .pad (out_data[9]),
        .c2p (out_data_core[9])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_10 (
        .pad (out_data[10]),
        .c2p (out_data_core[10])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_11 (
        .pad (out_data[11]),
        .c2p (out_data_core[11])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_12 (
        .pad (out_data[12]),
        .c2p (out_data_core[12])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_13 (
        .pad (out_data[13]),
        .c2p (out_data_core[13])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_14 (
        .pad (out_data[14]),
        .c2p (out_data_core[14])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_15 (
        .pad (out_data[15]),
        .c2p (out_data_core[15])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_16 (
        .pad (out_data[16]),
        .c2p (out_data_core[16])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_17 (
        .pad (out_data[17]),
        .c2p (out_data_core[17])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_18 (
        .pad (out_data[18]),
        .c2p (out_data_core[18])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_19 (
        .pad (out_data[19]),
        .c2p (out_data_core[19])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_20 (
        .pad (out_data[20]),
        .c2p (out_data_core[20])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_21 (
        .pad (out_data[21]),
        .c2p (out_data_core[21])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_22 (
        .pad (out_data[22]),
        .c2p (out_data_core[22])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_23 (
        .pad (out_data[23]),
        .c2p (out_data_core[23])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_24 (
        .pad (out_data[24]),
        .c2p (out_data_core[24])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_25 (
        .pad (out_data[25]),
        .c2p (out_data_core[25])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_26 (
        .pad (out_data[26]),
        .c2p (out_data_core[26])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_27 (
        .pad (out_data[27]),
        .c2p (out_data_core[27])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_28 (
        .pad (out_data[28]),
        .c2p (out_data_core[28])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_29 (
        .pad (out_data[29]),
        .c2p (out_data_core[29])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_30 (
        .pad (out_data[30]),
        .c2p (out_data_core[30])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_31 (
        .pad (out_data[31]),
        .c2p (out_data_core[31])
    );

    sg13g2_IOPadOut16mA u_pad_out_valid (
        .pad (out_valid),
        .c2p (out_valid_core)
    );

    sg13g2_IOPadOut16mA u_pad_out_fwd_clk (
        .pad (out_fwd_clk),
        .c2p (out_fwd_clk_core)
    );

    sg13g2_IOPadTriOut16mA u_pad_spi_miso (
        .pad    (spi_miso),
        .c2p    (spi_miso_core),
        .c2p_en (spi_miso_enable)
    );

    sg13g2_IOPadOut4mA u_pad_irq (
        .pad (irq),
        .c2p (irq_core)
    );

    /* verilator lint_on PINMISSING */

    // front end
    wire        word_clk;
    wire [69:0] sample0;
    wire [69:0] sample1;
    wire [69:0] sample2;
    wire [69:0] sample3;
    wire [3:0]  error;
    wire [7:0]  dac0;
    wire [7:0]  dac1;
    wire [7:0]  dac2;
    wire [7:0]  dac3;
    wire [3:0]  backchannel;

    coax_frontend u_frontend (
        .word_clk    (word_clk),
        .sample0     (sample0),
        .sample1     (sample1),
        .sample2     (sample2),
        .sample3     (sample3),
        .error       (error),
        .dac0        (dac0),
        .dac1        (dac1),
        .dac2        (dac2),
        .dac3        (dac3),
        .backchannel (backchannel),
        .ref_clk     (ref_clk_core),
        .coax        (coax_in),
        .avdd        (avdd),
        .avss        (avss)
    );

    // core
    mookaite_core #(
        .ECHO_TAPS (ECHO_TAPS)
    ) u_core (
        .word_clk        (word_clk),
        .out_clk         (out_clk_core),
        .rst_n           (rst_n_core),
        .test_mode       (test_mode_core),
        .scan_en         (scan_en_core),
        .spi_sck         (spi_sck_core),
        .spi_cs_n        (spi_cs_n_core),
        .spi_mosi        (spi_mosi_core),
        .spi_miso        (spi_miso_core),
        .spi_miso_enable (spi_miso_enable),
        .fsync           (fsync_core),
        .sample0         (sample0),
        .sample1         (sample1),
        .sample2         (sample2),
        .sample3         (sample3),
        .error           (error),
        .dac0            (dac0),
        .dac1            (dac1),
        .dac2            (dac2),
        .dac3            (dac3),
        .backchannel     (backchannel),
        .out_data        (out_data_core),
        .out_valid       (out_valid_core),
        .out_fwd_clk     (out_fwd_clk_core),
        .irq             (irq_core)
    );

endmodule
