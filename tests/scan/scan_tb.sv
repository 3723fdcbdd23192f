`timescale 1ns/1ps

module scan_tb;

  localparam real CORE_PERIOD = 40.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int MIN_COMPARED = 64;
  localparam int MAX_CYCLES = 8192;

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
  logic        test_mode = 1'b1;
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

  // chain table: scan input bit, scan output bit and length of each chain
  logic [31:0] chain_table [0:3 * CHAINS - 1];
  int scan_in [CHAINS];
  int scan_out [CHAINS];
  int length [CHAINS];

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [7:0] seen [MAX_CYCLES];

  function automatic logic [31:0] next_word(logic [31:0] word);
    word ^= word << 13;
    word ^= word >> 17;
    word ^= word << 5;
    return word;
  endfunction

  initial begin
    string table_file;
    logic [31:0] state [CHAINS];
    int cycles;
    int longest;
    int failures;
    int unknown;
    int measured;
    int inverted;
    bit same;
    bit opposite;

    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "no +chains=FILE");
    longest = 0;
    failures = 0;
    for (int entry = 0; entry < 3 * CHAINS; entry++) chain_table[entry] = 'x;
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown({chain_table[3 * chain], chain_table[3 * chain + 1], chain_table[3 * chain + 2]}))
        $fatal(1, "chain table %s has no entry for chain %0d", table_file, chain);
      scan_in[chain] = chain_table[3 * chain];
      scan_out[chain] = chain_table[3 * chain + 1];
      length[chain] = chain_table[3 * chain + 2];
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9E3779B9 ^ (chain + 1) * 32'h85EBCA77;
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) $fatal(1, "chains of %0d flops are longer than the bench holds", longest);

    // reset, then shift
    #(RESET_LENGTH) rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk) scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = out_data;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_word(state[chain]);
        sent[cycle][chain] = state[chain][31];
        pix_data[scan_in[chain]] = state[chain][31];
      end
    end
    scan_en = 1'b0;

    // delay of each chain from input to output, and the pattern behind it
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      measured = -1;
      inverted = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) if ($isunknown(seen[cycle][scan_out[chain]])) unknown++;
      for (int delay = 0; delay + MIN_COMPARED <= cycles && measured < 0; delay++) begin
        same = 1'b1;
        opposite = 1'b1;
        for (int cycle = delay; cycle < cycles && (same || opposite); cycle++) begin
          if (seen[cycle][scan_out[chain]] !== sent[cycle - delay][chain]) same = 1'b0;
          if (seen[cycle][scan_out[chain]] !== !sent[cycle - delay][chain]) opposite = 1'b0;
        end
        if (same) measured = delay;
        else if (opposite && inverted < 0) inverted = delay;
      end
      if (measured == length[chain] && unknown == 0) begin
        $display("chain %0d: pix_data[%0d] to out_data[%0d], %0d flops, pattern of %0d bits matches",
                 chain, scan_in[chain], scan_out[chain], measured, cycles - measured);
      end else begin
        failures++;
        if (measured >= 0)
          $error("chain %0d: pix_data[%0d] to out_data[%0d] shifts through %0d flops, the chain list gives %0d",
                 chain, scan_in[chain], scan_out[chain], measured, length[chain]);
        else if (inverted >= 0)
          $error("chain %0d: out_data[%0d] gives the pattern inverted, after %0d flops", chain, scan_out[chain], inverted);
        else
          $error("chain %0d: the pattern on pix_data[%0d] does not reach out_data[%0d] at any delay",
                 chain, scan_in[chain], scan_out[chain]);
        if (unknown) $error("chain %0d: out_data[%0d] unknown in %0d of the %0d cycles after the flush",
                            chain, scan_out[chain], unknown, cycles - length[chain]);
      end
    end

    $display("%0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, CORE_PERIOD);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
