module vel_corr #(
  parameter int LAGS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] hist_entry,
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

  // operand chain from delay 7, four a cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < CHAIN - 4; i++) begin
      operand[i] <= operand[i + 4];
    end
    for (int j = 0; j < 4; j++) begin
      operand[CHAIN - 4 + j] <= hist_entry[8 * j +: 8];
    end
  end

  // one factor and shift copy per eight lags, kept apart to limit fanout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COPIES; i++) begin
        factor[i] <= '0;
        shift[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < COPIES; i++) begin
        factor[i] <= corr_load ? grad12 : 8'sd0;
        shift[i] <= corr_shift;
      end
    end
  end

  // lag k at chain position d(k) - 7, factor zero outside a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LAGS; k++) begin
        product[k] <= '0;
      end
    end else begin
      for (int k = 0; k < LAGS; k++) begin
        product[k] <= operand[lag_delay(k) - 7] * factor[k / 8];
      end
    end
  end

  // accumulate, or shift toward lag 0 with zeros entering at the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LAGS; k++) begin
        acc[k] <= '0;
      end
    end else begin
      for (int k = 0; k < LAGS - 1; k++) begin
        acc[k] <= (shift[k / 8] ? acc[k + 1] : acc[k]) + 21'(product[k]);
      end
      acc[LAGS - 1] <= (shift[(LAGS - 1) / 8] ? 21'sd0 : acc[LAGS - 1]) + 21'(product[LAGS - 1]);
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

endmodule
