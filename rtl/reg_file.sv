module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_shift,
  input  logic        wr_toggle,
  input  logic [6:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_toggle,
  input  logic [6:0]  rd_addr,
  output logic [15:0] rd_hold,
  output logic [7:0]  gain,
  output logic [12:0] step_default,
  output logic [15:0] threshold,
  output logic [8:0]  bist_invert,
  output logic        soft_reset,
  output logic        bist_start,
  output logic        irq,
  input  logic        st_open,
  input  logic        st_clearing,
  input  logic        st_bist_busy,
  input  logic        st_bist_done,
  input  logic        st_bist_fail,
  input  logic        st_locked,
  input  logic [12:0] step_now,
  input  logic [5:0]  peak_lag,
  input  logic [15:0] frame_count,
  input  logic [8:0]  bist_fail_flags,
  input  logic        evt_bist_done,
  input  logic        evt_restart,
  input  logic        evt_lock,
  input  logic        evt_overflow,
  input  logic        evt_marker
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_GAIN = 7'h03;
  localparam logic [6:0] ADDR_STEP_DEFAULT = 7'h04;
  localparam logic [6:0] ADDR_STEP = 7'h05;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h06;
  localparam logic [6:0] ADDR_PEAK_LAG = 7'h07;
  localparam logic [6:0] ADDR_FRAME_COUNT = 7'h08;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h09;
  localparam logic [6:0] ADDR_BIST_INVERT = 7'h0A;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h0B;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h0C;
  localparam logic [6:0] ADDR_RESTARTS = 7'h0D;

  localparam logic [12:0] STEP_MIN = 13'd615;
  localparam logic [12:0] STEP_MAX = 13'd4096;

  logic        wr_sync;
  logic        wr_seen;
  logic        rd_sync;
  logic        rd_seen;
  logic        write_strobe;
  logic        read_strobe;
  logic [12:0] step_raw;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_set;
  logic [15:0] read_value;
  logic [12:0] step_clamped;
  logic        step_change;
  logic        host_enable;
  logic        host_clk;
  logic [7:0]  restarts_overflow;
  logic [7:0]  restarts_marker;
  logic        restarts_clear;

  // request toggles from the spi domain
  sync_bit #(.RESET_VALUE(1'b0)) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_toggle),
    .q     (wr_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_rd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_toggle),
    .q     (rd_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seen <= 1'b0;
      rd_seen <= 1'b0;
    end else begin
      wr_seen <= wr_sync;
      rd_seen <= rd_sync;
    end
  end

  assign write_strobe = wr_sync ^ wr_seen;
  assign read_strobe = rd_sync ^ rd_seen;

  // host registers, clocked at a host request or a new step default, and in
  // the clear: a core reset that starts low gives the simulator no edge, and
  // these registers then take their reset at the clock once st_clearing is set
  assign host_enable = st_clearing || write_strobe || read_strobe || step_change;

  cell_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_enable),
    .test_enable (scan_shift),
    .gated_clk   (host_clk)
  );

  // writable registers
  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 8'h10;
      step_raw <= 13'h0800;
      threshold <= 16'h0100;
      bist_invert <= 9'd0;
      irq_enable <= 3'd0;
    end else if (write_strobe) begin
      case (wr_addr)
        ADDR_GAIN: gain <= wr_data[7:0];
        ADDR_STEP_DEFAULT: step_raw <= wr_data[12:0];
        ADDR_THRESHOLD: threshold <= wr_data;
        ADDR_BIST_INVERT: bist_invert <= wr_data[8:0];
        ADDR_IRQ_ENABLE: irq_enable <= wr_data[2:0];
        default: ;
      endcase
    end
  end

  // control pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      soft_reset <= write_strobe && wr_addr == ADDR_CTRL && wr_data[0];
      bist_start <= write_strobe && wr_addr == ADDR_CTRL && wr_data[1];
    end
  end

  // step default, clamped where used
  always_comb begin
    if (step_raw < STEP_MIN) begin
      step_clamped = STEP_MIN;
    end else if (step_raw > STEP_MAX) begin
      step_clamped = STEP_MAX;
    end else begin
      step_clamped = step_raw;
    end
  end

  assign step_change = step_clamped != step_default;

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_default <= 13'h0800;
    end else begin
      step_default <= step_clamped;
    end
  end

  // interrupt status, a set wins over a same-cycle clear
  assign irq_clear = (write_strobe && wr_addr == ADDR_IRQ_STATUS) ? wr_data[2:0] : 3'd0;
  assign irq_set = {evt_lock, evt_restart, evt_bist_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // restarts by cause: each field counts the restarts taken with its cause and
  // stops at 255. A write to RESTARTS clears both fields; a restart taken in
  // the cycle of that write counts after the clear, so no restart is lost.
  // Only rst_n resets them.
  assign restarts_clear = write_strobe && wr_addr == ADDR_RESTARTS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarts_overflow <= 8'd0;
      restarts_marker <= 8'd0;
    end else begin
      if (restarts_clear) begin
        restarts_overflow <= {7'd0, evt_overflow};
      end else if (evt_overflow && restarts_overflow != 8'hFF) begin
        restarts_overflow <= restarts_overflow + 8'd1;
      end
      if (restarts_clear) begin
        restarts_marker <= {7'd0, evt_marker};
      end else if (evt_marker && restarts_marker != 8'hFF) begin
        restarts_marker <= restarts_marker + 8'd1;
      end
    end
  end

  // read holding register
  always_comb begin
    case (rd_addr)
      ADDR_ID: read_value = 16'h5444;
      ADDR_STATUS: read_value = {10'd0, st_locked, st_bist_fail, st_bist_done, st_bist_busy, st_clearing, st_open};
      ADDR_GAIN: read_value = {8'd0, gain};
      ADDR_STEP_DEFAULT: read_value = {3'd0, step_raw};
      ADDR_STEP: read_value = {3'd0, step_now};
      ADDR_THRESHOLD: read_value = threshold;
      ADDR_PEAK_LAG: read_value = {10'd0, peak_lag};
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_BIST_FAIL: read_value = {7'd0, bist_fail_flags};
      ADDR_BIST_INVERT: read_value = {7'd0, bist_invert};
      ADDR_IRQ_STATUS: read_value = {13'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {13'd0, irq_enable};
      ADDR_RESTARTS: read_value = {restarts_marker, restarts_overflow};
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_hold <= 16'd0;
    end else if (read_strobe) begin
      rd_hold <= read_value;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !host_enable) begin
      assert (!write_strobe && !read_strobe && step_default == step_clamped)
        else $error("host register loaded behind its closed clock gate");
    end
  end

endmodule
