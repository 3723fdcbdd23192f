module pix_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_shift,
  input  logic        cap_valid,
  input  logic        cap_start,
  input  logic [19:0] cap_data,
  input  logic        port_open,
  input  logic        flush,
  input  logic        rd_en,
  output logic [20:0] rd_data,
  output logic        col_ready,
  output logic        empty,
  output logic        wr_active,
  output logic        overflow
);

  typedef enum logic [1:0] {
    W_IDLE,
    W_ARMED,
    W_RUNNING,
    W_OVERFLOW
  } write_state_t;

  write_state_t state;
  write_state_t state_next;

  logic        open_sync;
  logic [5:0]  wr_bin;
  logic [5:0]  wr_bin_next;
  logic [5:0]  wr_gray;
  logic [5:0]  rd_gray_sync;
  logic        full;
  logic        accept;
  logic        write;
  logic        active_flag;
  logic        overflow_flag;
  logic [31:0] entry_enable;
  logic [31:0] entry_clk;
  logic [31:0][20:0] entry;

  logic [5:0]  rd_bin;
  logic [5:0]  rd_bin_next;
  logic [5:0]  rd_gray;
  logic [5:0]  wr_gray_sync;
  logic [5:0]  wr_sync_bin;
  logic [7:0]  near;
  logic [5:0]  ahead_gray [8];
  logic        overflow_sync;
  logic        overflow_seen;

  // write side, pixel domain
  sync_bit u_open_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (port_open),
    .q     (open_sync)
  );

  for (genvar i = 0; i < 6; i++) begin : g_rd_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  assign full = wr_gray == {~rd_gray_sync[5:4], rd_gray_sync[3:0]};
  assign accept = cap_valid && ((state == W_ARMED && cap_start) || state == W_RUNNING);
  assign write = accept && !full;

  always_comb begin
    state_next = state;
    if (!open_sync) begin
      state_next = W_IDLE;
    end else begin
      case (state)
        W_IDLE: state_next = W_ARMED;
        W_ARMED: begin
          if (accept) begin
            state_next = full ? W_OVERFLOW : W_RUNNING;
          end
        end
        W_RUNNING: begin
          if (accept && full) begin
            state_next = W_OVERFLOW;
          end
        end
        default: state_next = W_OVERFLOW;
      endcase
    end
  end

  assign wr_bin_next = wr_bin + 6'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      state <= W_IDLE;
      wr_bin <= 6'd0;
      wr_gray <= 6'd0;
      active_flag <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      state <= state_next;
      active_flag <= state_next != W_IDLE;
      overflow_flag <= state_next == W_OVERFLOW;
      if (write) begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < 32; i++) begin : g_entry
    assign entry_enable[i] = write && wr_bin[4:0] == 5'(i);

    cell_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_shift),
      .gated_clk   (entry_clk[i])
    );

    logic [20:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= {cap_start, cap_data};
    end

    assign entry[i] = word;
  end

  // read side, core domain
  for (genvar i = 0; i < 6; i++) begin : g_wr_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_wr_bin
    assign wr_sync_bin[i] = ^wr_gray_sync[5:i];
  end

  // a column is ready unless the write pointer is one of the next eight;
  // their gray codes are kept in registers to keep the start decision short
  for (genvar k = 1; k < 8; k++) begin : g_ahead
    logic [5:0] step_bin;
    logic [5:0] flush_bin;

    assign step_bin = rd_bin + 6'(k + 1);
    assign flush_bin = wr_sync_bin + 6'(k);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        ahead_gray[k] <= 6'(k ^ (k >> 1));
      end else if (flush) begin
        ahead_gray[k] <= flush_bin ^ (flush_bin >> 1);
      end else if (rd_en) begin
        ahead_gray[k] <= step_bin ^ (step_bin >> 1);
      end
    end
  end

  assign ahead_gray[0] = rd_gray;

  for (genvar k = 0; k < 8; k++) begin : g_near
    assign near[k] = wr_gray_sync == ahead_gray[k];
  end

  assign col_ready = near == 8'd0;
  assign empty = near[0];
  assign rd_data = entry[rd_bin[4:0]];
  assign rd_bin_next = rd_bin + 6'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= 6'd0;
      rd_gray <= 6'd0;
    end else if (flush) begin
      // the flush moves the gray pointer by more than one step; the write
      // side is idle until the port reopens, long after it has settled
      rd_bin <= wr_sync_bin;
      rd_gray <= wr_gray_sync;
    end else if (rd_en) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // status into the core domain
  sync_bit u_active_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (active_flag),
    .q     (wr_active)
  );

  sync_bit u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_flag),
    .q     (overflow_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
    end
  end

  assign overflow = overflow_sync && !overflow_seen;

endmodule
