module mbist_ctrl #(
  parameter int READ_DELAY = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_shift,
  input  logic       soft_reset,
  input  logic       bist_start,
  input  logic       bist_pin_start,
  input  logic       restart_req,
  input  logic       wr_active,
  input  logic       fifo_empty,
  output logic       port_open,
  output logic       fifo_flush,
  output logic       out_mute,
  output logic       dp_reset,
  output logic       dp_clear,
  output logic [7:0] bank_reset,
  output logic [7:0] bank_clear,
  output logic [8:0] clear_addr,
  output logic       bist_en,
  output logic [8:0] bist_addr,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [1:0] bist_pattern,
  output logic       bist_cmp_start,
  output logic       bist_cmp_en,
  output logic [1:0] bist_exp_pattern,
  input  logic [8:0] bist_fail_flags,
  output logic       st_open,
  output logic       st_clearing,
  output logic       st_bist_busy,
  output logic       bist_done,
  output logic       bist_fail,
  output logic       evt_bist_done,
  output logic       evt_restart
);

  typedef enum logic [3:0] {
    S_CLEAR,
    S_OPEN,
    S_CLOSE,
    S_FLUSH,
    S_ENTER,
    S_MARCH,
    S_HOLD,
    S_TAIL,
    S_WAIT
  } state_t;

  localparam logic [7:0] CLOSE_LAST = 8'd13;
  localparam logic [7:0] DRAIN_LAST = 8'd23;
  localparam logic [7:0] FLUSH_LAST = 8'd1;
  localparam logic [7:0] TIMER_LAST = 8'd255;
  localparam logic [7:0] TAIL_LAST = 8'(READ_DELAY - 1);
  localparam logic [7:0] WAIT_LAST = 8'd3;
  localparam logic [8:0] ADDR_LAST = 9'd511;

  state_t      state;
  state_t      state_next;
  logic [7:0]  timer;
  logic        bist_mode;
  logic        abandon;
  logic        start_req;
  logic        start_accept;
  logic        soft_cancel;
  logic        soft_abandon;
  logic        close_done;
  logic        flush_done;
  logic        tail_done;
  logic        wait_done;
  logic        write_active;

  logic        march_background;
  logic [2:0]  march_element;
  logic        march_phase;
  logic [8:0]  march_addr;
  logic        march_done;
  logic        op_read;
  logic        op_invert;
  logic [1:0]  op_pattern;
  logic        element_two_op;
  logic        element_down;
  logic        element_end;

  logic        macro_access;
  logic        macro_access_past;
  logic        bist_en_past;

  logic [READ_DELAY-1:0] read_pipe;
  logic [1:0]  pattern_pipe [READ_DELAY];

  logic        clearing;
  logic        clear_clk;
  logic        bist_active;
  logic        bist_clk;

  // requests
  assign start_req = bist_start | bist_pin_start;
  assign start_accept = start_req && !bist_mode;
  assign soft_cancel = soft_reset && bist_mode && (state == S_CLOSE || state == S_FLUSH);
  assign soft_abandon = soft_reset && bist_mode && !(state == S_CLOSE || state == S_FLUSH);

  // the close and flush waits give up after 256 cycles, so a stopped pixel clock cannot hang bist
  assign close_done = (timer >= (bist_mode ? DRAIN_LAST : CLOSE_LAST) && !write_active) || timer == TIMER_LAST;
  assign flush_done = (timer >= FLUSH_LAST && fifo_empty) || timer == TIMER_LAST;
  assign tail_done = timer == TAIL_LAST;

  // the port reopens only once the write side has been seen idle for four cycles, so that pairs
  // it took at its last edges before it saw the close have reached the read side's flush
  assign wait_done = timer == WAIT_LAST && !write_active;

  // sequencer
  always_comb begin
    state_next = state;

    case (state)
      S_CLEAR: begin
        if (clear_addr == ADDR_LAST) begin
          state_next = write_active ? S_WAIT : S_OPEN;
        end
      end
      S_WAIT: begin
        if (wait_done) begin
          state_next = S_OPEN;
        end
      end
      S_OPEN: begin
        if (restart_req) begin
          state_next = S_CLOSE;
        end
      end
      S_CLOSE: begin
        if (close_done) begin
          state_next = S_FLUSH;
        end
      end
      S_FLUSH: begin
        if (flush_done) begin
          state_next = bist_mode ? S_ENTER : S_CLEAR;
        end
      end
      S_ENTER: begin
        state_next = S_MARCH;
      end
      S_MARCH: begin
        if (march_done) begin
          state_next = S_HOLD;
        end
      end
      S_HOLD: begin
        state_next = S_TAIL;
      end
      S_TAIL: begin
        if (tail_done) begin
          state_next = (abandon || soft_reset) ? S_CLOSE : S_CLEAR;
        end
      end
      default: begin
        state_next = S_CLEAR;
      end
    endcase

    if (soft_abandon) begin
      if (state == S_ENTER || state == S_MARCH) begin
        state_next = S_HOLD;
      end
    end else if (start_accept || soft_reset) begin
      state_next = S_CLOSE;
    end
  end

  // the write-active level comes from the FIFO's far side of the die, so it is registered here
  // before it reaches the sequencer and the banks' copies of its reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= wr_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_CLEAR;
      timer <= 8'd0;
      bist_mode <= 1'b0;
      abandon <= 1'b0;
    end else begin
      state <= state_next;

      if (state_next != state || start_accept || (soft_reset && !soft_abandon) || (state == S_WAIT && write_active)) begin
        timer <= 8'd0;
      end else if (timer != TIMER_LAST) begin
        timer <= timer + 8'd1;
      end

      if (start_accept) begin
        bist_mode <= 1'b1;
      end else if (soft_cancel || (state == S_TAIL && state_next != S_TAIL)) begin
        bist_mode <= 1'b0;
      end

      if (state == S_TAIL && state_next != S_TAIL) begin
        abandon <= 1'b0;
      end else if (soft_abandon) begin
        abandon <= 1'b1;
      end
    end
  end

  // datapath controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
      out_mute <= 1'b1;
      dp_reset <= 1'b0;
      fifo_flush <= 1'b1;
      dp_clear <= 1'b1;
      evt_restart <= 1'b0;
    end else begin
      port_open <= state_next == S_OPEN;
      out_mute <= state_next != S_OPEN;
      dp_reset <= state_next != S_OPEN && state_next != S_CLEAR && state_next != S_WAIT;
      fifo_flush <= state_next != S_OPEN && state_next != S_CLOSE;
      dp_clear <= state_next == S_CLEAR;
      evt_restart <= state == S_OPEN && restart_req;
    end
  end

  // A copy of dp_reset and dp_clear for each bank. Each bank's write enable then starts at a flop of
  // its own, since the shared flops' fan-out took the enables of the far banks past the SRAM margin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_reset <= 8'h00;
      bank_clear <= 8'hff;
    end else begin
      bank_reset <= {8{state_next != S_OPEN && state_next != S_CLEAR && state_next != S_WAIT}};
      bank_clear <= {8{state_next == S_CLEAR}};
    end
  end

  // clear address, zero outside the clear
  assign clearing = state == S_CLEAR;

  cell_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clearing),
    .test_enable (scan_shift),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 9'd0;
    end else if (state == S_CLEAR && state_next == S_CLEAR) begin
      clear_addr <= clear_addr + 9'd1;
    end else begin
      clear_addr <= 9'd0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !clearing) begin
      assert (clear_addr == 9'd0)
        else $error("clear address not zero behind its closed clock gate");
    end
  end

  assign st_open = port_open;
  assign st_clearing = dp_clear;
  assign st_bist_busy = bist_mode;

  // march c- elements 0 to 5
  assign element_two_op = march_element != 3'd0 && march_element != 3'd5;
  assign element_down = march_element == 3'd3 || march_element == 3'd4;
  assign element_end = element_down ? march_addr == 9'd0 : march_addr == ADDR_LAST;
  assign op_read = march_element == 3'd5 || (element_two_op && !march_phase);

  always_comb begin
    case (march_element)
      3'd1: op_invert = march_phase;
      3'd2: op_invert = !march_phase;
      3'd3: op_invert = march_phase;
      3'd4: op_invert = !march_phase;
      default: op_invert = 1'b0;
    endcase
  end

  // background 0 is all zeros, background 1 is 0101
  assign op_pattern = {op_invert, march_background ^ op_invert};

  // march, bist bus and compare pipe, clocked in bist mode and in the clear: a
  // core reset that starts low gives the simulator no edge, and these registers
  // then take their reset at the clock once dp_clear is set
  assign bist_active = bist_mode || dp_clear;

  cell_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_active),
    .test_enable (scan_shift),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      march_background <= 1'b0;
      march_element <= 3'd0;
      march_phase <= 1'b0;
      march_addr <= 9'd0;
      march_done <= 1'b0;
    end else if (state_next != S_MARCH) begin
      march_background <= 1'b0;
      march_element <= 3'd0;
      march_phase <= 1'b0;
      march_addr <= 9'd0;
      march_done <= 1'b0;
    end else if (element_two_op && !march_phase) begin
      march_phase <= 1'b1;
    end else begin
      march_phase <= 1'b0;
      if (!element_end) begin
        march_addr <= element_down ? march_addr - 9'd1 : march_addr + 9'd1;
      end else if (march_element != 3'd5) begin
        march_element <= march_element + 3'd1;
        march_addr <= (march_element == 3'd2 || march_element == 3'd3) ? ADDR_LAST : 9'd0;
      end else if (!march_background) begin
        march_background <= 1'b1;
        march_element <= 3'd0;
        march_addr <= 9'd0;
      end else begin
        march_done <= 1'b1;
      end
    end
  end

  // bist bus
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_addr <= 9'd0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_pattern <= 2'd0;
    end else begin
      bist_en <= state_next == S_ENTER || state_next == S_MARCH || state_next == S_HOLD;
      if (state_next == S_MARCH) begin
        bist_addr <= march_addr;
        bist_men <= 1'b1;
        bist_wen <= !op_read;
        bist_ren <= op_read;
        bist_pattern <= op_pattern;
      end else begin
        bist_men <= 1'b0;
        bist_wen <= 1'b0;
        bist_ren <= 1'b0;
      end
    end
  end

  // compare strobe, aligned with the read capture registers
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      for (int i = 0; i < READ_DELAY; i++) begin
        pattern_pipe[i] <= 2'd0;
      end
    end else begin
      read_pipe[0] <= bist_ren;
      pattern_pipe[0] <= bist_pattern;
      for (int i = 1; i < READ_DELAY; i++) begin
        read_pipe[i] <= read_pipe[i - 1];
        pattern_pipe[i] <= pattern_pipe[i - 1];
      end
    end
  end

  assign bist_cmp_en = read_pipe[READ_DELAY - 1];
  assign bist_exp_pattern = pattern_pipe[READ_DELAY - 1];

  // the hold and tail cycles of bist mode empty the compare pipe
  always @(posedge clk) begin
    if (rst_n && !bist_active) begin
      assert (state_next != S_ENTER && state_next != S_MARCH && state_next != S_HOLD
              && !bist_en && !bist_men && !bist_wen && !bist_ren && read_pipe == '0
              && march_background == 1'b0 && march_element == 3'd0 && march_phase == 1'b0
              && march_addr == 9'd0 && march_done == 1'b0)
        else $error("bist register changed behind its closed clock gate");
      for (int i = 0; i < READ_DELAY; i++) begin
        assert (pattern_pipe[i] == bist_pattern)
          else $error("bist compare pattern changed behind its closed clock gate");
      end
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmp_start <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      evt_bist_done <= 1'b0;
    end else begin
      bist_cmp_start <= start_accept;
      bist_fail <= |bist_fail_flags;
      evt_bist_done <= 1'b0;
      if (start_accept) begin
        bist_done <= 1'b0;
      end else if (state == S_TAIL && state_next == S_CLEAR) begin
        bist_done <= 1'b1;
        evt_bist_done <= 1'b1;
      end
    end
  end

  // no macro access in the cycle before or after a BIST_EN edge
  assign macro_access = bist_men || bist_wen || bist_ren || dp_clear || !dp_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_past <= 1'b0;
      macro_access_past <= 1'b1;
    end else begin
      bist_en_past <= bist_en;
      macro_access_past <= macro_access;
      if (bist_en != bist_en_past) begin
        assert (!macro_access && !macro_access_past)
          else $error("memory access beside a BIST_EN edge");
      end
    end
  end

endmodule
