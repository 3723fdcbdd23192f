module vel_corr #(
  parameter int LAGS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_shift,
  input  logic [31:0] hist_entry,
  input  logic        corr_pass,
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
  logic signed [15:0] product [LAGS];
  logic signed [20:0] acc [LAGS];

  logic               factor_live;
  logic               product_live;
  logic               chain_clk;
  logic               factor_clk;
  logic [COPIES-1:0]  product_clk;
  logic [COPIES-1:0]  acc_clk;

  // the chain runs only in a history pass, which refills all of it
  cell_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (corr_pass),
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
    .enable      (corr_load || factor_live),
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

  // products and sums of eight lags behind their own gates
  for (genvar g = 0; g < COPIES; g++) begin : g_lags
    cell_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (factor_live || product_live),
      .test_enable (scan_shift),
      .gated_clk   (product_clk[g])
    );

    cell_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (product_live || shift[g]),
      .test_enable (scan_shift),
      .gated_clk   (acc_clk[g])
    );
  end

  // lag k at chain position d(k) - 7, factor zero outside a load
  always_ff @(posedge product_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        product[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        product[k] <= operand[lag_delay(k) - 7] * factor[0];
      end
    end
  end

  always_ff @(posedge product_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 8; k < 16; k++) begin
        product[k] <= '0;
      end
    end else begin
      for (int k = 8; k < 16; k++) begin
        product[k] <= operand[lag_delay(k) - 7] * factor[1];
      end
    end
  end

  always_ff @(posedge product_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 16; k < 24; k++) begin
        product[k] <= '0;
      end
    end else begin
      for (int k = 16; k < 24; k++) begin
        product[k] <= operand[lag_delay(k) - 7] * factor[2];
      end
    end
  end

  always_ff @(posedge product_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 24; k < LAGS; k++) begin
        product[k] <= '0;
      end
    end else begin
      for (int k = 24; k < LAGS; k++) begin
        product[k] <= operand[lag_delay(k) - 7] * factor[3];
      end
    end
  end

  // accumulate, or shift toward lag 0 with zeros entering at the top
  always_ff @(posedge acc_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        acc[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        acc[k] <= (shift[0] ? acc[k + 1] : acc[k]) + 21'(product[k]);
      end
    end
  end

  always_ff @(posedge acc_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 8; k < 16; k++) begin
        acc[k] <= '0;
      end
    end else begin
      for (int k = 8; k < 16; k++) begin
        acc[k] <= (shift[1] ? acc[k + 1] : acc[k]) + 21'(product[k]);
      end
    end
  end

  always_ff @(posedge acc_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 16; k < 24; k++) begin
        acc[k] <= '0;
      end
    end else begin
      for (int k = 16; k < 24; k++) begin
        acc[k] <= (shift[2] ? acc[k + 1] : acc[k]) + 21'(product[k]);
      end
    end
  end

  always_ff @(posedge acc_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 24; k < LAGS; k++) begin
        acc[k] <= '0;
      end
    end else begin
      for (int k = 24; k < LAGS - 1; k++) begin
        acc[k] <= (shift[3] ? acc[k + 1] : acc[k]) + 21'(product[k]);
      end
      acc[LAGS - 1] <= (shift[3] ? 21'sd0 : acc[LAGS - 1]) + 21'(product[LAGS - 1]);
    end
  end

  assign corr_head = acc[0];

  // a shift in the accumulate cycle would add a product to the wrong lag
  always @(posedge clk) begin
    if (rst_n && shift[0]) begin
      assert (!$past(corr_load, 2))
        else $error("correlator shifted in an accumulate cycle");
    end
  end

  // gates: a closed gate holds what the free clock would have loaded, and
  // a load finds the chain refilled over the last STEPS cycles
  always @(posedge clk) begin
    if (rst_n && !(corr_load || factor_live)) begin
      for (int i = 0; i < COPIES; i++) begin
        assert (factor[i] == 8'sd0)
          else $error("factor gate closed on a nonzero factor");
      end
    end
    if (rst_n && !(factor_live || product_live)) begin
      for (int k = 0; k < LAGS; k++) begin
        assert (product[k] == 16'sd0 && factor[k / 8] == 8'sd0)
          else $error("product gate closed on a live product");
      end
    end
    for (int g = 0; g < COPIES; g++) begin
      if (rst_n && !(product_live || shift[g])) begin
        for (int k = 8 * g; k < 8 * g + 8 && k < LAGS; k++) begin
          assert (product[k] == 16'sd0)
            else $error("sum gate closed on a live product");
        end
      end
    end
  end

  for (genvar n = 1; n <= STEPS; n++) begin : g_chain_check
    always @(posedge clk) begin
      if (rst_n && factor_live) begin
        assert ($past(corr_pass, n))
          else $error("correlator loaded from a chain that stood %0d cycles before", n);
      end
    end
  end

endmodule
