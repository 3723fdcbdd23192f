module vel_bin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       dp_reset,
  input  logic       dp_clear,
  input  logic       est_pair_valid,
  input  logic [2:0] est_pair,
  input  logic [6:0] est_column,
  input  logic [9:0] est_pix0,
  input  logic       est_frame_first,
  input  logic       est_frame_last,
  output logic [7:0] grad4,
  output logic [7:0] grad12,
  output logic       grad12_valid,
  output logic [4:0] grad_group
);

  logic        hold;
  logic        take;
  logic        take_row12;
  logic [6:0]  take_column;
  logic [9:0]  take_pixel;
  logic [11:0] bin4;
  logic [11:0] bin12;
  logic [11:0] bin_base;
  logic [11:0] bin_sum;
  logic        done4;
  logic        done12;
  logic [4:0]  bin_group;
  logic [11:0] left4;
  logic [11:0] left12;
  logic [11:0] bin_now;
  logic [11:0] bin_left;
  logic [12:0] bin_diff;
  logic [8:0]  bin_step;
  logic [7:0]  gradient;

  assign hold = dp_reset | dp_clear;

  // rows 4 and 12 are p0 of pairs 2 and 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
      take_row12 <= 1'b0;
      take_column <= '0;
      take_pixel <= '0;
    end else begin
      take <= ~hold & est_pair_valid & (est_pair[1:0] == 2'd2);
      take_row12 <= est_pair[2];
      take_column <= est_column;
      take_pixel <= est_pix0;
      if (est_pair_valid && est_frame_first) begin
        assert (est_column == 7'd0 && est_pair == 3'd0)
          else $error("frame start off column 0 pair 0");
      end
      if (est_pair_valid && est_frame_last) begin
        assert (est_column == 7'd127 && est_pair == 3'd7)
          else $error("frame end off column 127 pair 7");
      end
    end
  end

  // bins of four columns
  assign bin_base = (take_column[1:0] == 2'd0) ? 12'd0 : (take_row12 ? bin12 : bin4);
  assign bin_sum = bin_base + {2'b00, take_pixel};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin4 <= '0;
      bin12 <= '0;
      done4 <= 1'b0;
      done12 <= 1'b0;
      bin_group <= '0;
    end else begin
      if (take && !take_row12) begin
        bin4 <= bin_sum;
      end
      if (take && take_row12) begin
        bin12 <= bin_sum;
      end
      done4 <= ~hold & take & ~take_row12 & (take_column[1:0] == 2'd3);
      done12 <= ~hold & take & take_row12 & (take_column[1:0] == 2'd3);
      if (take) begin
        bin_group <= take_column[6:2];
      end
    end
  end

  // gradient against the group to the left
  assign bin_now = done12 ? bin12 : bin4;
  assign bin_left = done12 ? left12 : left4;
  assign bin_diff = {1'b0, bin_now} - {1'b0, bin_left};
  assign bin_step = 9'($signed(bin_diff) >>> 4);

  always_comb begin
    if ($signed(bin_step) > 9'sd127) begin
      gradient = 8'sd127;
    end else if ($signed(bin_step) < -9'sd128) begin
      gradient = -8'sd128;
    end else begin
      gradient = bin_step[7:0];
    end
  end

  // group 0 has no left neighbour and no pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left4 <= '0;
      left12 <= '0;
      grad4 <= '0;
      grad12 <= '0;
      grad12_valid <= 1'b0;
      grad_group <= '0;
    end else begin
      if (done4) begin
        left4 <= bin4;
        grad4 <= gradient;
      end
      if (done12) begin
        left12 <= bin12;
        grad12 <= gradient;
        grad_group <= bin_group;
      end
      grad12_valid <= ~hold & done12 & (bin_group != 5'd0);
    end
  end

endmodule
