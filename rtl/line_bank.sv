module line_bank #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_shift,
  input  logic        dp_reset,
  input  logic        dp_clear,
  input  logic [8:0]  clear_addr,
  input  logic        in_valid,
  input  logic        in_finish,
  input  logic [89:0] in_data,
  input  logic [14:0] in_bank,
  input  logic [44:0] in_addr,
  output logic        east_valid,
  output logic [27:0] east_sum,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_cmp_start,
  input  logic        bist_cmp_en,
  input  logic [1:0]  bist_exp_pattern,
  input  logic        bist_invert,
  output logic        bist_fail
);

  logic [4:0]  hit;
  logic [17:0] pick_data;
  logic [8:0]  pick_addr;

  logic        valid4;
  logic        finish4;
  logic [17:0] addend4;
  logic [8:0]  addr4;

  logic        valid5;
  logic        finish5;
  logic [17:0] addend5;
  logic [8:0]  addr5;

  logic        valid6;
  logic        finish6;
  logic [17:0] addend6;
  logic [8:0]  addr6;
  logic        near5;
  logic        far5;
  logic        near6;
  logic        far6;
  logic        read6;
  logic [31:0] capture6;
  logic [31:0] dout;

  logic [27:0] operand;
  logic [18:0] sum_low;
  logic [9:0]  high_plus;
  logic [27:0] sum_next;
  logic        valid7;
  logic        finish7;
  logic [27:0] sum7;
  logic [8:0]  addr7;
  logic [27:0] sum8;
  logic [31:0] write_data;

  logic        stage4_clk;
  logic        stage5_clk;
  logic        stage6_clk;
  logic        stage7_open;
  logic        stage7_clk;
  logic        stage8_clk;
  logic        capture_open;
  logic        capture_clk;
  logic        read_select;
  logic        read5;
  logic        rewrite7;
  logic        write_select;

  // transport register takes the addend of this bank
  always_comb begin
    pick_data = 18'd0;
    pick_addr = 9'd0;
    for (int j = 0; j < 5; j++) begin
      hit[j] = in_valid && in_bank[3 * j +: 3] == BANK;
      pick_data = pick_data | (in_data[18 * j +: 18] & {18{hit[j]}});
      pick_addr = pick_addr | (in_addr[9 * j +: 9] & {9{hit[j]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      finish4 <= 1'b0;
      valid5 <= 1'b0;
      finish5 <= 1'b0;
      valid6 <= 1'b0;
      finish6 <= 1'b0;
      near6 <= 1'b0;
      far6 <= 1'b0;
      read6 <= 1'b0;
    end else if (dp_reset) begin
      valid4 <= 1'b0;
      finish4 <= 1'b0;
      valid5 <= 1'b0;
      finish5 <= 1'b0;
      valid6 <= 1'b0;
      finish6 <= 1'b0;
      near6 <= 1'b0;
      far6 <= 1'b0;
      read6 <= 1'b0;
    end else begin
      valid4 <= |hit;
      finish4 <= hit[0] && in_finish;
      valid5 <= valid4;
      finish5 <= finish4;
      valid6 <= valid5;
      finish6 <= finish5;
      // forward the last sum or the one before it, else take the read
      near6 <= near5;
      far6 <= far5;
      read6 <= !near5 && !far5;
    end
  end

  assign near5 = valid5 && valid6 && addr5 == addr6;
  assign far5 = !near5 && valid5 && valid7 && addr5 == addr7;

  // each stage loads only with the valid that it carries
  cell_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (|hit),
    .test_enable (scan_shift),
    .gated_clk   (stage4_clk)
  );

  cell_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_shift),
    .gated_clk   (stage5_clk)
  );

  cell_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (valid5),
    .test_enable (scan_shift),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage4_clk) begin
    addend4 <= pick_data;
    addr4 <= pick_addr;
  end

  always_ff @(posedge stage5_clk) begin
    addend5 <= addend4;
    addr5 <= addr4;
  end

  always_ff @(posedge stage6_clk) begin
    addend6 <= addend5;
    addr6 <= addr5;
  end

  // skip the read when the next stage forwards the sum in its place, and
  // the write when the word is written again in the next cycle
  assign read_select = valid4 && !(valid5 && addr4 == addr5);
  assign write_select = valid7 && !(rewrite7 && !dp_reset && !dp_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read5 <= 1'b0;
      rewrite7 <= 1'b0;
    end else if (dp_reset) begin
      read5 <= 1'b0;
      rewrite7 <= 1'b0;
    end else begin
      read5 <= read_select;
      rewrite7 <= near5 && !dp_clear;
    end
  end

  // read on port b at +5, capture beside the macro at +6
  bank_ram u_ram (
    .clk          (clk),
    .a_men        (write_select),
    .a_wen        (write_select),
    .a_addr       (addr7),
    .a_din        (write_data),
    .b_men        (read_select),
    .b_ren        (read_select),
    .b_addr       (addr4),
    .b_dout       (dout),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern)
  );

  assign capture_open = read5 || bist_en;

  cell_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_open),
    .test_enable (scan_shift),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture6 <= dout;
  end

  // add at +7, the upper ten bits by carry select
  assign operand = (sum7 & {28{near6}})
                 | (sum8 & {28{far6}})
                 | (capture6[27:0] & {28{read6}});
  assign sum_low = {1'b0, operand[17:0]} + {1'b0, addend6};
  assign high_plus = operand[27:18] + 10'd1;
  assign sum_next = {sum_low[18] ? high_plus : operand[27:18], sum_low[17:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
      finish7 <= 1'b0;
    end else begin
      // a read would meet the write of the same word
      if (valid4 && valid7) begin
        assert (addr4 != addr7)
          else $error("bank %0d: same address three cycles apart", BANK);
      end
      if (dp_reset) begin
        valid7 <= 1'b0;
        finish7 <= 1'b0;
      end else begin
        valid7 <= valid6 || dp_clear;
        finish7 <= finish6 && !dp_clear;
      end
    end
  end

  // the clear writes zero through the add stage
  assign stage7_open = valid6 || dp_clear;

  cell_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (stage7_open),
    .test_enable (scan_shift),
    .gated_clk   (stage7_clk)
  );

  cell_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (valid7),
    .test_enable (scan_shift),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage7_clk) begin
    if (dp_clear) begin
      sum7 <= 28'd0;
      addr7 <= clear_addr;
    end else begin
      sum7 <= sum_next;
      addr7 <= addr6;
    end
  end

  always_ff @(posedge stage8_clk) begin
    sum8 <= sum7;
  end

  // gates and skipped accesses: a stage in use was loaded through an open
  // gate, a skipped read is never taken, and a skipped write is made again
  // to the same word in the next cycle, unless a reset in between has
  // started the clear of every word
  always @(posedge clk) begin
    if (rst_n) begin
      if (valid5) begin
        assert ($past(|hit, 2) && $past(valid4))
          else $error("bank %0d: stage 5 used a word its gate held", BANK);
      end
      if (valid6) begin
        assert ($past(valid5))
          else $error("bank %0d: stage 6 used a word its gate held", BANK);
      end
      if (valid7) begin
        assert ($past(stage7_open))
          else $error("bank %0d: stage 7 used a word its gate held", BANK);
      end
      if (far6) begin
        assert ($past(valid7))
          else $error("bank %0d: forwarded a sum its gate held", BANK);
      end
      if (valid6 && read6) begin
        assert ($past(read_select, 2) && $past(capture_open))
          else $error("bank %0d: took a read that was skipped", BANK);
      end
      if ($past(rst_n && valid7 && !write_select)) begin
        assert ((valid7 && addr7 == $past(addr7)) || dp_clear)
          else $error("bank %0d: skipped a write that was not made again", BANK);
      end
    end
  end

  // write at +8, zero for a finished line
  assign write_data = {4'd0, sum7 & {28{!finish7}}};
  assign east_valid = valid7 && finish7;
  assign east_sum = sum7;

  mbist_compare #(.WIDTH(32)) u_compare (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (bist_cmp_start),
    .cmp_en      (bist_cmp_en),
    .exp_pattern (bist_exp_pattern),
    .invert      (bist_invert),
    .rdata       (capture6),
    .fail        (bist_fail)
  );

endmodule
