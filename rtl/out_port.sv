module out_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       norm_beat,
  input  logic       norm_start,
  input  logic [7:0] norm_data,
  input  logic       out_mute,
  input  logic       restart,
  input  logic       frame_begin,
  output logic       col_phase,
  output logic       out_clk,
  output logic [7:0] out_data,
  output logic       out_line_start,
  output logic       out_line_valid,
  output logic       out_overflow
);

  logic divider;
  logic mute_held;
  logic muted;
  logic send;
  logic overflow_held;

  // out_clk rises on the edges where a column may start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      if (norm_beat) begin
        assert (divider)
          else $error("beat ready on an edge where out_clk rises");
      end
      divider <= !divider;
    end
  end

  assign out_clk = divider;
  assign col_phase = !divider;

  // a restart mutes at once, until the sequencer holds the mute
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute_held <= 1'b0;
    end else if (restart) begin
      mute_held <= 1'b1;
    end else if (out_mute) begin
      mute_held <= 1'b0;
    end
  end

  assign muted = out_mute || mute_held || restart;
  assign send = norm_beat && !muted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_held <= 1'b0;
    end else if (restart) begin
      overflow_held <= 1'b1;
    end else if (frame_begin) begin
      overflow_held <= 1'b0;
    end
  end

  // output registers change where out_clk falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 8'd0;
      out_line_start <= 1'b0;
      out_line_valid <= 1'b0;
      out_overflow <= 1'b0;
    end else if (divider) begin
      out_data <= send ? norm_data : 8'd0;
      out_line_start <= send && norm_start;
      out_line_valid <= send;
      out_overflow <= overflow_held;
    end
  end

endmodule
