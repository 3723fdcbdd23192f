diff --git a/tb/tignish_tb.sv b/tb/tignish_tb.sv
--- a/tb/tignish_tb.sv
+++ b/tb/tignish_tb.sv
@@ -33,6 +33,7 @@
   localparam logic [6:0] REG_BIST_INVERT = 7'h0A;
   localparam logic [6:0] REG_IRQ_STATUS = 7'h0B;
   localparam logic [6:0] REG_IRQ_ENABLE = 7'h0C;
+  localparam logic [6:0] REG_RESTARTS = 7'h0D;
 
   localparam int ST_OPEN = 0;
   localparam int ST_CLEARING = 1;
@@ -58,6 +59,11 @@
   localparam int CLEAR_STOPPED = 13;
   localparam int CLEAR_STOPPED_TEST = 14;
 
+  // causes of a restart, as RESTARTS counts them
+  localparam int CAUSE_OVERFLOW = 1;
+  localparam int CAUSE_MARKER = 2;
+  localparam int CAUSE_BOTH = 3;
+
   // pads
   logic [19:0] pix_data;
   logic        pix_clk;
@@ -115,6 +121,9 @@
   real   pix_high;
   real   pix_low;
   bit    pix_follow;
+  bit    pix_twice;
+  real   twice_offset;
+  real   twice_high;
   bit    pix_hold;
   bit    core_hold;
   bit    clocks_started;
@@ -155,6 +164,15 @@
         pix_clk = 1'b1;
         @(posedge core_clk);
         pix_clk = 1'b0;
+      end else if (pix_twice) begin
+        // two pixel periods a core cycle, each rising a quarter period after a core edge
+        @(core_clk);
+        #(twice_offset);
+        pix_clk = 1'b1;
+        #(twice_high);
+        pix_clk = 1'b0;
+        if (!pix_twice)
+          #(pix_low);
       end else begin
         // a held pixel clock stays low and keeps its grid of odd picoseconds
         while (pix_hold)
@@ -410,16 +428,35 @@
   real    closed_until;
   real    open_after;
   int     restarts_seen;
+  int     restart_cause;
 
   localparam int OVF_LOW = 0;
   localparam int OVF_EXPECT = 1;
   localparam int OVF_HIGH = 2;
+  // the trials of RESTARTS follow out_overflow themselves
+  localparam int OVF_OWN = 3;
+
+  // RESTARTS as the bench expects it
+  int overflows_expected;
+  int markers_expected;
+
+  function automatic logic [15:0] restarts_value();
+    return {8'(markers_expected), 8'(overflows_expected)};
+  endfunction
+
+  task automatic count_restart(input int cause);
+    if (cause[0] && overflows_expected < 255)
+      overflows_expected++;
+    if (cause[1] && markers_expected < 255)
+      markers_expected++;
+  endtask
 
   // the marker is checked in the cycle after its read, so the beat loaded at the next
   // edge still leaves and none from the edge after that
   task automatic restart_at_read(input longint read_edge);
     cut_expected(read_edge + 2, -1);
     overflow_state = OVF_EXPECT;
+    restart_cause = CAUSE_MARKER;
     overflow_not_before = read_edge;
     overflow_deadline = read_edge + 24;
     overflow_release_known = 0;
@@ -434,6 +471,7 @@
         expected[i].optional = 1;
     line_may_end = 1;
     overflow_state = OVF_EXPECT;
+    restart_cause = CAUSE_OVERFLOW;
     overflow_not_before = core_edge;
     overflow_deadline = core_edge + cycles;
     overflow_release_known = 0;
@@ -541,6 +579,7 @@
             fail("out_overflow rose before the event that loses data");
           overflow_state = OVF_HIGH;
           restarts_seen++;
+          count_restart(restart_cause);
           cut_expected(e, 8);
           if (closed_until == FOREVER)
             closed_until = $realtime + cycles_ns(CLEAR_CYCLES - 40);
@@ -756,6 +795,16 @@
                      address, read_value, value, mask));
   endtask
 
+  // a restart that the bench has caused is counted once out_overflow has risen
+  task automatic expect_restarts(input string what);
+    logic [15:0] value;
+    while (overflow_state == OVF_EXPECT)
+      wait_core(4);
+    spi_read(REG_RESTARTS, value);
+    if (value !== restarts_value())
+      fail($sformatf("%s: RESTARTS reads 0x%04x, expected 0x%04x", what, value, restarts_value()));
+  endtask
+
   // bench view of chip state that polls compare with
 
   int  bist_done_expected;
