module vel_peak #(
  parameter int LAGS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_reset,
  input  logic        dp_clear,
  input  logic        scan_shift,
  input  logic        frame_done,
  input  logic        est_enable,
  input  logic [15:0] threshold,
  input  logic [20:0] corr_head,
  output logic        corr_shift,
  output logic        est_done,
  output logic        est_valid,
  output logic [12:0] est_speed,
  output logic [5:0]  est_lag
);

  localparam logic [5:0] LAST_LAG = 6'(LAGS - 1);
  localparam logic [5:0] HIGH_LAG = 6'(LAGS - 2);
  localparam logic [5:0] JOIN_LAG = 6'd14;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    FIT,
    SCALE,
    DIVIDE,
    DONE
  } state_t;

  state_t             state;
  logic               hold;
  logic               enabled;
  logic [5:0]         request_count;
  logic               look_wait;
  logic               look;
  logic [5:0]         look_lag;
  logic signed [20:0] head;
  logic signed [20:0] last;
  logic signed [20:0] best;
  logic signed [21:0] rise;
  logic signed [21:0] fall;
  logic [5:0]         best_lag;
  logic               want_above;
  logic               lag_ok;
  logic               peak_ok;
  logic signed [23:0] den;
  logic               join_peak;
  logic               spacing_two;
  logic signed [22:0] rise_den;
  logic signed [23:0] rise_num;
  logic signed [22:0] fall_num;
  logic signed [23:0] den_next;
  logic signed [23:0] num_next;
  logic [5:0]         peak_delay;
  logic [27:0]        addend;
  logic [5:0]         delay;
  logic signed [28:0] divisor;
  logic signed [28:0] divisor_next;
  logic [27:0]        rem;
  logic [28:0]        trial;
  logic [12:0]        quotient;
  logic [3:0]         step_count;
  logic               search_enable;
  logic               search_clk;
  logic               fit_enable;
  logic               fit_clk;

  assign hold = dp_reset | dp_clear;

  // search clock, from the frame's shift requests to its last lag; head and
  // look_lag are not loaded outside it, since they are read only with look
  assign search_enable = hold | frame_done | corr_shift | look;

  cell_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_shift),
    .gated_clk   (search_clk)
  );

  // shift requests, also while clearing so the correlator empties
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_shift <= 1'b0;
      request_count <= '0;
    end else if (hold) begin
      corr_shift <= 1'b1;
      request_count <= '0;
    end else if (frame_done) begin
      corr_shift <= 1'b1;
      request_count <= '0;
    end else if (corr_shift) begin
      request_count <= request_count + 6'd1;
      if (request_count == LAST_LAG) begin
        corr_shift <= 1'b0;
      end
    end
  end

  // C(k) reaches head two cycles after shift request k
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      look_wait <= 1'b0;
      look <= 1'b0;
      look_lag <= '0;
      head <= '0;
    end else if (hold) begin
      look_wait <= 1'b0;
      look <= 1'b0;
      look_lag <= '0;
      head <= '0;
    end else begin
      look_wait <= corr_shift;
      look <= look_wait;
      if (look) begin
        look_lag <= look_lag + 6'd1;
      end else begin
        look_lag <= '0;
      end
      head <= corr_head;
    end
  end

  // smallest lag of the largest value, its rise from the lag below and fall to the lag above
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
      best <= '0;
      rise <= '0;
      fall <= '0;
      best_lag <= '0;
      want_above <= 1'b0;
    end else if (hold) begin
      last <= '0;
      best <= '0;
      rise <= '0;
      fall <= '0;
      best_lag <= '0;
      want_above <= 1'b0;
    end else if (look) begin
      last <= head;
      if (look_lag == 6'd0 || head > best) begin
        best <= head;
        best_lag <= look_lag;
        rise <= 22'(head) - 22'(last);
        want_above <= 1'b1;
      end else if (want_above) begin
        fall <= 22'(best) - 22'(head);
        want_above <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && !search_enable) begin
      assert (!hold && !frame_done && !corr_shift && !look_wait && !look)
        else $error("peak search register changed behind its closed clock gate");
    end
    if (rst_n && look) begin
      assert (head == $past(corr_head) && look_lag == ($past(look) ? $past(look_lag) + 6'd1 : 6'd0))
        else $error("peak search read a head or lag that missed its load");
    end
  end

  // delay of the peak lag
  assign peak_delay = (best_lag <= JOIN_LAG) ? best_lag + 6'd7 : {best_lag[4:0], 1'b0} - 6'd7;

  // from rise X and fall Y, den = 2(X + Y) and num = s(X - Y) at equal spacings s, 2(2X + Y) and 4X - Y at the join
  assign join_peak = (best_lag == JOIN_LAG);
  assign spacing_two = (best_lag > JOIN_LAG);
  assign rise_den = join_peak ? 23'(rise) <<< 1 : 23'(rise);
  assign den_next = (24'(rise_den) + 24'(fall)) <<< 1;

  always_comb begin
    if (join_peak) begin
      rise_num = 24'(rise) <<< 2;
    end else if (spacing_two) begin
      rise_num = 24'(rise) <<< 1;
    end else begin
      rise_num = 24'(rise);
    end
  end

  assign fall_num = spacing_two ? 23'(fall) <<< 1 : 23'(fall);
  assign num_next = rise_num - 24'(fall_num);

  // D = d(k) * den + num by shift and add, v = floor(2^15 * den / D) by restoring division
  assign divisor_next = divisor + (delay[0] ? $signed({1'b0, addend}) : 29'sd0);
  // rem < D < 2^28, so 2 * rem - D fits 29 bits with its sign
  assign trial = {rem, 1'b0} - divisor;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      enabled <= 1'b0;
      est_done <= 1'b0;
    end else if (hold) begin
      state <= IDLE;
      enabled <= 1'b0;
      est_done <= 1'b0;
    end else begin
      est_done <= 1'b0;
      case (state)
        IDLE: begin
          if (frame_done) begin
            state <= SCAN;
            enabled <= est_enable;
          end
        end
        SCAN: begin
          if (look && look_lag == LAST_LAG) begin
            state <= FIT;
          end
        end
        FIT: begin
          state <= SCALE;
        end
        SCALE: begin
          if (step_count == 4'd5) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (step_count == 4'd12) begin
            state <= DONE;
          end
        end
        DONE: begin
          est_done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // fit, division and result
  assign fit_enable = hold | (state != IDLE && state != SCAN);

  cell_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_enable),
    .test_enable (scan_shift),
    .gated_clk   (fit_clk)
  );

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_ok <= 1'b0;
      peak_ok <= 1'b0;
      den <= '0;
      addend <= '0;
      delay <= '0;
      divisor <= '0;
      rem <= '0;
      quotient <= '0;
      step_count <= '0;
      est_valid <= 1'b0;
      est_speed <= '0;
      est_lag <= '0;
    end else if (hold) begin
      lag_ok <= 1'b0;
      peak_ok <= 1'b0;
      den <= '0;
      addend <= '0;
      delay <= '0;
      divisor <= '0;
      rem <= '0;
      quotient <= '0;
      step_count <= '0;
      est_valid <= 1'b0;
      est_speed <= '0;
      est_lag <= '0;
    end else begin
      case (state)
        FIT: begin
          lag_ok <= (best_lag != 6'd0) && (best_lag <= HIGH_LAG);
          peak_ok <= best > $signed({5'd0, threshold});
          den <= den_next;
          addend <= {4'd0, den_next};
          delay <= peak_delay;
          divisor <= 29'(num_next);
          step_count <= '0;
        end
        SCALE: begin
          divisor <= divisor_next;
          addend <= {addend[26:0], 1'b0};
          delay <= {1'b0, delay[5:1]};
          step_count <= step_count + 4'd1;
          if (step_count == 4'd5) begin
            rem <= {2'b00, den[23:0], 2'b00};
            quotient <= '0;
            step_count <= '0;
          end
        end
        DIVIDE: begin
          if (!trial[28]) begin
            rem <= trial[27:0];
          end else begin
            rem <= {rem[26:0], 1'b0};
          end
          quotient <= {quotient[11:0], ~trial[28]};
          step_count <= step_count + 4'd1;
        end
        DONE: begin
          est_valid <= enabled && lag_ok && peak_ok && (den > 24'sd0);
          est_speed <= quotient;
          est_lag <= best_lag;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst_n && !fit_enable) begin
      assert (!hold && (state == IDLE || state == SCAN))
        else $error("peak fit loaded behind its closed clock gate");
    end
  end

  // an interior peak gives D >= 7 * den, which keeps rem < D and the quotient within 13 bits
  always @(posedge clk) begin
    if (rst_n && state == DIVIDE && lag_ok && den > 24'sd0) begin
      assert ($signed({1'b0, rem}) < divisor)
        else $error("fit divisor not above the remainder");
    end
  end

endmodule
