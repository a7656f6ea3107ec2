module dst_chip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  dsd_data,
    input  wire        dsd_bclk,

    output wire [7:0]  out_data,
    output wire        out_valid,
    output wire        out_clk,
    input  wire        out_ready,
    output wire        out_error,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_din,
    output wire        ring_dout,
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    wire        core_clk;
    wire        core_rst_n;
    wire [5:0]  core_dsd_data;
    wire        core_dsd_bclk;
    wire [7:0]  core_out_data;
    wire        core_out_valid;
    wire        core_out_clk;
    wire        core_out_ready;
    wire        core_out_error;
    wire        core_ring_clk;
    wire        core_ring_rst_n;
    wire        core_ring_din;
    wire        core_ring_dout;
    wire        core_tck;
    wire        core_trst_n;
    wire        core_tms;
    wire        core_tdi;
    wire        core_tdo;
    wire        core_test_mode;
    wire        core_scan_en;
    wire [7:0]  core_scan_in;
    wire [7:0]  core_scan_out;
    wire        core_tdo_en;

    // west side
    (* keep *)
    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (core_clk)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (core_rst_n)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_dsd_data_0 (
        .pad (dsd_data[0]),
        .p2c (core_dsd_data[0])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_dsd_data_1 (
        .pad (dsd_data[1]),
        .p2c (core_dsd_data[1])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_dsd_data_2 (
        .pad (dsd_data[2]),
        .p2c (core_dsd_data[2])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_dsd_data_3 (
        .pad (dsd_data[3]),
        .p2c (core_dsd_data[3])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_dsd_data_4 (
        .pad (dsd_data[4]),
        .p2c (core_dsd_data[4])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_dsd_data_5 (
        .pad (dsd_data[5]),
        .p2c (core_dsd_data[5])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_dsd_bclk (
        .pad (dsd_bclk),
        .p2c (core_dsd_bclk)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_w0 ();
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_w1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_w0 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_w1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_w0 ();

    // east side
    (* keep *)
    sg13g2_IOPadOut16mA u_pad_out_data_0 (
        .pad (out_data[0]),
        .c2p (core_out_data[0])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_out_data_1 (
        .pad (out_data[1]),
        .c2p (core_out_data[1])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_out_data_2 (
        .pad (out_data[2]),
        .c2p (core_out_data[2])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_out_data_3 (
        .pad (out_data[3]),
        .c2p (core_out_data[3])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_out_data_4 (
        .pad (out_data[4]),
        .c2p (core_out_data[4])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_out_data_5 (
        .pad (out_data[5]),
        .c2p (core_out_data[5])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_out_data_6 (
        .pad (out_data[6]),
        .c2p (core_out_data[6])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_out_data_7 (
        .pad (out_data[7]),
        .c2p (core_out_data[7])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_out_valid (
        .pad (out_valid),
        .c2p (core_out_valid)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_out_clk (
        .pad (out_clk),
        .c2p (core_out_clk)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_out_ready (
        .pad (out_ready),
        .p2c (core_out_ready)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_out_error (
        .pad (out_error),
        .c2p (core_out_error)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_e0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_e0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_e0 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_e1 ();

    // south side
    (* keep *)
    sg13g2_IOPadIn u_pad_ring_clk (
        .pad (ring_clk),
        .p2c (core_ring_clk)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_ring_rst_n (
        .pad (ring_rst_n),
        .p2c (core_ring_rst_n)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_ring_din (
        .pad (ring_din),
        .p2c (core_ring_din)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_ring_dout (
        .pad (ring_dout),
        .c2p (core_ring_dout)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_tck (
        .pad (tck),
        .p2c (core_tck)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_trst_n (
        .pad (trst_n),
        .p2c (core_trst_n)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_tms (
        .pad (tms),
        .p2c (core_tms)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_tdi (
        .pad (tdi),
        .p2c (core_tdi)
    );

    (* keep *)
    sg13g2_IOPadTriOut16mA u_pad_tdo (
        .pad    (tdo),
        .c2p    (core_tdo),
        .c2p_en (core_tdo_en)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_s1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_s1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_s0 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_s1 ();

    // north side
    (* keep *)
    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_in_0 (
        .pad (scan_in[0]),
        .p2c (core_scan_in[0])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_in_1 (
        .pad (scan_in[1]),
        .p2c (core_scan_in[1])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_in_2 (
        .pad (scan_in[2]),
        .p2c (core_scan_in[2])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_in_3 (
        .pad (scan_in[3]),
        .p2c (core_scan_in[3])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_in_4 (
        .pad (scan_in[4]),
        .p2c (core_scan_in[4])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_in_5 (
        .pad (scan_in[5]),
        .p2c (core_scan_in[5])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_in_6 (
        .pad (scan_in[6]),
        .p2c (core_scan_in[6])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_in_7 (
        .pad (scan_in[7]),
        .p2c (core_scan_in[7])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_0 (
        .pad (scan_out[0]),
        .c2p (core_scan_out[0])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_1 (
        .pad (scan_out[1]),
        .c2p (core_scan_out[1])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_2 (
        .pad (scan_out[2]),
        .c2p (core_scan_out[2])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_3 (
        .pad (scan_out[3]),
        .c2p (core_scan_out[3])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_4 (
        .pad (scan_out[4]),
        .c2p (core_scan_out[4])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_5 (
        .pad (scan_out[5]),
        .c2p (core_scan_out[5])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_6 (
        .pad (scan_out[6]),
        .c2p (core_scan_out[6])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_7 (
        .pad (scan_out[7]),
        .c2p (core_scan_out[7])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_n0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_n0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_n0 ();

    dst_core u_core (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .dsd_data   (core_dsd_data),
        .dsd_bclk   (core_dsd_bclk),
        .out_data   (core_out_data),
        .out_valid  (core_out_valid),
        .out_clk    (core_out_clk),
        .out_ready  (core_out_ready),
        .out_error  (core_out_error),
        .ring_clk   (core_ring_clk),
        .ring_rst_n (core_ring_rst_n),
        .ring_din   (core_ring_din),
        .ring_dout  (core_ring_dout),
        .tck        (core_tck),
        .trst_n     (core_trst_n),
        .tms        (core_tms),
        .tdi        (core_tdi),
        .tdo        (core_tdo),
        .tdo_en     (core_tdo_en),
        .test_mode  (core_test_mode),
        .scan_en    (core_scan_en),
        .scan_in    (core_scan_in),
        .scan_out   (core_scan_out)
    );

endmodule