@@ -1172,6 +1221,8 @@
     join_none
     closed_until = $realtime + cycles_ns(CLEAR_CYCLES - 8);
     open_after = $realtime + cycles_ns(OPEN_CYCLES);
+    overflows_expected = 0;
+    markers_expected = 0;
     current_step_default = 16'h0800;
     current_gain = 16'h0010;
     current_threshold = 16'h0100;
@@ -1288,6 +1339,7 @@
     expect_register(REG_BIST_FAIL, 16'h0000, 16'hFFFF, {what, ": BIST_FAIL"});
     expect_register(REG_STATUS, 16'h0000, 16'h001C, {what, ": STATUS BIST bits"});
     expect_register(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, {what, ": IRQ_STATUS"});
+    expect_restarts({what, ": RESTARTS cleared by rst_n"});
     if (bist_done !== 1'b0 || bist_fail !== 1'b0 || irq !== 1'b0)
       fail($sformatf("%s: bist_done %b bist_fail %b irq %b", what, bist_done, bist_fail, irq));
   endtask
@@ -1307,6 +1359,7 @@
       expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT after SOFT_RESET");
       expect_register(REG_PEAK_LAG, 16'h0000, 16'hFFFF, "PEAK_LAG after SOFT_RESET");
       expect_register(REG_GAIN, 16'(current_gain), 16'hFFFF, "GAIN kept by SOFT_RESET");
+      expect_restarts("RESTARTS kept by SOFT_RESET");
     end
     hold_segment--;
   endtask
@@ -1534,6 +1587,7 @@
       current_step_default = frame_step_default(f);
       spi_write(REG_STEP_DEFAULT, 16'(current_step_default));
     end
+    expect_restarts($sformatf("before frame %0d", f));
   endtask
 
   task automatic apply_cut(inout frame_plan_t plan, input int kind, input int pair,
@@ -1605,6 +1659,7 @@
     expected.delete();
     while (poll_busy || hold_segment != 0)
       wait_core(16);
+    expect_restarts("after the last frame");
     if (line_beats != 0 && !line_may_end)
       fail($sformatf("the last line stopped after %0d beats", line_beats));
   endtask
@@ -1715,6 +1770,7 @@
 
   task automatic bist_result_checks(input logic [8:0] flags, input string what);
     expect_register(REG_BIST_FAIL, 16'(flags), 16'hFFFF, {what, ": BIST_FAIL"});
+    expect_restarts({what, ": RESTARTS kept by BIST"});
     expect_register(REG_STATUS, status_value(0, 0, 0, 0) | 16'h0008 | (flags != 0 ? 16'h0010 : 0),
                     16'h001C, {what, ": STATUS"});
     if (bist_done !== 1'b1 || bist_fail !== (flags != 0))
@@ -1984,6 +2040,7 @@
     expect_register(REG_BIST_INVERT, 16'h0000, 16'hFFFF, "BIST_INVERT");
     expect_register(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "IRQ_STATUS");
     expect_register(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "IRQ_ENABLE");
+    expect_register(REG_RESTARTS, 16'h0000, 16'hFFFF, "RESTARTS");
   endtask
 
   task automatic run_spi();
@@ -2019,7 +2076,7 @@
     check_reset_values(0);
     wait_core(OPEN_CYCLES);
     check_reset_values(1);
-    for (int address = 16'h0D; address < 16'h80; address++)
+    for (int address = 16'h0E; address < 16'h80; address++)
       expect_register(7'(address), 16'h0000, 16'hFFFF, "unused address");
 
     // read and write
@@ -2034,11 +2091,11 @@
       spi_write(ro_address[i], 16'hFFFF);
     spi_write(REG_CTRL, 16'hFFFC);
     spi_write(REG_IRQ_STATUS, 16'hFFFF);
-    spi_write(7'h0D, 16'hFFFF);
+    spi_write(7'h0E, 16'hFFFF);
     spi_write(7'h40, 16'hFFFF);
     spi_write(7'h7F, 16'hFFFF);
     check_reset_values(1);
-    expect_register(7'h0D, 16'h0000, 16'hFFFF, "unused address after a write");
+    expect_register(7'h0E, 16'h0000, 16'hFFFF, "unused address after a write");
     expect_register(7'h7F, 16'h0000, 16'hFFFF, "unused address after a write");
 
     // transfer lengths and spi_cs_n
@@ -2097,6 +2154,7 @@
     while (overflow_state != OVF_HIGH)
       wait_core(4);
     expect_irq(3'b010, 3'b010, what);
+    expect_restarts(what);
     spi_write(REG_IRQ_STATUS, 16'h0002);
     hold_segment--;
   endtask
@@ -2147,6 +2205,8 @@
     play_case(0, case_frames - 1, options);
     drain();
     expect_lines(case_lines);
+
+    restart_count_checks();
   endtask
 
 
@@ -2341,6 +2401,7 @@
       wait_core(4);
     if (irq !== 1'b1)
       fail("restart with IRQ_ENABLE 2: irq 0");
+    expect_restarts("misplaced marker before the reset");
     stopped_reset(0, "reset with out_overflow high");
     access_after_stopped_reset("reset with out_overflow high");
 
@@ -2514,12 +2575,395 @@
     rejected_case_rules("held_below_threshold", 12);
   endtask
 
+
+  // restarts provoked from the pins, one at a time
+
+  localparam int TRIAL_WINDOW = 400;
+  localparam int MARKER_PAIRS = 12;
+  localparam int BURST_PAIRS = 120;
+  // edge 8 of a read comes 800 ns, about 92 core cycles, before edge 24 of a write started together
+  localparam int READ_AHEAD = 92;
+
+  int          trial_lead;
+  int          trial_irq_edge;
+  longint      trial_restart_edge;
+  logic [15:0] trial_read;
+
+  function automatic string cause_name(input int cause);
+    case (cause)
+      CAUSE_OVERFLOW: return "overflow";
+      CAUSE_MARKER: return "misplaced marker";
+      CAUSE_BOTH: return "overflow and misplaced marker";
+      default: return "no restart";
+    endcase
+  endfunction
+
+  // pairs on consecutive pixel edges from a frame start, with misplaced markers on pairs
+  // marker_first to marker_last
+  task automatic send_burst(input int pairs, input int marker_first, input int marker_last);
+    for (int pair = 0; pair < pairs; pair++) begin
+      @(negedge pix_clk);
+      pix_data = 20'($urandom);
+      pix_frame_start = pair == 0 || (pair >= marker_first && pair <= marker_last);
+      pix_valid = 1'b1;
+      sensor_tag = '0;
+    end
+    @(negedge pix_clk);
+    pix_valid = 1'b0;
+    pix_frame_start = 1'b0;
+  endtask
+
+  // One burst and at most one SPI transfer, both placed in core edges after a reference edge at
+  // which out_clk rises. The burst starts trial_lead edges after it, the transfer access_at edges
+  // after it. The pixel clock runs at half the core period from core edges for the burst, so a
+  // trial repeats its edges exactly. irq, with IRQ_ENABLE bit 1 set and IRQ_STATUS clear, gives the
+  // edge of the restart.
+  task automatic restart_trial(input int pairs, input int marker_first, input int marker_last,
+                               input logic [6:0] address, input bit read, input logic [15:0] value,
+                               input int access_at);
+    longint reference;
+    real reference_time;
+    @(posedge out_clk);
+    reference = core_edge;
+    reference_time = core_edge_time;
+    trial_irq_edge = -1;
+    trial_read = 'x;
+    overflow_state = OVF_OWN;
+    pix_twice = 1;
+    fork
+      begin
+        if (pairs > 0) begin
+          #(reference_time + cycles_ns(trial_lead) - $realtime);
+          send_burst(pairs, marker_first, marker_last);
+        end
+      end
+      begin
+        if (access_at >= 0) begin
+          #(reference_time + cycles_ns(access_at) + 0.001 - $realtime);
+          if (read)
+            spi_read(address, trial_read);
+          else
+            spi_write(address, value);
+        end
+      end
+      begin
+        while (trial_irq_edge < 0 && core_edge < reference + trial_lead + TRIAL_WINDOW) begin
+          @(negedge core_clk);
+          if (irq === 1'b1)
+            trial_irq_edge = int'(core_edge - reference);
+        end
+      end
+    join
+    pix_twice = 0;
+    trial_restart_edge = trial_irq_edge >= 0 ? reference + trial_irq_edge : core_edge;
+  endtask
+
+  task automatic marker_trial(input int access_kind, input logic [15:0] value, input int access_at);
+    restart_trial(MARKER_PAIRS, 1, 1, access_kind == 2 ? REG_IRQ_ENABLE : REG_RESTARTS,
+                  access_kind == 1, value, access_at);
+  endtask
+
+  task automatic burst_trial(input int marker, input int access_kind, input logic [15:0] value,
+                             input int access_at);
+    restart_trial(BURST_PAIRS, marker, marker, access_kind == 2 ? REG_IRQ_ENABLE : REG_RESTARTS,
+                  access_kind == 1, value, access_at);
+  endtask
+
+  task automatic cause_trial(input int cause, input int marker, input int access_kind,
+                             input logic [15:0] value, input int access_at);
+    if (cause == CAUSE_MARKER)
+      marker_trial(access_kind, value, access_at);
+    else
+      burst_trial(cause == CAUSE_BOTH ? marker : -1, access_kind, value, access_at);
+  endtask
+
+  // the restart's clear: out_overflow high, IRQ_STATUS bit 1 cleared, RESTARTS read, and the port
+  // surely open before the next trial
+  task automatic trial_settle(input string what);
+    if (trial_irq_edge < 0)
+      fail($sformatf("%s: no restart event on irq", what));
+    else if (out_overflow !== 1'b1)
+      fail($sformatf("%s: out_overflow low during the restart", what));
+    spi_write(REG_IRQ_STATUS, 16'h0002);
+    expect_restarts(what);
+    while (core_edge < trial_restart_edge + OPEN_CYCLES + 8)
+      @(posedge core_clk);
+  endtask
+
+  task automatic counted_trial(input int cause, input int marker, input string what);
+    cause_trial(cause, marker, 0, 16'h0000, -1);
+    count_restart(cause);
+    trial_settle(what);
+  endtask
+
+  // a burst with a misplaced marker on the given pair, and the cause that RESTARTS shows for it
+  task automatic marker_in_burst(input int marker, input int overflow_edge, output int cause);
+    logic [15:0] previous;
+    logic [15:0] value;
+    int overflows;
+    int markers;
+    previous = restarts_value();
+    burst_trial(marker, 0, 16'h0000, -1);
+    if (trial_irq_edge < 0)
+      fail($sformatf("marker on pair %0d of a burst: no restart event on irq", marker));
+    spi_write(REG_IRQ_STATUS, 16'h0002);
+    spi_read(REG_RESTARTS, value);
+    overflows = int'(value[7:0]) - int'(previous[7:0]);
+    markers = int'(value[15:8]) - int'(previous[15:8]);
+    cause = overflows + 2 * markers;
+    if (overflows < 0 || overflows > 1 || markers < 0 || markers > 1 || cause == 0) begin
+      fail($sformatf("marker on pair %0d of a burst: RESTARTS 0x%04x after 0x%04x, not one restart",
+                     marker, value, previous));
+      cause = 0;
+      overflows_expected = int'(value[7:0]);
+      markers_expected = int'(value[15:8]);
+    end else begin
+      if (cause == CAUSE_MARKER ? trial_irq_edge >= overflow_edge : trial_irq_edge != overflow_edge)
+        fail($sformatf("marker on pair %0d of a burst: %s restart at edge %0d, the overflow at %0d",
+                       marker, cause_name(cause), trial_irq_edge, overflow_edge));
+      count_restart(cause);
+    end
+    while (core_edge < trial_restart_edge + OPEN_CYCLES + 8)
+      @(posedge core_clk);
+  endtask
+
+  // out_overflow falls once the first pair of an accepted frame is read
+  task automatic overflow_release();
+    send_burst(MARKER_PAIRS + 4, -1, -1);
+    wait_core(48);
+    if (out_overflow !== 1'b0)
+      fail("out_overflow still high after the first pair of the next accepted frame was read");
+    overflow_state = OVF_LOW;
+  endtask
+
+  // a RESTARTS write whose strobe comes j cycles after the count (collision is j = 0)
+  task automatic clearing_sweep(input int cause, input int marker, input int restart_edge,
+                                input int collision);
+    logic [15:0] values [0:4];
+    values[0] = 16'h0000;
+    values[1] = 16'hFFFF;
+    values[2] = 16'h0001;
+    values[3] = 16'h8000;
+    values[4] = 16'h5A5A;
+    for (int j = -2; j <= 2; j++) begin
+      if (overflows_expected == 0 || cause[0])
+        counted_trial(CAUSE_OVERFLOW, -1, "overflow before a clearing write");
+      if (markers_expected == 0 || cause[1])
+        counted_trial(CAUSE_MARKER, -1, "misplaced marker before a clearing write");
+      cause_trial(cause, marker, 0, values[j+2], collision + j);
+      if (trial_irq_edge != restart_edge)
+        fail($sformatf("%s restart at edge %0d of its trial, %0d in the first", cause_name(cause),
+                       trial_irq_edge, restart_edge));
+      // cleared, then counted when the write comes first or in the cycle of the count
+      overflows_expected = 0;
+      markers_expected = 0;
+      if (j <= 0)
+        count_restart(cause);
+      trial_settle($sformatf("RESTARTS 0x%04x written %0d cycles from the count of a %s restart",
+                             values[j+2], j, cause_name(cause)));
+    end
+  endtask
+
+  // reads that sample around the count see the value before or after it, never a mix, and the
+  // next read shows the count. Read j starts j - 4 cycles from the read whose edge 8 meets edge 24
+  // of the write that acts in the cycle of the count, and the first read to show the count must
+  // be the same for every cause.
+  int read_first_after;
+
+  task automatic read_sweep(input int cause, input int marker, input int first_read);
+    logic [15:0] previous;
+    bit after_seen;
+    bit previous_seen;
+    int first_after;
+    after_seen = 0;
+    previous_seen = 0;
+    first_after = -1;
+    for (int j = 0; j < 9; j++) begin
+      previous = restarts_value();
+      cause_trial(cause, marker, 1, 16'h0000, first_read + j);
+      count_restart(cause);
+      if (trial_read === previous && !after_seen)
+        previous_seen = 1;
+      else if (trial_read === restarts_value()) begin
+        if (!after_seen)
+          first_after = j;
+        after_seen = 1;
+      end else
+        fail($sformatf("read %0d of RESTARTS across a %s restart gives 0x%04x, 0x%04x before it and 0x%04x after",
+                       j, cause_name(cause), trial_read, previous, restarts_value()));
+      trial_settle($sformatf("RESTARTS after read %0d across a %s restart", j, cause_name(cause)));
+    end
+    if (!previous_seen || !after_seen)
+      fail($sformatf("the reads across a %s restart did not meet the count", cause_name(cause)));
+    else begin
+      $display("overflow: reads started from %0d edges after the reference show the %s count",
+               first_read + first_after, cause_name(cause));
+      if (read_first_after < 0)
+        read_first_after = first_after;
+      else if (first_after != read_first_after)
+        fail($sformatf("read %0d is the first to show the count of a %s restart, read %0d for the first cause",
+                       first_after, cause_name(cause), read_first_after));
+    end
+  endtask
+
+  task automatic restart_count_checks();
+    int overflow_edge;
+    int marker_edge;
+    int enable_delay;
+    int low;
+    int high;
+    int middle;
+    int cause;
+    int both;
+    $display("overflow: RESTARTS after single restarts at half the core period, a clearing write in");
+    $display("overflow: the cycle of a count and next to it, reads across a count, an overflow and a");
+    $display("overflow: misplaced marker in one cycle and one to two cycles apart, markers while a");
+    $display("overflow: restart is under way; kept through SOFT_RESET and BIST, both fields to 255 and");
+    $display("overflow: on, cleared by a write and by rst_n");
+    // the clear holds back lines, which the bursts below would otherwise start
+    soft_reset(1, 0);
+    spi_write(REG_IRQ_STATUS, 16'h0002);
+    wait_core(OPEN_CYCLES + 40);
+    trial_lead = 200;
+    counted_trial(CAUSE_OVERFLOW, -1, "first overflow");
+    overflow_edge = trial_irq_edge;
+    counted_trial(CAUSE_MARKER, -1, "first misplaced marker");
+    marker_edge = trial_irq_edge;
+    counted_trial(CAUSE_OVERFLOW, -1, "second overflow");
+    if (trial_irq_edge != overflow_edge)
+      fail($sformatf("overflow restarts at edges %0d and %0d of the same trial", overflow_edge,
+                     trial_irq_edge));
+    counted_trial(CAUSE_MARKER, -1, "second misplaced marker");
+    if (trial_irq_edge != marker_edge)
+      fail($sformatf("marker restarts at edges %0d and %0d of the same trial", marker_edge,
+                     trial_irq_edge));
+    $display("overflow: irq rises %0d edges into an overflow trial, %0d into a marker trial",
+             overflow_edge, marker_edge);
+
+    // an IRQ_ENABLE write, with IRQ_STATUS bit 1 set, gives the edge at which a write acts
+    marker_trial(0, 16'h0000, -1);
+    count_restart(CAUSE_MARKER);
+    spi_write(REG_IRQ_ENABLE, 16'h0000);
+    restart_trial(0, -1, -1, REG_IRQ_ENABLE, 0, 16'h0002, 50);
+    enable_delay = trial_irq_edge - 50;
+    if (trial_irq_edge < 0)
+      fail("no irq after IRQ_ENABLE was written with IRQ_STATUS bit 1 set");
+    spi_write(REG_IRQ_STATUS, 16'h0002);
+    expect_restarts("after the IRQ_ENABLE write");
+    wait_core(OPEN_CYCLES);
+    $display("overflow: irq rises %0d edges after the start of an IRQ_ENABLE write", enable_delay);
+
+    // IRQ_STATUS bit 1 is set one cycle after the count, and irq follows IRQ_STATUS and
+    // IRQ_ENABLE alike, so a write started at restart edge - 1 - enable_delay acts in the
+    // cycle of the count
+    clearing_sweep(CAUSE_MARKER, -1, marker_edge, marker_edge - 1 - enable_delay);
+    clearing_sweep(CAUSE_OVERFLOW, -1, overflow_edge, overflow_edge - 1 - enable_delay);
+
+    // the marker of a burst moves one read a pair, across the overflow
+    spi_write(REG_RESTARTS, 16'h0000);
+    overflows_expected = 0;
+    markers_expected = 0;
+    low = 1;
+    high = BURST_PAIRS - 1;
+    both = -1;
+    marker_in_burst(low, overflow_edge, cause);
+    if (cause != CAUSE_MARKER)
+      fail($sformatf("marker on pair %0d of a burst: %s", low, cause_name(cause)));
+    marker_in_burst(high, overflow_edge, cause);
+    if (cause != CAUSE_OVERFLOW)
+      fail($sformatf("marker on pair %0d of a burst: %s", high, cause_name(cause)));
+    while (high - low > 1 && both < 0) begin
+      middle = (low + high) / 2;
+      marker_in_burst(middle, overflow_edge, cause);
+      case (cause)
+        CAUSE_MARKER: low = middle;
+        CAUSE_OVERFLOW: high = middle;
+        CAUSE_BOTH: both = middle;
+        default: high = low;
+      endcase
+    end
+    if (both < 0) begin
+      fail($sformatf("no marker of a burst meets the overflow (pair %0d alone, pair %0d after it)",
+                     low, high));
+    end else begin
+      if (trial_irq_edge != overflow_edge)
+        fail($sformatf("marker on pair %0d with the overflow: restart at edge %0d, not %0d", both,
+                       trial_irq_edge, overflow_edge));
+      $display("overflow: the marker on pair %0d of a burst meets the overflow", both);
+      // one and two cycles apart, the later event falls in the restart under way
+      for (int k = -2; k <= 2; k++)
+        if (k != 0) begin
+          marker_in_burst(both + k, overflow_edge, cause);
+          if (cause != (k < 0 ? CAUSE_MARKER : CAUSE_OVERFLOW))
+            fail($sformatf("marker %0d pairs from the one that meets the overflow: %s", k,
+                           cause_name(cause)));
+          else if (k < 0 && trial_irq_edge != overflow_edge + k)
+            fail($sformatf("marker %0d pairs from the one that meets the overflow: restart at edge %0d",
+                           k, trial_irq_edge));
+        end
+    end
+    if (both >= 0)
+      clearing_sweep(CAUSE_BOTH, both, overflow_edge, overflow_edge - 1 - enable_delay);
+
+    // three misplaced markers read in consecutive cycles
+    restart_trial(MARKER_PAIRS, 1, 3, REG_RESTARTS, 0, 16'h0000, -1);
+    count_restart(CAUSE_MARKER);
+    trial_settle("three misplaced markers in a row");
+
+    // reads that meet a count of each cause and of both
+    read_sweep(CAUSE_MARKER, -1, marker_edge - 1 - enable_delay + READ_AHEAD - 4);
+    read_sweep(CAUSE_OVERFLOW, -1, overflow_edge - 1 - enable_delay + READ_AHEAD - 4);
+    if (both >= 0)
+      read_sweep(CAUSE_BOTH, both, overflow_edge - 1 - enable_delay + READ_AHEAD - 4);
+
+    // kept through SOFT_RESET and BIST
+    overflow_release();
+    soft_reset(1, 0);
+    wait_core(OPEN_CYCLES + 40);
+    bist_from_spi();
+    wait_bist();
+    bist_result_checks(9'h000, "BIST after restarts");
+    wait_core(OPEN_CYCLES);
+
+    // both fields stop at 255, each with the other below it. Restarts of both causes bring
+    // them most of the way.
+    trial_lead = 4;
+    spi_write(REG_RESTARTS, 16'h0000);
+    overflows_expected = 0;
+    markers_expected = 0;
+    for (int i = 0; i < 250; i++)
+      if (both >= 0) begin
+        counted_trial(CAUSE_BOTH, both, $sformatf("restart of both causes %0d in a row", i + 1));
+      end else begin
+        counted_trial(CAUSE_OVERFLOW, -1, $sformatf("overflow %0d in a row", i + 1));
+        counted_trial(CAUSE_MARKER, -1, $sformatf("misplaced marker %0d in a row", i + 1));
+      end
+    for (int i = 0; i < 6; i++)
+      counted_trial(CAUSE_MARKER, -1, $sformatf("misplaced marker %0d after them", i + 1));
+    for (int i = 0; i < 6; i++)
+      counted_trial(CAUSE_OVERFLOW, -1, $sformatf("overflow %0d after them", i + 1));
+    counted_trial(both >= 0 ? CAUSE_BOTH : CAUSE_MARKER, both, "restart with both fields at 255");
+
+    // cleared by a write of 0, then by rst_n
+    spi_write(REG_RESTARTS, 16'h0000);
+    overflows_expected = 0;
+    markers_expected = 0;
+    expect_restarts("after a write of 0 to RESTARTS");
+    counted_trial(CAUSE_MARKER, -1, "misplaced marker after the clearing write");
+    overflow_release();
+    apply_reset();
+    expect_restarts("right after rst_n");
+    wait_core(OPEN_CYCLES);
+    expect_restarts("after the clear of rst_n");
+  endtask
+
   // top
 
   initial begin
     errors = 0;
     clocks_started = 0;
     pix_follow = 0;
+    pix_twice = 0;
     pix_hold = 0;
     core_hold = 0;
     bist_drain_stalled = 0;
@@ -2550,6 +2994,13 @@
     closed_until = FOREVER;
     open_after = FOREVER;
     restarts_seen = 0;
+    restart_cause = CAUSE_MARKER;
+    overflows_expected = 0;
+    markers_expected = 0;
+    trial_lead = 0;
+    read_first_after = -1;
+    trial_irq_edge = -1;
+    trial_restart_edge = 0;
     monitor_on = 0;
     east_check_on = 0;
     line_beats = 0;
@@ -2600,6 +3051,8 @@
     // core half period in whole, even picoseconds
     core_half = 2.0 * $floor(period_ns * 250.0 + 0.5) / 1000.0;
     core_period = 2.0 * core_half;
+    twice_offset = (2.0 * $floor(core_half * 125.0) + 1.0) / 1000.0;
+    twice_high = 2.0 * $floor(core_half * 250.0) / 1000.0;
     set_pix_period(10.0);
     // about one and a half times each run's simulated time
     case (test_name)
@@ -2610,7 +3063,7 @@
       "reset":      watchdog_ns = 2.0e6;
       "estimator":  watchdog_ns = 8.4e6;
       "spi":        watchdog_ns = 1.3e6;
-      "overflow":   watchdog_ns = 2.0e6;
+      "overflow":   watchdog_ns = 5.2e6;
       "bist_phases": watchdog_ns = 2.0e6;
       "test_mode":  watchdog_ns = 0.6e6;
       "stopped_clocks": watchdog_ns = 1.2e6;
