module normalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_reset,
  input  logic         dp_clear,
  input  logic         tag_beat,
  input  logic         tag_start,
  input  logic         tag_frame_last,
  input  logic [7:0]   east_valid,
  input  logic [223:0] east_sum,
  input  logic [19:0]  recip_next,
  output logic         norm_beat,
  output logic         norm_start,
  output logic [7:0]   norm_data
);

  localparam int ROWS = 21;
  localparam int LEVELS = 7;

  logic [7:0]  beat_pipe;
  logic [7:0]  start_pipe;
  logic [7:0]  last_pipe;
  logic [27:0] pick_sum;
  logic [27:0] sum8;
  logic [19:0] recip;
  logic        beat9;
  logic        start9;
  logic [48:0] tree [LEVELS + 1][ROWS];
  logic [48:0] sum_part9;
  logic [48:0] carry_part9;
  logic        beat10;
  logic        start10;
  logic        low_carry;
  logic        low_carry10;
  logic [18:0] sum_high10;
  logic [18:0] carry_high10;
  logic [18:0] rounded11;

  // beat tags from the read stage to +8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_pipe <= 8'd0;
      start_pipe <= 8'd0;
      last_pipe <= 8'd0;
    end else if (dp_reset || dp_clear) begin
      beat_pipe <= 8'd0;
      start_pipe <= 8'd0;
      last_pipe <= 8'd0;
    end else begin
      beat_pipe <= {beat_pipe[6:0], tag_beat};
      start_pipe <= {start_pipe[6:0], tag_start};
      last_pipe <= {last_pipe[6:0], tag_frame_last};
    end
  end

  // east transport at +8
  always_comb begin
    pick_sum = 28'd0;
    for (int b = 0; b < 8; b++) begin
      pick_sum = pick_sum | (east_sum[28 * b +: 28] & {28{east_valid[b]}});
    end
  end

  always_ff @(posedge clk) begin
    sum8 <= pick_sum;
  end

  // the reciprocal changes after the last beat of a frame has left +9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip <= 20'd0;
    end else if (last_pipe[7]) begin
      recip <= recip_next;
    end
  end

  // +9: twenty partial products and the rounding half, carry-save
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      tree[0][i] = recip[i] ? ({21'd0, sum8} << i) : 49'd0;
    end
    tree[0][20] = 49'h0_0000_2000_0000;
    for (int l = 0; l < LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        tree[l + 1][r] = 49'd0;
      end
      for (int g = 0; g < rows_after(l) / 3; g++) begin
        tree[l + 1][2 * g] = tree[l][3 * g] ^ tree[l][3 * g + 1] ^ tree[l][3 * g + 2];
        tree[l + 1][2 * g + 1] = ((tree[l][3 * g] & tree[l][3 * g + 1])
                                  | (tree[l][3 * g] & tree[l][3 * g + 2])
                                  | (tree[l][3 * g + 1] & tree[l][3 * g + 2])) << 1;
      end
      for (int r = 0; r < rows_after(l) % 3; r++) begin
        tree[l + 1][2 * (rows_after(l) / 3) + r] = tree[l][3 * (rows_after(l) / 3) + r];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat9 <= 1'b0;
      start9 <= 1'b0;
      beat10 <= 1'b0;
      start10 <= 1'b0;
      norm_beat <= 1'b0;
      norm_start <= 1'b0;
    end else if (dp_reset || dp_clear) begin
      beat9 <= 1'b0;
      start9 <= 1'b0;
      beat10 <= 1'b0;
      start10 <= 1'b0;
      norm_beat <= 1'b0;
      norm_start <= 1'b0;
    end else begin
      beat9 <= beat_pipe[7];
      start9 <= start_pipe[7];
      beat10 <= beat9;
      start10 <= start9;
      norm_beat <= beat10;
      norm_start <= start10;
    end
  end

  always_ff @(posedge clk) begin
    sum_part9 <= tree[LEVELS][0];
    carry_part9 <= tree[LEVELS][1];
  end

  // +10: low 30 bits give one carry into the result
  assign low_carry = 1'(({1'b0, sum_part9[29:0]} + {1'b0, carry_part9[29:0]}) >> 30);

  always_ff @(posedge clk) begin
    low_carry10 <= low_carry;
    sum_high10 <= sum_part9[48:30];
    carry_high10 <= carry_part9[48:30];
  end

  // +11: high bits and saturation
  assign rounded11 = sum_high10 + carry_high10 + {18'd0, low_carry10};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_data <= 8'd0;
    end else if (rounded11[18:8] != 11'd0) begin
      norm_data <= 8'hff;
    end else begin
      norm_data <= rounded11[7:0];
    end
  end

endmodule
