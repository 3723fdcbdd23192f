module tdi_core #(
  parameter int LAGS = 32
) (
  input  logic [19:0] pix_data,
  input  logic        pix_clk,
  input  logic        pix_frame_start,
  input  logic        pix_valid,
  output logic [7:0]  out_data,
  output logic        out_clk,
  output logic        out_line_start,
  output logic        out_line_valid,
  output logic        out_overflow,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        irq
);

  // clocks and resets
  logic        pix_clk_int;
  logic        spi_clk_int;
  logic        core_rst_n;
  logic        pix_rst_n;
  logic        spi_rst_n;
  logic        spi_word_rst_n;
  logic        spi_enable;
  logic        scan_shift;
  logic        bist_pin_start;

  // host port
  logic        wr_toggle;
  logic [6:0]  wr_addr;
  logic [15:0] wr_data;
  logic        rd_toggle;
  logic [6:0]  rd_addr;
  logic [15:0] rd_hold;
  logic [7:0]  gain;
  logic [12:0] step_default;
  logic [15:0] threshold;
  logic [8:0]  bist_invert;
  logic        soft_reset;
  logic        bist_start;

  // sequencer
  logic        restart_req;
  logic        port_open;
  logic        fifo_flush;
  logic        out_mute;
  logic        dp_reset;
  logic        dp_clear;
  logic [7:0]  bank_reset;
  logic [7:0]  bank_clear;
  logic [8:0]  clear_addr;
  logic        bist_en;
  logic [8:0]  bist_addr;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [1:0]  bist_pattern;
  logic        bist_cmp_start;
  logic        bist_cmp_en;
  logic [1:0]  bist_exp_pattern;
  logic [8:0]  bist_fail_flags;
  logic        st_open;
  logic        st_clearing;
  logic        st_bist_busy;
  logic        evt_bist_done;
  logic        evt_restart;
  logic        evt_overflow;
  logic        evt_marker;

  // input
  logic [19:0] cap_data;
  logic        cap_valid;
  logic        cap_start;
  logic        fifo_rd_en;
  logic [20:0] fifo_data;
  logic        col_ready;
  logic        fifo_empty;
  logic        wr_active;
  logic        fifo_overflow;

  // frame control
  logic        col_phase;
  logic        rd_valid;
  logic [19:0] rd_pix;
  logic        rd_start;
  logic [2:0]  rd_pair;
  logic [6:0]  rd_column;
  logic [4:0]  rd_line;
  logic        rd_finish;
  logic        rd_beat;
  logic        rd_frame_first;
  logic        rd_frame_last;
  logic        marker_error;
  logic        weight_start;
  logic [16:0] frame_q;
  logic [12:0] step_now;
  logic [15:0] frame_count;

  // banks
  logic        add_valid;
  logic        add_finish;
  logic [89:0] add_data;
  logic [14:0] add_bank;
  logic [44:0] add_addr;
  logic [7:0]   east_valid;
  logic [223:0] east_sum;

  // east
  logic [19:0] recip_next;
  logic        norm_beat;
  logic        norm_start;
  logic [7:0]  norm_data;

  // estimator
  logic [7:0]  grad4;
  logic [7:0]  grad12;
  logic        grad12_valid;
  logic [4:0]  grad_group;
  logic [31:0] hist_entry;
  logic        corr_pass;
  logic        corr_load;
  logic        frame_done;
  logic        est_enable;
  logic        corr_shift;
  logic [20:0] corr_head;
  logic        est_done;
  logic        est_valid;
  logic [12:0] est_speed;
  logic [5:0]  est_lag;
  logic [12:0] step_next;
  logic        step_next_valid;
  logic        locked;
  logic [5:0]  peak_lag;
  logic        evt_lock;

  clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .pix_clk        (pix_clk),
    .spi_sclk       (spi_sclk),
    .rst_n          (rst_n),
    .spi_cs_n       (spi_cs_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .pix_clk_int    (pix_clk_int),
    .spi_clk_int    (spi_clk_int),
    .core_rst_n     (core_rst_n),
    .pix_rst_n      (pix_rst_n),
    .spi_rst_n      (spi_rst_n),
    .spi_word_rst_n (spi_word_rst_n),
    .spi_enable     (spi_enable),
    .scan_shift     (scan_shift),
    .bist_pin_start (bist_pin_start)
  );

  spi_slave u_spi (
    .spi_clk     (spi_clk_int),
    .spi_rst_n   (spi_rst_n),
    .word_rst_n  (spi_word_rst_n),
    .spi_enable  (spi_enable),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_en (spi_miso_en),
    .wr_toggle   (wr_toggle),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_toggle   (rd_toggle),
    .rd_addr     (rd_addr),
    .rd_hold     (rd_hold)
  );

  reg_file u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_shift      (scan_shift),
    .wr_toggle       (wr_toggle),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .rd_toggle       (rd_toggle),
    .rd_addr         (rd_addr),
    .rd_hold         (rd_hold),
    .gain            (gain),
    .step_default    (step_default),
    .threshold       (threshold),
    .bist_invert     (bist_invert),
    .soft_reset      (soft_reset),
    .bist_start      (bist_start),
    .irq             (irq),
    .st_open         (st_open),
    .st_clearing     (st_clearing),
    .st_bist_busy    (st_bist_busy),
    .st_bist_done    (bist_done),
    .st_bist_fail    (bist_fail),
    .st_locked       (locked),
    .step_now        (step_now),
    .peak_lag        (peak_lag),
    .frame_count     (frame_count),
    .bist_fail_flags (bist_fail_flags),
    .evt_bist_done   (evt_bist_done),
    .evt_restart     (evt_restart),
    .evt_lock        (evt_lock),
    .evt_overflow    (evt_overflow),
    .evt_marker      (evt_marker)
  );

  // overflow and misplaced markers restart the core
  assign restart_req = marker_error || fifo_overflow;

  // the causes of a restart that the sequencer takes: it takes one only while
  // the port is open, in the cycle that evt_restart is registered from
  assign evt_overflow = st_open && fifo_overflow;
  assign evt_marker = st_open && marker_error;

  mbist_ctrl u_mbist (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_shift       (scan_shift),
    .soft_reset       (soft_reset),
    .bist_start       (bist_start),
    .bist_pin_start   (bist_pin_start),
    .restart_req      (restart_req),
    .wr_active        (wr_active),
    .fifo_empty       (fifo_empty),
    .port_open        (port_open),
    .fifo_flush       (fifo_flush),
    .out_mute         (out_mute),
    .dp_reset         (dp_reset),
    .dp_clear         (dp_clear),
    .bank_reset       (bank_reset),
    .bank_clear       (bank_clear),
    .clear_addr       (clear_addr),
    .bist_en          (bist_en),
    .bist_addr        (bist_addr),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_pattern     (bist_pattern),
    .bist_cmp_start   (bist_cmp_start),
    .bist_cmp_en      (bist_cmp_en),
    .bist_exp_pattern (bist_exp_pattern),
    .bist_fail_flags  (bist_fail_flags),
    .st_open          (st_open),
    .st_clearing      (st_clearing),
    .st_bist_busy     (st_bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .evt_bist_done    (evt_bist_done),
    .evt_restart      (evt_restart)
  );

  // west band
  pix_capture u_capture (
    .clk             (pix_clk_int),
    .rst_n           (pix_rst_n),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_frame_start (pix_frame_start),
    .cap_data        (cap_data),
    .cap_valid       (cap_valid),
    .cap_start       (cap_start)
  );

  pix_fifo u_fifo (
    .wr_clk     (pix_clk_int),
    .wr_rst_n   (pix_rst_n),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n),
    .scan_shift (scan_shift),
    .cap_valid  (cap_valid),
    .cap_start  (cap_start),
    .cap_data   (cap_data),
    .port_open  (port_open),
    .flush      (fifo_flush),
    .rd_en      (fifo_rd_en),
    .rd_data    (fifo_data),
    .col_ready  (col_ready),
    .empty      (fifo_empty),
    .wr_active  (wr_active),
    .overflow   (fifo_overflow)
  );

  frame_ctrl u_frame (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .dp_reset        (dp_reset),
    .dp_clear        (dp_clear),
    .fifo_flush      (fifo_flush),
    .scan_shift      (scan_shift),
    .col_ready       (col_ready),
    .col_phase       (col_phase),
    .fifo_data       (fifo_data),
    .fifo_rd_en      (fifo_rd_en),
    .step_default    (step_default),
    .step_next       (step_next),
    .step_next_valid (step_next_valid),
    .rd_valid        (rd_valid),
    .rd_pix          (rd_pix),
    .rd_start        (rd_start),
    .rd_pair         (rd_pair),
    .rd_column       (rd_column),
    .rd_line         (rd_line),
    .rd_finish       (rd_finish),
    .rd_beat         (rd_beat),
    .rd_frame_first  (rd_frame_first),
    .rd_frame_last   (rd_frame_last),
    .marker_error    (marker_error),
    .weight_start    (weight_start),
    .frame_q         (frame_q),
    .step_now        (step_now),
    .frame_count     (frame_count)
  );

  interp u_interp (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_shift  (scan_shift),
    .dp_reset    (dp_reset),
    .in_valid    (rd_valid),
    .in_pix      (rd_pix),
    .in_pair     (rd_pair),
    .in_column   (rd_column),
    .in_line     (rd_line),
    .in_finish   (rd_finish),
    .frame_phase (frame_q[11:8]),
    .out_valid   (add_valid),
    .out_finish  (add_finish),
    .out_data    (add_data),
    .out_bank    (add_bank),
    .out_addr    (add_addr)
  );

  // spines, line l in bank l mod 8
  for (genvar b = 0; b < 8; b++) begin : g_bank
    line_bank #(.BANK(3'(b))) u_bank (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .scan_shift       (scan_shift),
      .dp_reset         (bank_reset[b]),
      .dp_clear         (bank_clear[b]),
      .clear_addr       (clear_addr),
      .in_valid         (add_valid),
      .in_finish        (add_finish),
      .in_data          (add_data),
      .in_bank          (add_bank),
      .in_addr          (add_addr),
      .east_valid       (east_valid[b]),
      .east_sum         (east_sum[28 * b +: 28]),
      .bist_en          (bist_en),
      .bist_men         (bist_men),
      .bist_wen         (bist_wen),
      .bist_ren         (bist_ren),
      .bist_addr        (bist_addr),
      .bist_pattern     (bist_pattern),
      .bist_cmp_start   (bist_cmp_start),
      .bist_cmp_en      (bist_cmp_en),
      .bist_exp_pattern (bist_exp_pattern),
      .bist_invert      (bist_invert[b]),
      .bist_fail        (bist_fail_flags[b])
    );
  end

  // east band
  line_weight u_weight (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .dp_reset   (dp_reset),
    .dp_clear   (dp_clear),
    .scan_shift (scan_shift),
    .start      (weight_start),
    .frame_q    (frame_q),
    .frame_step (step_now),
    .gain       (gain),
    .recip      (recip_next)
  );

  normalizer u_norm (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .dp_reset       (dp_reset),
    .dp_clear       (dp_clear),
    .tag_beat       (rd_beat),
    .tag_start      (rd_column == 7'd0),
    .tag_frame_last (rd_frame_last),
    .east_valid     (east_valid),
    .east_sum       (east_sum),
    .recip_next     (recip_next),
    .norm_beat      (norm_beat),
    .norm_start     (norm_start),
    .norm_data      (norm_data)
  );

  out_port u_out (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .norm_beat      (norm_beat),
    .norm_start     (norm_start),
    .norm_data      (norm_data),
    .out_mute       (out_mute),
    .restart        (restart_req),
    .frame_begin    (rd_frame_first && rd_start),
    .col_phase      (col_phase),
    .out_clk        (out_clk),
    .out_data       (out_data),
    .out_line_start (out_line_start),
    .out_line_valid (out_line_valid),
    .out_overflow   (out_overflow)
  );

  // south band, velocity estimator
  vel_bin u_bin (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .dp_reset        (dp_reset),
    .dp_clear        (dp_clear),
    .est_pair_valid  (rd_valid),
    .est_pair        (rd_pair),
    .est_column      (rd_column),
    .est_pix0        (rd_pix[9:0]),
    .est_frame_first (rd_frame_first),
    .est_frame_last  (rd_frame_last),
    .grad4           (grad4),
    .grad12          (grad12),
    .grad12_valid    (grad12_valid),
    .grad_group      (grad_group)
  );

  vel_history #(.LAGS(LAGS)) u_history (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .dp_reset         (dp_reset),
    .dp_clear         (dp_clear),
    .clear_addr       (clear_addr),
    .grad4            (grad4),
    .grad12_valid     (grad12_valid),
    .grad_group       (grad_group),
    .hist_entry       (hist_entry),
    .corr_pass        (corr_pass),
    .corr_load        (corr_load),
    .frame_done       (frame_done),
    .est_enable       (est_enable),
    .bist_en          (bist_en),
    .bist_addr        (bist_addr),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_pattern     (bist_pattern),
    .bist_start       (bist_cmp_start),
    .bist_cmp_en      (bist_cmp_en),
    .bist_exp_pattern (bist_exp_pattern),
    .bist_invert      (bist_invert[8]),
    .bist_fail        (bist_fail_flags[8])
  );

  vel_corr #(.LAGS(LAGS)) u_corr (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_shift (scan_shift),
    .hist_entry (hist_entry),
    .corr_pass  (corr_pass),
    .corr_clear (dp_clear),
    .corr_reset (dp_reset),
    .corr_load  (corr_load),
    .grad12     (grad12),
    .corr_shift (corr_shift),
    .corr_head  (corr_head)
  );

  vel_peak #(.LAGS(LAGS)) u_peak (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .dp_reset   (dp_reset),
    .dp_clear   (dp_clear),
    .scan_shift (scan_shift),
    .frame_done (frame_done),
    .est_enable (est_enable),
    .threshold  (threshold),
    .corr_head  (corr_head),
    .corr_shift (corr_shift),
    .est_done   (est_done),
    .est_valid  (est_valid),
    .est_speed  (est_speed),
    .est_lag    (est_lag)
  );

  vel_loop u_loop (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .dp_reset        (dp_reset),
    .dp_clear        (dp_clear),
    .scan_shift      (scan_shift),
    .est_done        (est_done),
    .est_valid       (est_valid),
    .est_speed       (est_speed),
    .est_lag         (est_lag),
    .step_default    (step_default),
    .step_next       (step_next),
    .step_next_valid (step_next_valid),
    .locked          (locked),
    .peak_lag        (peak_lag),
    .evt_lock        (evt_lock)
  );

endmodule
