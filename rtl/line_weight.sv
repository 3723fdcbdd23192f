module line_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_reset,
  input  logic        dp_clear,
  input  logic        scan_shift,
  input  logic        start,
  input  logic [16:0] frame_q,
  input  logic [12:0] frame_step,
  input  logic [7:0]  gain,
  output logic [19:0] recip
);

  typedef enum logic [2:0] {
    L_IDLE,
    L_PREP,
    L_PASS,
    L_SUM,
    L_CHECK,
    L_DIVIDE,
    L_DONE
  } weight_state_t;

  localparam logic [19:0] RECIP_MAX = 20'hfffff;

  weight_state_t state;

  logic [8:0]  q_next;
  logic [7:0]  coef [4];
  logic [7:0]  coef_next [4];
  logic [4:0]  line_now;
  logic [4:0]  line_done;
  logic [4:0]  line_target;
  logic        finishing;
  logic [8:0]  weight_in_14;
  logic [8:0]  weight_in_15;
  logic [8:0]  weight_in_16;
  logic [8:0]  weight_in_0;
  logic [8:0]  weight_in_31;
  logic [8:0]  weight_in_30;
  logic [7:0]  last_coef;
  logic [7:0]  gain_held;
  logic [4:0]  index;
  logic [4:0]  distance;
  logic [8:0]  weight_in;
  logic [15:0] weight_new;
  logic [15:0] weight_target;
  logic [15:0] weight_final;
  logic        saturate;
  logic [15:0] remainder;
  logic [16:0] remainder_shifted;
  logic [19:0] quotient;
  logic        rotate;
  logic        weight_clk;
  logic [15:0] weight [32];

  function automatic void phase_coef(input logic [3:0] phase, output logic [7:0] c [4]);
    case (phase)
      4'd0: c = '{8'd43, 8'd170, 8'd43, 8'd0};
      4'd1: c = '{8'd35, 8'd170, 8'd51, 8'd0};
      4'd2: c = '{8'd29, 8'd167, 8'd60, 8'd0};
      4'd3: c = '{8'd23, 8'd163, 8'd70, 8'd0};
      4'd4: c = '{8'd18, 8'd156, 8'd81, 8'd1};
      4'd5: c = '{8'd14, 8'd150, 8'd91, 8'd1};
      4'd6: c = '{8'd10, 8'd142, 8'd102, 8'd2};
      4'd7: c = '{8'd8, 8'd132, 8'd112, 8'd4};
      4'd8: c = '{8'd5, 8'd123, 8'd123, 8'd5};
      4'd9: c = '{8'd4, 8'd112, 8'd132, 8'd8};
      4'd10: c = '{8'd2, 8'd102, 8'd142, 8'd10};
      4'd11: c = '{8'd1, 8'd91, 8'd150, 8'd14};
      4'd12: c = '{8'd1, 8'd81, 8'd156, 8'd18};
      4'd13: c = '{8'd0, 8'd70, 8'd163, 8'd23};
      4'd14: c = '{8'd0, 8'd60, 8'd167, 8'd29};
      default: c = '{8'd0, 8'd51, 8'd170, 8'd35};
    endcase
  endfunction

  assign q_next = 9'((frame_q + {4'd0, frame_step}) >> 8);

  always_comb begin
    phase_coef(frame_q[11:8], coef);
    phase_coef(q_next[3:0], coef_next);
  end

  // frame parameters, latched for the pass
  always_ff @(posedge clk) begin
    if (state == L_IDLE && start) begin
      line_now <= frame_q[16:12];
      line_done <= frame_q[16:12] ^ 5'd16;
      line_target <= q_next[8:4] ^ 5'd16;
      finishing <= q_next[8:4] != frame_q[16:12];
      weight_in_14 <= {1'b0, coef[0]} + {1'b0, coef[1]} + {1'b0, coef[2]};
      weight_in_15 <= {1'b0, coef[0]} + {1'b0, coef[1]};
      weight_in_16 <= {1'b0, coef[0]};
      weight_in_0 <= {1'b0, coef[1]} + {1'b0, coef[2]} + {1'b0, coef[3]};
      weight_in_31 <= {1'b0, coef[2]} + {1'b0, coef[3]};
      weight_in_30 <= {1'b0, coef[3]};
      last_coef <= coef_next[0];
      gain_held <= gain;
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= L_IDLE;
      index <= 5'd0;
    end else if (dp_reset || dp_clear) begin
      state <= L_IDLE;
      index <= 5'd0;
    end else begin
      if (start) begin
        assert (state == L_IDLE)
          else $error("weight pass still running at the next frame");
      end
      case (state)
        L_IDLE: begin
          if (start) begin
            state <= L_PREP;
          end
        end
        L_PREP: begin
          state <= L_PASS;
          index <= 5'd0;
        end
        L_PASS: begin
          index <= index + 5'd1;
          if (index == 5'd31) begin
            state <= L_SUM;
          end
        end
        L_SUM: state <= L_CHECK;
        L_CHECK: begin
          state <= L_DIVIDE;
          index <= 5'd0;
        end
        L_DIVIDE: begin
          index <= index + 5'd1;
          if (index == 5'd19) begin
            state <= L_DONE;
          end
        end
        default: state <= L_IDLE;
      endcase
    end
  end

  // weight of the line now at the head of the ring
  assign distance = line_now - index;

  always_comb begin
    case (distance)
      5'd14: weight_in = weight_in_14;
      5'd15: weight_in = weight_in_15;
      5'd16: weight_in = weight_in_16;
      5'd0: weight_in = weight_in_0;
      5'd31: weight_in = weight_in_31;
      5'd30: weight_in = weight_in_30;
      default: weight_in = (distance >= 5'd1 && distance <= 5'd13) ? 9'd256 : 9'd0;
    endcase
  end

  always_comb begin
    if (dp_clear || (finishing && index == line_done)) begin
      weight_new = 16'd0;
    end else begin
      weight_new = weight[0] + {7'd0, weight_in};
    end
  end

  // the 32 weights rotate through one adder, behind one clock gate
  assign rotate = state == L_PASS || dp_clear;

  cell_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_shift),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int i = 0; i < 31; i++) begin
      weight[i] <= weight[i + 1];
    end
    weight[31] <= weight_new;
  end

  // final weight of the line that finishes next frame
  always_ff @(posedge clk) begin
    if (state == L_PASS && index == line_target) begin
      weight_target <= weight_new;
    end
    if (state == L_SUM) begin
      weight_final <= weight_target + {8'd0, last_coef};
    end
  end

  // reciprocal by restoring division
  assign remainder_shifted = {remainder, 1'b0};

  always_ff @(posedge clk) begin
    if (state == L_CHECK) begin
      saturate <= {4'd0, gain_held, 4'd0} >= weight_final;
      remainder <= {4'd0, gain_held, 4'd0};
      quotient <= 20'd0;
    end else if (state == L_DIVIDE) begin
      if (remainder_shifted >= {1'b0, weight_final}) begin
        remainder <= 16'(remainder_shifted - {1'b0, weight_final});
        quotient <= {quotient[18:0], 1'b1};
      end else begin
        remainder <= remainder_shifted[15:0];
        quotient <= {quotient[18:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip <= RECIP_MAX;
    end else if (state == L_DONE) begin
      recip <= saturate ? RECIP_MAX : quotient;
    end
  end

endmodule
