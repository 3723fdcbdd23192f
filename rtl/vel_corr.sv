module vel_corr #(
  parameter int LAGS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_shift,
  input  logic [31:0] hist_entry,
  input  logic        corr_pass,
  input  logic        corr_clear,
  input  logic        corr_reset,
  input  logic        corr_load,
  input  logic [7:0]  grad12,
  input  logic        corr_shift,
  output logic [20:0] corr_head
);

  // delays 7 to 21 one apart, then two apart
  function automatic int lag_delay(input int k);
    return (k <= 14) ? 7 + k : 2 * k - 7;
  endfunction

  localparam int STEPS = (lag_delay(LAGS - 1) - 7 + 4) / 4;
  localparam int CHAIN = 4 * STEPS;
  localparam int COPIES = (LAGS + 7) / 8;

  logic signed [7:0]  operand [CHAIN];
  logic signed [7:0]  factor [COPIES];
  logic               shift [COPIES];
  logic               factor_live;
  logic               product_live;
  logic               chain_open;
  logic               factor_open;
  logic               product_open;
  logic               chain_clk;
  logic               factor_clk;
  logic signed [20:0] acc_next [COPIES];

  // the gates also open in the clear, so that the registers behind them see
  // edges while a reset holds them
  assign chain_open = corr_pass || corr_clear;
  assign factor_open = corr_load || factor_live || corr_clear;
  assign product_open = factor_live || product_live || corr_clear;

  // the chain runs in a history pass, which refills all of it
  cell_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_open),
    .test_enable (scan_shift),
    .gated_clk   (chain_clk)
  );

  // operand chain from delay 7, four a cycle
  always_ff @(posedge chain_clk) begin
    for (int i = 0; i < CHAIN - 4; i++) begin
      operand[i] <= operand[i + 4];
    end
    for (int j = 0; j < 4; j++) begin
      operand[CHAIN - 4 + j] <= hist_entry[8 * j +: 8];
    end
  end

  // factor and product are nonzero one cycle each after a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_live <= 1'b0;
      product_live <= 1'b0;
    end else begin
      factor_live <= corr_load;
      product_live <= factor_live;
    end
  end

  cell_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_open),
    .test_enable (scan_shift),
    .gated_clk   (factor_clk)
  );

  // one factor copy per eight lags, kept apart to limit fanout
  always_ff @(posedge factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COPIES; i++) begin
        factor[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COPIES; i++) begin
        factor[i] <= corr_load ? grad12 : 8'sd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COPIES; i++) begin
        shift[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < COPIES; i++) begin
        shift[i] <= corr_shift;
      end
    end
  end

  // eight lags a group, their products and sums behind the group's own gates
  for (genvar g = 0; g < COPIES; g++) begin : g_lags
    localparam int FIRST = 8 * g;
    localparam int COUNT = (LAGS - FIRST < 8) ? LAGS - FIRST : 8;

    logic signed [15:0] product [COUNT];
    logic signed [20:0] acc [COUNT];
    logic               acc_open;
    logic               product_clk;
    logic               acc_clk;

    assign acc_open = product_live || shift[g] || corr_clear;

    cell_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (product_open),
      .test_enable (scan_shift),
      .gated_clk   (product_clk)
    );

    cell_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (acc_open),
      .test_enable (scan_shift),
      .gated_clk   (acc_clk)
    );

    // lag k at chain position d(k) - 7, factor zero outside a load
    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < COUNT; k++) begin
          product[k] <= '0;
        end
      end else begin
        for (int k = 0; k < COUNT; k++) begin
          product[k] <= operand[lag_delay(FIRST + k) - 7] * factor[g];
        end
      end
    end

    // accumulate, or shift toward lag 0 with the next group's first sum
    // entering at the top, and zeros above the last lag
    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < COUNT; k++) begin
          acc[k] <= '0;
        end
      end else begin
        for (int k = 0; k < COUNT - 1; k++) begin
          acc[k] <= (shift[g] ? acc[k + 1] : acc[k]) + 21'(product[k]);
        end
        acc[COUNT - 1] <= (shift[g] ? acc_next[g] : acc[COUNT - 1]) + 21'(product[COUNT - 1]);
      end
    end

    // a closed gate holds what the free clock would have loaded
    always @(posedge clk) begin
      if (rst_n && !product_open) begin
        for (int k = 0; k < COUNT; k++) begin
          assert (product[k] == 16'sd0 && factor[g] == 8'sd0)
            else $error("product gate closed on a live product");
        end
      end
      if (rst_n && !acc_open) begin
        for (int k = 0; k < COUNT; k++) begin
          assert (product[k] == 16'sd0)
            else $error("sum gate closed on a live product");
        end
      end
    end
  end

  for (genvar g = 0; g < COPIES - 1; g++) begin : g_link
    assign acc_next[g] = g_lags[g + 1].acc[0];
  end
  assign acc_next[COPIES - 1] = 21'sd0;

  assign corr_head = g_lags[0].acc[0];

  // a shift in the accumulate cycle would add a product to the wrong lag. The reset and clear of
  // the datapath shift on every cycle to empty the sums, so an interrupted pass is exempt there.
  always @(posedge clk) begin
    if (rst_n && shift[0] && !$past(corr_reset || corr_clear, 2)) begin
      assert (!$past(corr_load, 2))
        else $error("correlator shifted in an accumulate cycle");
    end
  end

  // a closed factor gate holds zero, and a load finds the chain refilled
  // over the last STEPS cycles
  always @(posedge clk) begin
    if (rst_n && !factor_open) begin
      for (int i = 0; i < COPIES; i++) begin
        assert (factor[i] == 8'sd0)
          else $error("factor gate closed on a nonzero factor");
      end
    end
  end

  for (genvar n = 1; n <= STEPS; n++) begin : g_chain_check
    always @(posedge clk) begin
      if (rst_n && factor_live) begin
        assert ($past(chain_open, n))
          else $error("correlator loaded from a chain that stood %0d cycles before", n);
      end
    end
  end

endmodule
