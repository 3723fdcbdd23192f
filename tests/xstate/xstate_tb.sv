`timescale 1ns/1ps

module xstate_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real PIX_PERIOD = 10.0;
  localparam real SPI_HALF = 25.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int SETTLE_CYCLES = 2;
  localparam int CHECK_CYCLES = 4000;
  localparam logic [15:0] DEVICE_ID = 16'h5444;

  logic [19:0] pix_data = '0;
  logic        pix_clk = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic        pix_valid = 1'b0;
  wire  [7:0]  out_data;
  wire         out_clk;
  wire         out_line_start;
  wire         out_line_valid;
  wire         out_overflow;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  wire         bist_done;
  wire         bist_fail;
  wire         irq;

  tignish dut (
    .pix_data        (pix_data),
    .pix_clk         (pix_clk),
    .pix_frame_start (pix_frame_start),
    .pix_valid       (pix_valid),
    .out_data        (out_data),
    .out_clk         (out_clk),
    .out_line_start  (out_line_start),
    .out_line_valid  (out_line_valid),
    .out_overflow    (out_overflow),
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .irq             (irq)
  );

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(PIX_PERIOD / 2.0) pix_clk = !pix_clk;

  // checks
  bit checking = 1'b0;
  int samples = 0;
  int failures = 0;
  int out_clk_edges = 0;

  wire miso_en = dut.u_core.spi_miso_en;

  function automatic void check_pins(string when);
    string bad = "";
    samples++;
    if ($isunknown(out_data)) bad = {bad, $sformatf(" out_data=%b", out_data)};
    if ($isunknown(out_clk)) bad = {bad, $sformatf(" out_clk=%b", out_clk)};
    if ($isunknown(out_line_start)) bad = {bad, $sformatf(" out_line_start=%b", out_line_start)};
    if ($isunknown(out_line_valid)) bad = {bad, $sformatf(" out_line_valid=%b", out_line_valid)};
    if ($isunknown(out_overflow)) bad = {bad, $sformatf(" out_overflow=%b", out_overflow)};
    if ($isunknown(bist_done)) bad = {bad, $sformatf(" bist_done=%b", bist_done)};
    if ($isunknown(bist_fail)) bad = {bad, $sformatf(" bist_fail=%b", bist_fail)};
    if ($isunknown(irq)) bad = {bad, $sformatf(" irq=%b", irq)};
    if ($isunknown(miso_en)) begin
      bad = {bad, $sformatf(" spi_miso_en=%b", miso_en)};
    end else if (miso_en && $isunknown(spi_miso)) begin
      bad = {bad, $sformatf(" spi_miso=%b while enabled", spi_miso)};
    end else if (!miso_en && spi_miso !== 1'bz) begin
      bad = {bad, $sformatf(" spi_miso=%b while disabled", spi_miso)};
    end
    if (bad != "") begin
      failures++;
      if (failures <= 10) $error("%0.3f ns (%s): unknown output:%s", $realtime, when, bad);
    end
  endfunction

  always @(posedge out_clk) if (checking) out_clk_edges++;

  // one sample mid-cycle and one just after each rising edge
  always @(negedge core_clk) if (checking) check_pins("core_clk low");
  always @(posedge core_clk) if (checking) #1 check_pins("core_clk high");

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [7:0] command = {1'b1, address};
    data = 'x;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int edge_index = 1; edge_index <= 32; edge_index++) begin
      spi_mosi = edge_index <= 8 ? command[8 - edge_index] : 1'b0;
      #(SPI_HALF);
      if (edge_index >= 17) data = {data[14:0], spi_miso};
      spi_sclk = 1'b1;
      #(SPI_HALF) spi_sclk = 1'b0;
    end
    #(SPI_HALF) spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  initial begin
    logic [15:0] id;

    #(RESET_LENGTH) rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #1 checking = 1'b1;
    $display("checking outputs from %0.3f ns, %0d core cycles", $realtime, CHECK_CYCLES);

    // idle: sensor quiet, spi_cs_n high
    repeat (CHECK_CYCLES) @(posedge core_clk);

    // one read, so that the driven MISO is checked too
    spi_read(7'h00, id);
    if (id !== DEVICE_ID) begin
      failures++;
      $error("ID read as %h, not %h", id, DEVICE_ID);
    end
    repeat (8) @(posedge core_clk);
    checking = 1'b0;

    $display("%0d samples, %0d with an unknown output, %0d rising edges of out_clk", samples, failures, out_clk_edges);
    if (failures == 0 && samples > 2 * CHECK_CYCLES && out_clk_edges >= CHECK_CYCLES / 2) $display("XSTATE PASS");
    else $display("XSTATE FAIL");
    $finish;
  end

endmodule
