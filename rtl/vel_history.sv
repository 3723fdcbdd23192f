module vel_history #(
  parameter int LAGS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_reset,
  input  logic        dp_clear,
  input  logic [8:0]  clear_addr,
  input  logic [7:0]  grad4,
  input  logic        grad12_valid,
  input  logic [4:0]  grad_group,
  output logic [31:0] hist_entry,
  output logic        corr_pass,
  output logic        corr_load,
  output logic        frame_done,
  output logic        est_enable,
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_start,
  input  logic        bist_cmp_en,
  input  logic [1:0]  bist_exp_pattern,
  input  logic        bist_invert,
  output logic        bist_fail
);

  // delays 7 to 21 one apart, then two apart
  function automatic int lag_delay(input int k);
    return (k <= 14) ? 7 + k : 2 * k - 7;
  endfunction

  localparam int LAST_DELAY = lag_delay(LAGS - 1);
  localparam int STEPS = (LAST_DELAY - 7 + 4) / 4;
  localparam logic [4:0] WRITE_STEP = 5'(STEPS + 1);
  localparam logic [4:0] LOAD_STEP = 5'(STEPS + 2);
  localparam logic [4:0] DONE_STEP = 5'(STEPS + 4);
  localparam logic [5:0] FILL_FULL = 6'(LAST_DELAY);

  logic        hold;
  logic [5:0]  slot;
  logic [5:0]  newest;
  logic [5:0]  fill;
  logic        pass_busy;
  logic [4:0]  pass_count;
  logic [4:0]  pass_next;
  logic [4:0]  pass_group;
  logic [3:0]  pass_word;
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [8:0]  ram_addr;
  logic [7:0]  ram_data;
  logic [3:0]  ram_field;
  logic [63:0] ram_din;
  logic [63:0] ram_bm;
  logic [63:0] ram_dout;
  logic [63:0] hist_word;
  logic [31:0] hist_prev;
  logic [63:0] window;

  assign hold = dp_reset | dp_clear;

  // frame n in slot (n - 1) mod 64, delay d in slot - d
  assign newest = slot - 6'd7;
  assign pass_next = pass_count + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      fill <= '0;
      est_enable <= 1'b0;
    end else if (hold) begin
      slot <= '0;
      fill <= '0;
      est_enable <= 1'b0;
    end else if (frame_done) begin
      slot <= slot + 6'd1;
      if (fill != FILL_FULL) begin
        fill <= fill + 6'd1;
      end
      est_enable <= (fill == FILL_FULL);
    end
  end

  // one pass per group, newest lag first, then the row-4 write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      pass_count <= '0;
      pass_group <= '0;
      pass_word <= '0;
      corr_load <= 1'b0;
      frame_done <= 1'b0;
    end else if (hold) begin
      pass_busy <= 1'b0;
      pass_count <= '0;
      pass_group <= '0;
      pass_word <= '0;
      corr_load <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (grad12_valid) begin
        assert (!pass_busy)
          else $error("history pass overlaps the next group");
        pass_busy <= 1'b1;
        pass_count <= '0;
        pass_group <= grad_group;
        pass_word <= newest[5:2] - 4'd1;
      end else if (pass_busy) begin
        pass_count <= pass_next;
        pass_word <= pass_word - 4'd1;
        if (pass_next == DONE_STEP) begin
          pass_busy <= 1'b0;
        end
      end
      corr_load <= pass_busy & (pass_next == LOAD_STEP);
      frame_done <= pass_busy & (pass_next == DONE_STEP) & (pass_group == 5'd31);
    end
  end

  assign corr_pass = pass_busy;

  // macro inputs from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= '0;
      ram_data <= '0;
      ram_field <= '0;
    end else if (dp_clear) begin
      // read while clearing too, so that the macro output and the correlator
      // are known in four-state simulation from the clear on
      ram_men <= 1'b1;
      ram_wen <= 1'b1;
      ram_ren <= 1'b1;
      ram_addr <= clear_addr;
      ram_data <= '0;
      ram_field <= 4'b1111;
    end else if (dp_reset) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end else if (grad12_valid) begin
      ram_men <= 1'b1;
      ram_wen <= 1'b0;
      ram_ren <= 1'b1;
      ram_addr <= {grad_group, newest[5:2]};
    end else if (pass_busy && pass_next < WRITE_STEP) begin
      ram_men <= 1'b1;
      ram_wen <= 1'b0;
      ram_ren <= 1'b1;
      ram_addr <= {pass_group, pass_word};
    end else if (pass_busy && pass_next == WRITE_STEP) begin
      ram_men <= 1'b1;
      ram_wen <= 1'b1;
      ram_ren <= 1'b0;
      ram_addr <= {pass_group, slot[5:2]};
      ram_data <= grad4;
      ram_field <= 4'b0001 << slot[1:0];
    end else begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && bist_en) begin
      assert (!ram_men)
        else $error("history accessed while bist_en is high");
    end
    // a pass reads up to 62 frames back, never the current frame's word
    if (rst_n && ram_men && !ram_wen) begin
      assert (ram_addr[3:0] != slot[5:2])
        else $error("history pass read the word of the current frame");
    end
  end

  // four 16-bit fields per word, gradient in the low byte
  assign ram_din = {8'h00, ram_data, 8'h00, ram_data, 8'h00, ram_data, 8'h00, ram_data};
  assign ram_bm = {{16{ram_field[3]}}, {16{ram_field[2]}}, {16{ram_field[1]}}, {16{ram_field[0]}}};

  history_ram u_ram (
    .clk          (clk),
    .men          (ram_men),
    .wen          (ram_wen),
    .ren          (ram_ren),
    .addr         (ram_addr),
    .din          (ram_din),
    .bm           (ram_bm),
    .dout         (ram_dout),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern)
  );

  // capture beside the macro, no logic ahead of it
  always_ff @(posedge clk) begin
    hist_word <= ram_dout;
    hist_prev <= {hist_word[55:48], hist_word[39:32], hist_word[23:16], hist_word[7:0]};
  end

  // delays 7+4m..10+4m straddle two words by the slot alignment
  assign window = {hist_prev, hist_word[55:48], hist_word[39:32], hist_word[23:16], hist_word[7:0]};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      hist_entry[8 * j +: 8] = window[8 * (32'(newest[1:0]) + 4 - j) +: 8];
    end
  end

  mbist_compare #(
    .WIDTH (64)
  ) u_compare (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (bist_start),
    .cmp_en      (bist_cmp_en),
    .exp_pattern (bist_exp_pattern),
    .invert      (bist_invert),
    .rdata       (hist_word),
    .fail        (bist_fail)
  );

endmodule
