module clk_rst (
  input  logic core_clk,
  input  logic pix_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic pix_clk_int,
  output logic spi_clk_int,
  output logic core_rst_n,
  output logic pix_rst_n,
  output logic spi_rst_n,
  output logic spi_word_rst_n,
  output logic spi_enable,
  output logic scan_shift,
  output logic bist_pin_start
);

  logic core_sync_n;
  logic pix_sync_n;
  logic spi_select_n;
  logic spi_arm_set_n;
  logic spi_armed;
  logic scan_sync;
  logic scan_prev;
  logic test_sync;

  // test clocking
  cell_clock_mux u_pix_clock_mux (
    .in0    (pix_clk),
    .in1    (core_clk),
    .select (test_mode),
    .out    (pix_clk_int)
  );

  cell_clock_mux u_spi_clock_mux (
    .in0    (spi_sclk),
    .in1    (core_clk),
    .select (test_mode),
    .out    (spi_clk_int)
  );

  // reset synchronizers, bypassed in test mode
  sync_reset u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_sync_n)
  );

  cell_clock_mux u_core_reset_mux (
    .in0    (core_sync_n),
    .in1    (rst_n),
    .select (test_mode),
    .out    (core_rst_n)
  );

  sync_reset u_pix_reset (
    .clk        (pix_clk_int),
    .rst_n      (rst_n),
    .rst_sync_n (pix_sync_n)
  );

  cell_clock_mux u_pix_reset_mux (
    .in0    (pix_sync_n),
    .in1    (rst_n),
    .select (test_mode),
    .out    (pix_rst_n)
  );

  // spi shift logic: released by the falling select, since sclk idles low
  assign spi_select_n = rst_n & ~spi_cs_n;

  cell_clock_mux u_spi_reset_mux (
    .in0    (spi_select_n),
    .in1    (rst_n),
    .select (test_mode),
    .out    (spi_rst_n)
  );

  assign spi_word_rst_n = rst_n;

  // The shift logic decodes a transfer only once spi_cs_n has been high since rst_n rose, so that
  // a reset that ends inside a transfer leaves the rest of it undecoded. The flop is set while
  // spi_cs_n is high and cleared by rst_n, and holds in between.
  assign spi_arm_set_n = ~(spi_cs_n & rst_n & ~test_mode);

  cell_set_reset_flop u_spi_arm (
    .clk         (spi_clk_int),
    .d           (spi_armed),
    .set_n       (spi_arm_set_n),
    .reset_n     (rst_n),
    .scan_enable (scan_shift),
    .scan_in     (spi_armed),
    .q           (spi_armed)
  );

  assign spi_enable = spi_armed | test_mode;

  assign scan_shift = scan_en & test_mode;

  // bist start from the pin
  sync_bit #(.RESET_VALUE(1'b0)) u_scan_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (scan_en),
    .q     (scan_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_test_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (test_mode),
    .q     (test_sync)
  );

  // the raw test_mode gate blocks a start while the synchronized copy lags
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_prev <= 1'b0;
      bist_pin_start <= 1'b0;
    end else begin
      scan_prev <= scan_sync;
      bist_pin_start <= scan_sync & ~scan_prev & ~test_sync & ~test_mode;
    end
  end

endmodule
