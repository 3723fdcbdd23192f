module frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_reset,
  input  logic        dp_clear,
  input  logic        fifo_flush,
  input  logic        scan_shift,
  input  logic        col_ready,
  input  logic        col_phase,
  input  logic [20:0] fifo_data,
  output logic        fifo_rd_en,
  input  logic [12:0] step_default,
  input  logic [12:0] step_next,
  input  logic        step_next_valid,
  output logic        rd_valid,
  output logic [19:0] rd_pix,
  output logic        rd_start,
  output logic [2:0]  rd_pair,
  output logic [6:0]  rd_column,
  output logic [4:0]  rd_line,
  output logic        rd_finish,
  output logic        rd_beat,
  output logic        rd_frame_first,
  output logic        rd_frame_last,
  output logic        marker_error,
  output logic        weight_start,
  output logic [16:0] frame_q,
  output logic [12:0] step_now,
  output logic [15:0] frame_count
);

  localparam logic [4:0] FIRST_SENT = 5'd18;

  logic        halted;
  logic        read_enable;
  logic        col_start;
  logic        in_column;
  logic [2:0]  pair;
  logic [6:0]  column;
  logic        frame_begin;
  logic        frame_end;
  logic [16:0] q;
  logic [16:0] q_next;
  logic [12:0] s_cur;
  logic [12:0] s_next;
  logic [15:0] n;
  logic [1:0]  early;
  logic        finish;
  logic [4:0]  finished_lines;
  logic        out_enable;
  logic        marker_bad;
  logic        take_default;
  logic        pointer_enable;
  logic        pointer_clk;

  // reads stop one cycle after a reset, clear or flush request; a read in
  // that cycle is dropped by the reset of the pipeline and the flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= !halted && !marker_bad && !dp_reset && !dp_clear && !fifo_flush;
    end
  end

  // column start
  assign col_start = read_enable && !in_column && col_ready && col_phase;
  assign fifo_rd_en = col_start || (read_enable && in_column);
  assign frame_begin = fifo_rd_en && pair == 3'd0 && column == 7'd0;
  assign frame_end = fifo_rd_en && pair == 3'd7 && column == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_column <= 1'b0;
      pair <= 3'd0;
      column <= 7'd0;
    end else if (dp_reset || dp_clear) begin
      in_column <= 1'b0;
      pair <= 3'd0;
      column <= 7'd0;
    end else if (fifo_rd_en) begin
      in_column <= pair != 3'd7;
      pair <= pair + 3'd1;
      if (pair == 3'd7) begin
        column <= column + 7'd1;
      end
    end
  end

  // read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_finish <= 1'b0;
      rd_beat <= 1'b0;
      rd_frame_first <= 1'b0;
      rd_frame_last <= 1'b0;
    end else begin
      rd_valid <= fifo_rd_en;
      rd_finish <= fifo_rd_en && finish && pair == 3'd7;
      rd_beat <= fifo_rd_en && finish && out_enable && pair == 3'd7;
      rd_frame_first <= frame_begin;
      rd_frame_last <= frame_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_start <= 1'b0;
      rd_pair <= 3'd0;
      rd_column <= 7'd0;
      rd_line <= 5'd0;
    end else if (fifo_rd_en) begin
      rd_start <= fifo_data[20];
      rd_pair <= pair;
      rd_column <= column;
      rd_line <= q[16:12];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_rd_en) begin
      rd_pix <= fifo_data[19:0];
    end
  end

  // marker check
  assign marker_bad = rd_valid && rd_start != rd_frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_error <= 1'b0;
      halted <= 1'b0;
    end else if (dp_reset || dp_clear) begin
      marker_error <= 1'b0;
      halted <= 1'b0;
    end else begin
      marker_error <= marker_bad;
      if (marker_bad) begin
        halted <= 1'b1;
      end
    end
  end

  // line pointer and steps
  assign q_next = q + {4'd0, s_cur};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
      out_enable <= 1'b0;
    end else if (dp_reset || dp_clear) begin
      finish <= 1'b0;
      out_enable <= 1'b0;
    end else begin
      finish <= q_next[16:12] != q[16:12];
      out_enable <= finished_lines == FIRST_SENT;
    end
  end

  // the first two frames take the default at their first read
  assign take_default = frame_begin && early != 2'd2;

  assign pointer_enable = dp_reset || dp_clear || frame_end || take_default || step_next_valid;

  cell_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_shift),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 17'd0;
      s_cur <= 13'd0;
      s_next <= 13'd0;
      n <= 16'd0;
      early <= 2'd0;
      finished_lines <= 5'd0;
    end else if (dp_reset || dp_clear) begin
      q <= 17'd0;
      s_cur <= step_default;
      s_next <= step_default;
      n <= 16'd0;
      early <= 2'd0;
      finished_lines <= 5'd0;
    end else begin
      if (take_default) begin
        s_cur <= step_default;
      end
      if (frame_end) begin
        q <= q_next;
        s_cur <= s_next;
        n <= n + 16'd1;
        if (early != 2'd2) begin
          early <= early + 2'd1;
        end
        if (finish && finished_lines != FIRST_SENT) begin
          finished_lines <= finished_lines + 5'd1;
        end
      end
      if (step_next_valid) begin
        s_next <= step_next;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && !pointer_enable) begin
      assert (!dp_reset && !dp_clear && !frame_end && !take_default && !step_next_valid)
        else $error("line pointer loaded behind its closed clock gate");
    end
  end

  // weight pass at the first read of every frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_start <= 1'b0;
    end else begin
      weight_start <= frame_begin;
    end
  end

  assign frame_q = q;
  assign step_now = s_cur;
  assign frame_count = n;

endmodule
