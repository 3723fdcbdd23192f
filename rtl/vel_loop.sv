module vel_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_reset,
  input  logic        dp_clear,
  input  logic        scan_shift,
  input  logic        est_done,
  input  logic        est_valid,
  input  logic [12:0] est_speed,
  input  logic [5:0]  est_lag,
  input  logic [12:0] step_default,
  output logic [12:0] step_next,
  output logic        step_next_valid,
  output logic        locked,
  output logic [5:0]  peak_lag,
  output logic        evt_lock
);

  localparam logic signed [13:0] STEP_MIN = 14'sd615;
  localparam logic signed [13:0] STEP_MAX = 14'sd4096;

  logic               hold;
  logic               update;
  logic               apply;
  logic               finish;
  logic [12:0]        speed;
  logic signed [13:0] delta;
  logic signed [13:0] target;
  logic [12:0]        target_clamped;
  logic [12:0]        estimate;
  logic               load;
  logic               load_clk;

  assign hold = dp_reset | dp_clear;

  // first estimate takes v, later ones a quarter of the error
  assign target = locked ? 14'($signed({1'b0, estimate})) + (delta >>> 2) : $signed({1'b0, speed});

  always_comb begin
    if (target < STEP_MIN) begin
      target_clamped = 13'(STEP_MIN);
    end else if (target > STEP_MAX) begin
      target_clamped = 13'(STEP_MAX);
    end else begin
      target_clamped = target[12:0];
    end
  end

  // pipeline flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      apply <= 1'b0;
      finish <= 1'b0;
      evt_lock <= 1'b0;
      step_next_valid <= 1'b0;
    end else if (hold) begin
      update <= 1'b0;
      apply <= 1'b0;
      finish <= 1'b0;
      evt_lock <= 1'b0;
      step_next_valid <= 1'b0;
    end else begin
      update <= est_done & est_valid;
      apply <= est_done;
      evt_lock <= update & ~locked;
      finish <= apply;
      step_next_valid <= finish;
    end
  end

  // filter registers
  assign load = hold | est_done | update | finish;

  cell_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_shift),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      speed <= '0;
      delta <= '0;
      estimate <= '0;
      locked <= 1'b0;
      peak_lag <= '0;
      step_next <= '0;
    end else if (hold) begin
      speed <= '0;
      delta <= '0;
      estimate <= '0;
      locked <= 1'b0;
      peak_lag <= '0;
      step_next <= '0;
    end else begin
      if (est_done) begin
        speed <= est_speed;
        delta <= $signed({1'b0, est_speed}) - $signed({1'b0, estimate});
      end
      if (update) begin
        estimate <= target_clamped;
        locked <= 1'b1;
        peak_lag <= est_lag;
      end
      if (finish) begin
        step_next <= locked ? estimate : step_default;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && !load) begin
      assert (!hold && !est_done && !update && !finish)
        else $error("loop filter loaded behind its closed clock gate");
    end
  end

endmodule
