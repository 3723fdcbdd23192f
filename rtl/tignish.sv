module tignish (
  input  logic [19:0] pix_data,
  input  logic        pix_clk,
  input  logic        pix_frame_start,
  input  logic        pix_valid,
  output logic [7:0]  out_data,
  output logic        out_clk,
  output logic        out_line_start,
  output logic        out_line_valid,
  output logic        out_overflow,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        irq
);

  // Input ports reach the inout pad pins through nets, since a direct connection
  // is an assignment to an input for the simulator.
  wire [19:0] pad_pix_data;
  wire pad_pix_clk;
  wire pad_pix_frame_start;
  wire pad_pix_valid;
  wire pad_core_clk;
  wire pad_rst_n;
  wire pad_spi_sclk;
  wire pad_spi_cs_n;
  wire pad_spi_mosi;
  wire pad_scan_en;
  wire pad_test_mode;

  assign pad_pix_data = pix_data;
  assign pad_pix_clk = pix_clk;
  assign pad_pix_frame_start = pix_frame_start;
  assign pad_pix_valid = pix_valid;
  assign pad_core_clk = core_clk;
  assign pad_rst_n = rst_n;
  assign pad_spi_sclk = spi_sclk;
  assign pad_spi_cs_n = spi_cs_n;
  assign pad_spi_mosi = spi_mosi;
  assign pad_scan_en = scan_en;
  assign pad_test_mode = test_mode;

  logic [19:0] core_pix_data;
  logic        core_pix_clk;
  logic        core_pix_frame_start;
  logic        core_pix_valid;
  logic [7:0]  core_out_data;
  logic        core_out_clk;
  logic        core_out_line_start;
  logic        core_out_line_valid;
  logic        core_out_overflow;
  logic        core_core_clk;
  logic        core_rst_n;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_spi_miso_en;
  logic        core_scan_en;
  logic        core_test_mode;
  logic        core_bist_done;
  logic        core_bist_fail;
  logic        core_irq;

  tdi_core u_core (
    .pix_data        (core_pix_data),
    .pix_clk         (core_pix_clk),
    .pix_frame_start (core_pix_frame_start),
    .pix_valid       (core_pix_valid),
    .out_data        (core_out_data),
    .out_clk         (core_out_clk),
    .out_line_start  (core_out_line_start),
    .out_line_valid  (core_out_line_valid),
    .out_overflow    (core_out_overflow),
    .core_clk        (core_core_clk),
    .rst_n           (core_rst_n),
    .spi_sclk        (core_spi_sclk),
    .spi_cs_n        (core_spi_cs_n),
    .spi_mosi        (core_spi_mosi),
    .spi_miso        (core_spi_miso),
    .spi_miso_en     (core_spi_miso_en),
    .scan_en         (core_scan_en),
    .test_mode       (core_test_mode),
    .bist_done       (core_bist_done),
    .bist_fail       (core_bist_fail),
    .irq             (core_irq)
  );

  // west, leads 1 to 25
  sg13g2_IOPadIn u_pad_pix_data_0 (.pad(pad_pix_data[0]), .p2c(core_pix_data[0]));
  sg13g2_IOPadIn u_pad_pix_data_1 (.pad(pad_pix_data[1]), .p2c(core_pix_data[1]));
  sg13g2_IOPadIn u_pad_pix_data_2 (.pad(pad_pix_data[2]), .p2c(core_pix_data[2]));
  sg13g2_IOPadIn u_pad_pix_data_3 (.pad(pad_pix_data[3]), .p2c(core_pix_data[3]));
  sg13g2_IOPadIn u_pad_pix_data_4 (.pad(pad_pix_data[4]), .p2c(core_pix_data[4]));
  sg13g2_IOPadIn u_pad_pix_data_5 (.pad(pad_pix_data[5]), .p2c(core_pix_data[5]));
  sg13g2_IOPadIn u_pad_pix_data_6 (.pad(pad_pix_data[6]), .p2c(core_pix_data[6]));
  sg13g2_IOPadIn u_pad_pix_data_7 (.pad(pad_pix_data[7]), .p2c(core_pix_data[7]));
  sg13g2_IOPadIn u_pad_pix_data_8 (.pad(pad_pix_data[8]), .p2c(core_pix_data[8]));
  sg13g2_IOPadIn u_pad_pix_data_9 (.pad(pad_pix_data[9]), .p2c(core_pix_data[9]));
  sg13g2_IOPadIn u_pad_pix_data_10 (.pad(pad_pix_data[10]), .p2c(core_pix_data[10]));
  sg13g2_IOPadIn u_pad_pix_data_11 (.pad(pad_pix_data[11]), .p2c(core_pix_data[11]));
  sg13g2_IOPadIn u_pad_pix_data_12 (.pad(pad_pix_data[12]), .p2c(core_pix_data[12]));
  sg13g2_IOPadIn u_pad_pix_data_13 (.pad(pad_pix_data[13]), .p2c(core_pix_data[13]));
  sg13g2_IOPadIn u_pad_pix_data_14 (.pad(pad_pix_data[14]), .p2c(core_pix_data[14]));
  sg13g2_IOPadIn u_pad_pix_data_15 (.pad(pad_pix_data[15]), .p2c(core_pix_data[15]));
  sg13g2_IOPadIn u_pad_pix_data_16 (.pad(pad_pix_data[16]), .p2c(core_pix_data[16]));
  sg13g2_IOPadIn u_pad_pix_data_17 (.pad(pad_pix_data[17]), .p2c(core_pix_data[17]));
  sg13g2_IOPadIn u_pad_pix_data_18 (.pad(pad_pix_data[18]), .p2c(core_pix_data[18]));
  sg13g2_IOPadIn u_pad_pix_data_19 (.pad(pad_pix_data[19]), .p2c(core_pix_data[19]));
  sg13g2_IOPadIn u_pad_pix_clk (.pad(pad_pix_clk), .p2c(core_pix_clk));
  sg13g2_IOPadIn u_pad_pix_frame_start (.pad(pad_pix_frame_start), .p2c(core_pix_frame_start));
  sg13g2_IOPadIn u_pad_pix_valid (.pad(pad_pix_valid), .p2c(core_pix_valid));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

  // south, leads 26 to 50
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_3 ();

  // east, leads 51 to 75
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(core_out_data[0]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(core_out_data[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(core_out_data[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(core_out_data[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk), .c2p(core_out_clk));
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(core_out_data[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(core_out_data[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(core_out_data[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(core_out_data[7]));
  sg13g2_IOPadOut16mA u_pad_out_line_start (.pad(out_line_start), .c2p(core_out_line_start));
  sg13g2_IOPadOut16mA u_pad_out_line_valid (.pad(out_line_valid), .c2p(core_out_line_valid));
  sg13g2_IOPadOut16mA u_pad_out_overflow (.pad(out_overflow), .c2p(core_out_overflow));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();

  // north, leads 76 to 100
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(core_bist_fail));
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(core_bist_done));
  sg13g2_IOPadIn u_pad_test_mode (.pad(pad_test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(pad_scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  sg13g2_IOPadIn u_pad_core_clk (.pad(pad_core_clk), .p2c(core_core_clk));
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  sg13g2_IOPadIn u_pad_rst_n (.pad(pad_rst_n), .p2c(core_rst_n));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_en));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(pad_spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(pad_spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(pad_spi_sclk), .p2c(core_spi_sclk));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();

endmodule
