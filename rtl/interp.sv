module interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_shift,
  input  logic        dp_reset,
  input  logic        in_valid,
  input  logic [19:0] in_pix,
  input  logic [2:0]  in_pair,
  input  logic [6:0]  in_column,
  input  logic [4:0]  in_line,
  input  logic        in_finish,
  input  logic [3:0]  frame_phase,
  output logic        out_valid,
  output logic        out_finish,
  output logic [89:0] out_data,
  output logic [14:0] out_bank,
  output logic [44:0] out_addr
);

  logic [7:0]  table_coef [4];
  logic [7:0]  coef [4];
  logic [4:0]  base_line;

  logic        valid1;
  logic        finish1;
  logic [6:0]  column1;
  logic [4:0]  line1;
  logic [13:0] low1 [2][4];
  logic [13:0] high1 [2][4];

  logic        valid2;
  logic        finish2;
  logic [6:0]  column2;
  logic [4:0]  line2;
  logic [17:0] product2 [2][4];

  logic [4:0]  line3 [5];

  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;

  // coefficient table, cubic b-spline by phase
  always_comb begin
    case (frame_phase)
      4'd0: table_coef = '{8'd43, 8'd170, 8'd43, 8'd0};
      4'd1: table_coef = '{8'd35, 8'd170, 8'd51, 8'd0};
      4'd2: table_coef = '{8'd29, 8'd167, 8'd60, 8'd0};
      4'd3: table_coef = '{8'd23, 8'd163, 8'd70, 8'd0};
      4'd4: table_coef = '{8'd18, 8'd156, 8'd81, 8'd1};
      4'd5: table_coef = '{8'd14, 8'd150, 8'd91, 8'd1};
      4'd6: table_coef = '{8'd10, 8'd142, 8'd102, 8'd2};
      4'd7: table_coef = '{8'd8, 8'd132, 8'd112, 8'd4};
      4'd8: table_coef = '{8'd5, 8'd123, 8'd123, 8'd5};
      4'd9: table_coef = '{8'd4, 8'd112, 8'd132, 8'd8};
      4'd10: table_coef = '{8'd2, 8'd102, 8'd142, 8'd10};
      4'd11: table_coef = '{8'd1, 8'd91, 8'd150, 8'd14};
      4'd12: table_coef = '{8'd1, 8'd81, 8'd156, 8'd18};
      4'd13: table_coef = '{8'd0, 8'd70, 8'd163, 8'd23};
      4'd14: table_coef = '{8'd0, 8'd60, 8'd167, 8'd29};
      default: table_coef = '{8'd0, 8'd51, 8'd170, 8'd35};
    endcase
  end

  // coefficients follow the frame's phase register, which changes at the
  // last read of a frame; the next frame reaches stage 1 two cycles later
  // at the earliest
  always_ff @(posedge clk) begin
    coef <= table_coef;
  end

  // first line of the pair, N - 2p - 2
  assign base_line = in_line - {1'b0, in_pair, 1'b0} - 5'd2;

  // stage 1: half products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      finish1 <= 1'b0;
    end else if (dp_reset) begin
      valid1 <= 1'b0;
      finish1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      finish1 <= in_valid && in_finish;
    end
  end

  // each stage loads only with the valid that it carries
  cell_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_shift),
    .gated_clk   (stage1_clk)
  );

  cell_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_shift),
    .gated_clk   (stage2_clk)
  );

  cell_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_shift),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage1_clk) begin
    column1 <= in_column;
    line1 <= base_line;
    for (int x = 0; x < 2; x++) begin
      for (int k = 0; k < 4; k++) begin
        low1[x][k] <= in_pix[10 * x +: 10] * coef[k][3:0];
        high1[x][k] <= in_pix[10 * x +: 10] * coef[k][7:4];
      end
    end
  end

  // stage 2: products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      finish2 <= 1'b0;
    end else if (dp_reset) begin
      valid2 <= 1'b0;
      finish2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      finish2 <= finish1;
    end
  end

  always_ff @(posedge stage2_clk) begin
    column2 <= column1;
    line2 <= line1;
    for (int x = 0; x < 2; x++) begin
      for (int k = 0; k < 4; k++) begin
        product2[x][k] <= {4'd0, low1[x][k]} + {high1[x][k], 4'd0};
      end
    end
  end

  // stage 3: merge, bank and address
  for (genvar j = 0; j < 5; j++) begin : g_line
    assign line3[j] = line2 + 5'(j);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_finish <= 1'b0;
    end else if (dp_reset) begin
      out_valid <= 1'b0;
      out_finish <= 1'b0;
    end else begin
      out_valid <= valid2;
      out_finish <= finish2;
    end
  end

  always_ff @(posedge stage3_clk) begin
    out_data[17:0] <= product2[1][0];
    out_data[35:18] <= product2[1][1] + product2[0][0];
    out_data[53:36] <= product2[1][2] + product2[0][1];
    out_data[71:54] <= product2[1][3] + product2[0][2];
    out_data[89:72] <= product2[0][3];
    for (int j = 0; j < 5; j++) begin
      out_bank[3 * j +: 3] <= line3[j][2:0];
      out_addr[9 * j +: 9] <= {line3[j][4:3], column2};
    end
  end

  // a stage in use was loaded through an open gate
  always @(posedge clk) begin
    if (rst_n && valid2) begin
      assert ($past(valid1) && $past(in_valid, 2))
        else $error("interpolator used a stage its gate held");
    end
    if (rst_n && out_valid) begin
      assert ($past(valid2))
        else $error("interpolator sent a word its gate held");
    end
  end

endmodule
