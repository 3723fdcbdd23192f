`timescale 1ns/1ps

module tignish_tb;

  import tignish_scene_pkg::*;

  localparam int MAX_FRAMES = 128;
  localparam int MAX_LINES = 64;
  localparam int LINE_WORDS = 129;
  localparam int FRAME_WORDS = 6;
  localparam int CLEAR_CYCLES = 512;
  localparam int OPEN_CYCLES = 540;
  localparam int BIST_LIMIT = 20000;
  localparam int BIST_MARCH = 10240;
  localparam int BIST_OVERHEAD = 64;
  localparam int READ_TO_BEAT = 12;
  localparam int GROUP_PAIRS = 32;
  localparam real SPI_HALF = 25.0;
  localparam real SPI_CS_SETUP = 25.0;
  localparam real SPI_CS_HIGH = 50.0;
  localparam real RESET_LENGTH = 40.0;
  localparam real FOREVER = 1.0e15;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_GAIN = 7'h03;
  localparam logic [6:0] REG_STEP_DEFAULT = 7'h04;
  localparam logic [6:0] REG_STEP = 7'h05;
  localparam logic [6:0] REG_THRESHOLD = 7'h06;
  localparam logic [6:0] REG_PEAK_LAG = 7'h07;
  localparam logic [6:0] REG_FRAME_COUNT = 7'h08;
  localparam logic [6:0] REG_BIST_FAIL = 7'h09;
  localparam logic [6:0] REG_BIST_INVERT = 7'h0A;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h0B;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h0C;
  localparam logic [6:0] REG_RESTARTS = 7'h0D;

  localparam int ST_OPEN = 0;
  localparam int ST_CLEARING = 1;
  localparam int ST_BIST_BUSY = 2;
  localparam int ST_BIST_DONE = 3;
  localparam int ST_BIST_FAIL = 4;
  localparam int ST_LOCKED = 5;

  // clears the bench can apply
  localparam int CLEAR_NONE = 0;
  localparam int CLEAR_RESET = 1;
  localparam int CLEAR_SOFT = 2;
  localparam int CLEAR_BIST_PIN = 3;
  localparam int CLEAR_BIST_SPI = 4;
  localparam int CLEAR_MARKER = 5;
  localparam int CLEAR_NO_MARKER = 6;
  localparam int CLEAR_BURST = 7;
  localparam int CLEAR_FAST = 8;
  localparam int CLEAR_RESET_SPI = 9;
  localparam int CLEAR_CS = 10;
  localparam int CLEAR_IGNORED_MARKER = 11;
  localparam int CLEAR_PIX_STOP = 12;
  localparam int CLEAR_STOPPED = 13;
  localparam int CLEAR_STOPPED_TEST = 14;
  localparam int CLEAR_PIX_HALT = 15;
  localparam int CLEAR_PIX_HALT_READ = 16;
  localparam int CLEAR_PASS_MARKER = 17;
  localparam int CLEAR_PASS_PIN = 18;

  // causes of a restart, as RESTARTS counts them
  localparam int CAUSE_OVERFLOW = 1;
  localparam int CAUSE_MARKER = 2;
  localparam int CAUSE_BOTH = 3;

  // pads
  logic [19:0] pix_data;
  logic        pix_clk;
  logic        pix_frame_start;
  logic        pix_valid;
  wire  [7:0]  out_data;
  wire         out_clk;
  wire         out_line_start;
  wire         out_line_valid;
  wire         out_overflow;
  logic        core_clk;
  logic        rst_n;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        scan_en;
  logic        test_mode;
  wire         bist_done;
  wire         bist_fail;
  wire         irq;

  // a weak driver on MISO tells a driven pin from a released one
  logic miso_probe;
  assign (weak0, weak1) spi_miso = miso_probe;

  tignish dut (
    .pix_data        (pix_data),
    .pix_clk         (pix_clk),
    .pix_frame_start (pix_frame_start),
    .pix_valid       (pix_valid),
    .out_data        (out_data),
    .out_clk         (out_clk),
    .out_line_start  (out_line_start),
    .out_line_valid  (out_line_valid),
    .out_overflow    (out_overflow),
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .irq             (irq)
  );

  // run settings
  string test_name;
  real   period_ns;
  real   core_half;
  real   core_period;
  real   pix_high;
  real   pix_low;
  bit    pix_follow;
  bit    pix_twice;
  real   twice_offset;
  real   twice_high;
  bit    pix_hold;
  bit    core_hold;
  bit    clocks_started;
  int    errors;
  real   watchdog_ns;

  task automatic fail(input string what);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, what);
    if (errors >= 40) begin
      $display("%s: too many errors, stopping", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // clocks

  initial begin
    core_clk = 1'b0;
    wait (clocks_started);
    forever begin
      #(core_half);
      // a held core clock finishes its cycle and stays low on its own grid
      if (core_clk || !core_hold)
        core_clk = ~core_clk;
    end
  end

  // pixel edges fall on odd picoseconds and core edges on even ones, so they never meet
  initial begin
    pix_clk = 1'b0;
    wait (clocks_started);
    #2.001;
    forever begin
      if (pix_follow) begin
        @(negedge core_clk);
        pix_clk = 1'b1;
        @(posedge core_clk);
        pix_clk = 1'b0;
      end else if (pix_twice) begin
        // two pixel periods a core cycle, each rising a quarter period after a core edge
        @(core_clk);
        #(twice_offset);
        pix_clk = 1'b1;
        #(twice_high);
        pix_clk = 1'b0;
        if (!pix_twice)
          #(pix_low);
      end else begin
        // a held pixel clock stays low and keeps its grid of odd picoseconds
        while (pix_hold)
          #(pix_high + pix_low);
        pix_clk = 1'b1;
        #(pix_high);
        pix_clk = 1'b0;
        #(pix_low);
      end
    end
  end

  task automatic set_pix_period(input real period);
    pix_high = period / 2.0;
    pix_low = period / 2.0;
  endtask

  // core edge count and out_clk phase

  longint core_edge;
  real    core_edge_time;
  int     rise_parity;
  logic   out_clk_at_negedge;

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    core_edge_time = $realtime;
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // returns just after the given core edge
  task automatic wait_edge(input longint edge_number);
    while (core_edge < edge_number) begin
      @(posedge core_clk);
      #0.1;
    end
  endtask

  function automatic real cycles_ns(input real cycles);
    return cycles * core_period;
  endfunction

  // case data

  int          case_frames;
  int          case_lines;
  int          case_gain;
  int          case_threshold;
  logic [31:0] setup_words [0:3];
  logic [31:0] frame_words [0:FRAME_WORDS*MAX_FRAMES-1];
  logic [31:0] step_words [0:MAX_FRAMES-1];
  logic [31:0] line_words [0:LINE_WORDS*MAX_LINES];
  int          frame_line [0:MAX_FRAMES-1];

  function automatic logic [31:0] frame_offset(input int f);
    return frame_words[FRAME_WORDS*f];
  endfunction

  function automatic int frame_kind(input int f);
    return int'(frame_words[FRAME_WORDS*f+1]);
  endfunction

  function automatic logic [15:0] frame_seed(input int f);
    return frame_words[FRAME_WORDS*f+2][15:0];
  endfunction

  function automatic bit frame_restart(input int f);
    return frame_words[FRAME_WORDS*f+3][0];
  endfunction

  function automatic int frame_step_default(input int f);
    return int'(frame_words[FRAME_WORDS*f+4][12:0]);
  endfunction

  function automatic bit frame_sent(input int f);
    return frame_words[FRAME_WORDS*f+5][0];
  endfunction

  function automatic int frame_step(input int f);
    return int'(step_words[f][12:0]);
  endfunction

  function automatic int frame_peak_lag(input int f);
    return int'(step_words[f][21:16]);
  endfunction

  function automatic bit frame_locked(input int f);
    return step_words[f][24];
  endfunction

  function automatic logic [7:0] line_byte(input int line, input int column);
    return line_words[LINE_WORDS*line+1+column][7:0];
  endfunction

  task automatic load_case(input string name);
    string base;
    int frame;
    base = {"tests/cases/", name};
    foreach (setup_words[i])
      setup_words[i] = '1;
    foreach (frame_words[i])
      frame_words[i] = '1;
    foreach (step_words[i])
      step_words[i] = '1;
    foreach (line_words[i])
      line_words[i] = '1;
    foreach (frame_line[i])
      frame_line[i] = -1;
    $readmemh({base, ".setup.hex"}, setup_words);
    $readmemh({base, ".frames.hex"}, frame_words);
    $readmemh({base, ".steps.hex"}, step_words);
    $readmemh({base, ".lines.hex"}, line_words);
    if (setup_words[3] === '1 || setup_words[2] === '1) begin
      fail($sformatf("case %s: setup file missing or short", name));
      $display("BENCH FAIL");
      $finish;
    end
    case_gain = int'(setup_words[0]);
    case_threshold = int'(setup_words[1]);
    case_frames = int'(setup_words[2]);
    case_lines = int'(setup_words[3]);
    if (case_frames < 1 || case_frames > MAX_FRAMES || case_lines > MAX_LINES
        || frame_words[FRAME_WORDS*case_frames-1] === '1
        || step_words[case_frames-1] === '1
        || line_words[LINE_WORDS*case_lines] !== 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: %0d frames, %0d lines do not match its files", name,
                     case_frames, case_lines));
      $display("BENCH FAIL");
      $finish;
    end
    for (int line = 0; line < case_lines; line++) begin
      frame = int'(line_words[LINE_WORDS*line][31:16]);
      if (frame >= case_frames || !frame_sent(frame) || frame_line[frame] != -1)
        fail($sformatf("case %s: line %0d names frame %0d", name, line, frame));
      else
        frame_line[frame] = line;
    end
    for (int f = 0; f < case_frames; f++)
      if (frame_sent(f) && frame_line[f] == -1)
        fail($sformatf("case %s: frame %0d is sent without a line", name, f));
    $display("case %s: %0d frames, %0d lines, GAIN 0x%02x, THRESHOLD 0x%04x", name,
             case_frames, case_lines, case_gain, case_threshold);
  endtask

  // expected beats, from the column reads that the pixel pins imply

  typedef struct {
    longint edge_index;
    longint read_edge;
    logic [7:0] data;
    bit first;
    bit optional;
    int column;
    int case_frame;
  } beat_t;

  typedef struct packed {
    logic        tracked;
    logic        optional;
    logic [15:0] generation;
    logic [15:0] case_frame;
    logic [15:0] seg_frame;
    logic [10:0] pair;
    logic        restart_pair;
  } pair_tag_t;

  beat_t     expected[$];
  pair_tag_t sensor_tag;
  pair_tag_t captured_tag;
  bit        captured;
  logic [15:0] generation;
  longint    previous_start;
  bit        have_previous;
  int        column_restart_pair;
  longint    segment_first_read;
  int        columns_read;
  int        latency_min;
  int        latency_max;
  int        beats_seen;
  int        beats_checked;

  always @(posedge pix_clk) begin
    if (captured)
      pair_written(captured_tag);
    captured = pix_valid === 1'b1 && rst_n === 1'b1 && sensor_tag.tracked;
    captured_tag = sensor_tag;
  end

  // called at pixel edge P+1 of a tracked pair, with C1 and C2 the next two core edges
  task automatic pair_written(input pair_tag_t tag);
    int pair;
    longint second;
    longint start;
    if (tag.generation != generation)
      return;
    pair = int'(tag.pair) % PAIRS;
    if (pair == 0)
      column_restart_pair = -1;
    if (tag.restart_pair)
      column_restart_pair = pair;
    if (pair != PAIRS - 1)
      return;
    second = core_edge + 2;
    start = second + 1;
    if (have_previous && start < previous_start + PAIRS)
      start = previous_start + PAIRS;
    if (int'(start % 2) != rise_parity)
      start = start + 1;
    previous_start = start;
    have_previous = 1;
    column_read(tag, int'(tag.pair) / PAIRS, start);
  endtask

  longint column_start_edge [0:COLUMNS-1];

  task automatic column_read(input pair_tag_t tag, input int column, input longint start);
    beat_t beat;
    int frame;
    frame = int'(tag.case_frame);
    columns_read++;
    column_start_edge[column] = start;
    if (column == 0 && tag.seg_frame == 0)
      segment_first_read = start;
    if (column_restart_pair >= 0) begin
      restart_at_read(start + column_restart_pair);
      return;
    end
    if (frame_line[frame] < 0)
      return;
    beat.edge_index = start + PAIRS - 1 + READ_TO_BEAT;
    beat.read_edge = start + PAIRS - 1;
    beat.data = line_byte(frame_line[frame], column);
    beat.first = column == 0;
    beat.optional = tag.optional;
    beat.column = column;
    beat.case_frame = frame;
    expected.push_back(beat);
  endtask

  // beats before the reference edge must leave, up to window more may, none after
  bit line_may_end;

  task automatic cut_expected(input longint reference, input int window);
    for (int i = expected.size() - 1; i >= 0; i--) begin
      if (expected[i].edge_index > reference + window)
        expected.delete(i);
      else if (expected[i].edge_index >= reference)
        expected[i].optional = 1;
    end
    generation = generation + 1;
    have_previous = 0;
    line_may_end = 1;
  endtask

  // out_overflow and the port state seen by the sensor

  int     overflow_state;
  longint overflow_deadline;
  longint overflow_not_before;
  bit     overflow_release_known;
  real    closed_until;
  real    open_after;
  int     restarts_seen;
  int     restart_cause;

  localparam int OVF_LOW = 0;
  localparam int OVF_EXPECT = 1;
  localparam int OVF_HIGH = 2;
  // the trials of RESTARTS follow out_overflow themselves
  localparam int OVF_OWN = 3;

  // RESTARTS as the bench expects it
  int overflows_expected;
  int markers_expected;

  function automatic logic [15:0] restarts_value();
    return {8'(markers_expected), 8'(overflows_expected)};
  endfunction

  task automatic count_restart(input int cause);
    if (cause[0] && overflows_expected < 255)
      overflows_expected++;
    if (cause[1] && markers_expected < 255)
      markers_expected++;
  endtask

  // the marker is checked in the cycle after its read, so the beat loaded at the next
  // edge still leaves and none from the edge after that
  task automatic restart_at_read(input longint read_edge);
    cut_expected(read_edge + 2, -1);
    overflow_state = OVF_EXPECT;
    restart_cause = CAUSE_MARKER;
    overflow_not_before = read_edge;
    overflow_deadline = read_edge + 24;
    overflow_release_known = 0;
    closed_until = core_edge_time + cycles_ns(real'(read_edge - core_edge) + CLEAR_CYCLES - 8);
    open_after = FOREVER;
  endtask

  // the restart that a lost pair causes has no edge the bench knows, so later beats may go
  task automatic expect_overflow_by(input int cycles);
    foreach (expected[i])
      if (expected[i].edge_index >= core_edge)
        expected[i].optional = 1;
    line_may_end = 1;
    overflow_state = OVF_EXPECT;
    restart_cause = CAUSE_OVERFLOW;
    overflow_not_before = core_edge;
    overflow_deadline = core_edge + cycles;
    overflow_release_known = 0;
    closed_until = FOREVER;
    open_after = FOREVER;
  endtask

  function automatic bit port_closed_at(input real t);
    return t < closed_until;
  endfunction

  function automatic bit port_open_at(input real t);
    return t >= open_after;
  endfunction

  // sort controller monitor

  bit     monitor_on;
  bit     east_check_on;
  int     line_beats;
  longint line_last_edge;
  int     lines_done;
  longint line_start_edges[$];

  always @(posedge out_clk) begin
    rise_parity = int'(core_edge % 2);
    if (monitor_on)
      sample_east();
  end

  task automatic sample_east();
    longint e;
    int latency;
    e = core_edge - 1;

    while (expected.size() > 0 && expected[0].edge_index < e - 7) begin
      if (!expected[0].optional)
        fail($sformatf("no beat for column %0d of frame %0d, due at core edge %0d",
                       expected[0].column, expected[0].case_frame, expected[0].edge_index));
      void'(expected.pop_front());
    end

    if (out_line_valid === 1'b1) begin
      beats_seen++;
      if (expected.size() > 0 && expected[0].edge_index <= e + 7) begin
        latency = int'(e - expected[0].read_edge);
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (e != expected[0].edge_index)
          fail($sformatf("beat of column %0d of frame %0d %0d cycles after its last read, not %0d",
                         expected[0].column, expected[0].case_frame, latency, READ_TO_BEAT));
        if (out_data !== expected[0].data)
          fail($sformatf("column %0d of the line of frame %0d: out_data 0x%02x, expected 0x%02x",
                         expected[0].column, expected[0].case_frame, out_data, expected[0].data));
        if (out_line_start !== expected[0].first)
          fail($sformatf("column %0d of frame %0d: out_line_start %b", expected[0].column,
                         expected[0].case_frame, out_line_start));
        beats_checked++;
        void'(expected.pop_front());
      end else begin
        fail($sformatf("unexpected beat at core edge %0d (out_data 0x%02x, out_line_start %b)",
                       e, out_data, out_line_start));
      end
      line_structure(e);
    end else begin
      if (out_line_valid !== 1'b0 || out_data !== 8'h00 || out_line_start !== 1'b0)
        fail($sformatf("outside a beat: out_line_valid %b out_data 0x%02x out_line_start %b",
                       out_line_valid, out_data, out_line_start));
    end

    overflow_sample(e);
  endtask

  task automatic line_structure(input longint e);
    if (out_line_start === 1'b1) begin
      if (line_beats != 0 && !line_may_end)
        fail($sformatf("out_line_start after %0d beats of a line", line_beats));
      line_beats = 1;
      line_may_end = 0;
      line_start_edges.push_back(e);
    end else begin
      if (line_beats == 0)
        fail("beat without a line start");
      else if (e - line_last_edge < 8)
        fail($sformatf("beats %0d core cycles apart", e - line_last_edge));
      line_beats++;
    end
    line_last_edge = e;
    if (line_beats == COLUMNS) begin
      lines_done++;
      line_beats = 0;
    end
  endtask

  task automatic overflow_sample(input longint e);
    case (overflow_state)
      OVF_LOW:
        if (out_overflow !== 1'b0)
          fail("out_overflow high with no input lost");
      OVF_EXPECT:
        if (out_overflow === 1'b1) begin
          if (e < overflow_not_before)
            fail("out_overflow rose before the event that loses data");
          overflow_state = OVF_HIGH;
          restarts_seen++;
          count_restart(restart_cause);
          cut_expected(e, 8);
          if (closed_until == FOREVER)
            closed_until = $realtime + cycles_ns(CLEAR_CYCLES - 40);
          open_after = $realtime + cycles_ns(OPEN_CYCLES);
        end else if (e > overflow_deadline) begin
          fail("out_overflow did not rise after a restart");
          overflow_state = OVF_LOW;
          open_after = $realtime;
          closed_until = $realtime;
        end
      OVF_HIGH:
        if (overflow_release_known && segment_first_read >= 0
            && e >= segment_first_read + PAIRS + READ_TO_BEAT) begin
          if (out_overflow !== 1'b0)
            fail("out_overflow still high after the first pair of the next frame was read");
          overflow_state = OVF_LOW;
        end else if ((!overflow_release_known || segment_first_read < 0 || e < segment_first_read)
                     && out_overflow !== 1'b1)
          fail("out_overflow fell before the first pair of the next accepted frame was read");
      default: ;
    endcase
  endtask

  // east outputs change only where out_clk falls

  bit     east_changed;
  longint east_change_edge;

  // east_launch_check, on which the hold exception of the east outputs rests with the block below
  always @(out_data or out_line_start or out_line_valid or out_overflow) begin : east_launch_check
    if (east_check_on && rst_n === 1'b1) begin
      if ($realtime != core_edge_time)
        fail("an east output changed away from a core_clk edge");
      east_changed = 1;
      east_change_edge = core_edge;
    end
  end

  always @(out_clk) begin
    if (east_check_on && rst_n === 1'b1 && $realtime != core_edge_time)
      fail("out_clk changed away from a core_clk rising edge");
  end

  always @(negedge core_clk) begin : east_launch_phase
    if (east_check_on && rst_n === 1'b1) begin
      if (east_changed && east_change_edge == core_edge
          && !(out_clk === 1'b0 && out_clk_at_negedge === 1'b1))
        fail("an east output changed at a core_clk edge where out_clk did not fall");
      if ($isunknown({out_data, out_clk, out_line_start, out_line_valid, out_overflow,
                      bist_done, bist_fail, irq, spi_miso}))
        fail("unknown value on an output");
    end
    east_changed = 0;
    out_clk_at_negedge = out_clk;
  end

  // SPI host, mode 0

  int       spi_transfers;

  // where a transfer meets an rst_n pulse
  localparam int RESET_NONE = 0;
  localparam int RESET_BEFORE_CS = 1;
  localparam int RESET_AFTER_CS = 2;

  // A transfer of a given number of rising edges, MOSI from stream[31] on. A cut_edge above 0
  // raises spi_cs_n right after that edge. With reset_order set, rst_n falls 5 ns before or after
  // spi_cs_n and rises 5 ns after the falling edge release_edge.
  typedef struct {
    logic [31:0] stream;
    int edges;
    int cut_edge;
    bit check_miso;
    int edge24_action;
    real half;
    int reset_order;
    int release_edge;
  } spi_request_t;

  // one process runs every transfer, so callers queue and wait
  spi_request_t spi_queue[$];
  logic [15:0]  spi_results [0:255];
  int           spi_issued;
  int           spi_completed;
  event         spi_requested;
  event         spi_done;

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] data_out,
                              output logic [15:0] data_in, input int edges, input int cut_edge,
                              input bit check_miso, input int edge24_action);
    spi_request_t request;
    request.stream = {command, data_out, 8'h00};
    request.edges = edges;
    request.cut_edge = cut_edge;
    request.check_miso = check_miso;
    request.edge24_action = edge24_action;
    request.half = SPI_HALF;
    request.reset_order = RESET_NONE;
    request.release_edge = 0;
    spi_queue_transfer(request, data_in);
  endtask

  task automatic spi_queue_transfer(input spi_request_t request, output logic [15:0] data_in);
    int id;
    id = spi_issued;
    spi_issued++;
    spi_queue.push_back(request);
    ->spi_requested;
    while (spi_completed <= id)
      @(spi_done);
    data_in = spi_results[id % 256];
  endtask

  initial begin
    spi_request_t request;
    logic [15:0] data_in;
    spi_issued = 0;
    spi_completed = 0;
    spi_transfers = 0;
    forever begin
      while (spi_queue.size() == 0)
        @(spi_requested);
      request = spi_queue.pop_front();
      spi_transfer_body(request, data_in);
      spi_results[spi_completed % 256] = data_in;
      spi_completed++;
      ->spi_done;
    end
  end

  task automatic probe_miso(output logic value, output bit driven);
    logic high;
    miso_probe = 1'b1;
    #0.001;
    high = spi_miso;
    miso_probe = 1'b0;
    #0.001;
    value = spi_miso;
    miso_probe = 1'b1;
    driven = high === value;
  endtask

  task automatic spi_transfer_body(input spi_request_t request, output logic [15:0] data_in);
    logic [31:0] stream;
    logic [7:0] command;
    int edges;
    int cut_edge;
    bit check_miso;
    int edge24_action;
    real half;
    real selected;
    logic sampled;
    bit driven;
    longint picoseconds;
    stream = request.stream;
    command = stream[31:24];
    edges = request.edges;
    cut_edge = request.cut_edge;
    check_miso = request.check_miso;
    edge24_action = request.edge24_action;
    half = request.half;
    picoseconds = longint'($realtime * 1000.0 + 0.5);
    if (picoseconds % 2 == 0)
      #0.001;
    if (request.reset_order == RESET_BEFORE_CS) begin
      reset_fall();
      #5.0;
    end
    data_in = '0;
    spi_cs_n = 1'b0;
    selected = $realtime;
    spi_mosi = stream[31];
    if (request.reset_order == RESET_AFTER_CS) begin
      #5.0;
      reset_fall();
    end
    #(selected + SPI_CS_SETUP - 0.002 - $realtime);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      probe_miso(sampled, driven);
      // spi_miso_drive_check, on which the timing exception of the pad enable rests
      if (!driven)
        fail($sformatf("spi_miso not driven before rising edge %0d with spi_cs_n low",
                       edge_number));
      if (edge_number >= 17 && edge_number <= 32)
        data_in[32-edge_number] = sampled;
      else if (check_miso && sampled !== 1'b0)
        fail($sformatf("MISO %b before rising edge %0d, outside the data bits", sampled,
                       edge_number));
      spi_sclk = 1'b1;
      if (edge_number == 24 && command[7] == 1'b0 && edge24_action != EDGE24_NONE)
        on_edge24(edge24_action);
      if (edge_number == cut_edge) begin
        #1.0;
        spi_cs_n = 1'b1;
        #(half - 1.0);
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
        #(SPI_CS_HIGH - half + 1.0);
        spi_transfers++;
        return;
      end
      #(half);
      spi_sclk = 1'b0;
      spi_mosi = edge_number < 32 ? stream[31-edge_number] : 1'b0;
      if (request.reset_order != RESET_NONE && edge_number == request.release_edge) begin
        #5.0;
        rst_n = 1'b1;
        reset_done();
        #(half - 5.002);
      end else
        #(half - 0.002);
    end
    probe_miso(sampled, driven);
    if (check_miso && edges >= 32 && sampled !== 1'b0)
      fail("MISO not 0 after data bit 0");
    #0.002;
    spi_cs_n = 1'b1;
    #10.0;
    probe_miso(sampled, driven);
    if (driven)
      fail("spi_miso still driven with spi_cs_n high");
    #(SPI_CS_HIGH - 10.002);
    spi_transfers++;
  endtask

  // what a write does once its edge 24 is seen
  localparam int EDGE24_NONE = 0;
  localparam int EDGE24_SOFT_RESET = 1;
  localparam int EDGE24_BIST = 2;
  localparam int EDGE24_SOFT_RESET_CUT = 3;

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    spi_write_edges(address, value, 24, 0, EDGE24_NONE);
  endtask

  task automatic spi_write_edges(input logic [6:0] address, input logic [15:0] value,
                                 input int edges, input int cut_edge, input int edge24_action);
    logic [15:0] unused;
    spi_transfer({1'b0, address}, value, unused, edges, cut_edge, 1, edge24_action);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_transfer({1'b1, address}, 16'h0000, value, 32, 0, 1, EDGE24_NONE);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] value,
                                 input logic [15:0] mask, input string what);
    logic [15:0] read_value;
    spi_read(address, read_value);
    if ((read_value & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02x reads 0x%04x, expected 0x%04x (mask 0x%04x)", what,
                     address, read_value, value, mask));
  endtask

  // a restart that the bench has caused is counted once out_overflow has risen
  task automatic expect_restarts(input string what);
    logic [15:0] value;
    while (overflow_state == OVF_EXPECT)
      wait_core(4);
    spi_read(REG_RESTARTS, value);
    if (value !== restarts_value())
      fail($sformatf("%s: RESTARTS reads 0x%04x, expected 0x%04x", what, value, restarts_value()));
  endtask

  // bench view of chip state that polls compare with

  int  bist_done_expected;
  int  bist_fail_expected;
  int  current_step_default;
  bit  poll_busy;

  function automatic logic [15:0] status_mask();
    logic [15:0] mask;
    mask = 16'hFFC3;
    if (bist_done_expected >= 0)
      mask[ST_BIST_DONE] = 1'b1;
    if (bist_fail_expected >= 0)
      mask[ST_BIST_FAIL] = 1'b1;
    return mask;
  endfunction

  function automatic logic [15:0] status_value(input bit open, input bit clearing, input bit busy,
                                               input bit locked);
    logic [15:0] value;
    value = '0;
    value[ST_OPEN] = open;
    value[ST_CLEARING] = clearing;
    value[ST_BIST_BUSY] = busy;
    value[ST_BIST_DONE] = bist_done_expected == 1;
    value[ST_BIST_FAIL] = bist_fail_expected == 1;
    value[ST_LOCKED] = locked;
    return value;
  endfunction

  // FRAME_COUNT may count frame f from its first pair or from its end, with one choice per run
  int frame_count_lead;

  task automatic frame_count_check(input logic [15:0] value, input int seg_frame, input int f);
    if (frame_count_lead < 0 && (value == 16'(seg_frame + 1) || value == 16'(seg_frame)))
      frame_count_lead = value == 16'(seg_frame + 1) ? 1 : 0;
    if (value !== 16'(seg_frame + frame_count_lead))
      fail($sformatf("FRAME_COUNT in frame %0d reads %0d, %0d frames after the clear", f, value,
                     seg_frame));
  endtask

  // register checks in the middle of frame f of the case (seg_frame frames after the clear)
  int  poll_level;

  task automatic frame_poll(input int f, input int seg_frame);
    logic [15:0] value;
    poll_busy = 1;
    if (f + 2 < case_frames && !frame_restart(f + 2) && !frame_restart(f + 1)
        && frame_step_default(f + 2) != current_step_default) begin
      current_step_default = frame_step_default(f + 2);
      spi_write(REG_STEP_DEFAULT, 16'(current_step_default));
    end
    if (poll_level > 0) begin
      expect_register(REG_STEP, 16'(frame_step(f)), 16'hFFFF,
                      $sformatf("STEP in frame %0d", f));
      expect_register(REG_STATUS, status_value(1, 0, 0, frame_locked(f)), status_mask(),
                      $sformatf("STATUS in frame %0d", f));
      spi_read(REG_FRAME_COUNT, value);
      frame_count_check(value, seg_frame, f);
    end
    if (poll_level > 1)
      expect_register(REG_PEAK_LAG, 16'(frame_peak_lag(f)), 16'hFFFF,
                      $sformatf("PEAK_LAG in frame %0d", f));
    poll_busy = 0;
  endtask

  // sensor

  int  gap_percent;
  int  gap_max;
  int  fillers_sent;
  int  frames_sent;
  bit  sensor_cut;
  bit  sensor_halt;
  real sensor_cut_time;
  bit  filler_drive_now;
  int  hook_pair;
  int  hold_segment;
  bit  closed_burst;
  int  current_gain;
  int  current_threshold;

  typedef struct {
    bit tracked;
    int case_frame;
    int seg_frame;
    logic [31:0] offset;
    int kind;
    logic [15:0] seed;
    bit marker_missing;
    int extra_marker_pair;
    int ignored_marker_pair;
    int burst_pair;
    real burst_period;
    real closed_period;
    int action;
    int action_pair;
    real action_delay;
    bit poll;
    bit first_pair_driven;
    int aim_kind;
    int aim_group;
  } frame_plan_t;

  function automatic frame_plan_t filler_plan();
    frame_plan_t plan;
    plan.tracked = 0;
    plan.case_frame = 0;
    plan.seg_frame = 0;
    plan.offset = 32'(frames_sent) * 32'd1811;
    plan.kind = KIND_TEXTURE;
    plan.seed = 16'hF00D;
    plan.marker_missing = 0;
    plan.extra_marker_pair = -1;
    plan.ignored_marker_pair = -1;
    plan.burst_pair = -1;
    plan.burst_period = 3.0;
    plan.closed_period = 0.0;
    plan.action = CLEAR_NONE;
    plan.action_pair = -1;
    plan.action_delay = 0.0;
    plan.poll = 0;
    plan.first_pair_driven = 0;
    plan.aim_kind = CLEAR_NONE;
    plan.aim_group = 0;
    return plan;
  endfunction

  function automatic frame_plan_t case_plan(input int f, input int seg_frame);
    frame_plan_t plan;
    plan = filler_plan();
    plan.tracked = 1;
    plan.case_frame = f;
    plan.seg_frame = seg_frame;
    plan.offset = frame_offset(f);
    plan.kind = frame_kind(f);
    plan.seed = frame_seed(f);
    plan.poll = 1;
    return plan;
  endfunction

  task automatic idle_pixels(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge pix_clk);
      pix_valid = 1'b0;
      pix_frame_start = 1'b0;
      pix_data = 20'($urandom);
      sensor_tag = '0;
    end
  endtask

  // one process drives the pixel pins
  frame_plan_t sensor_queue[$];
  int          sensor_issued;
  int          sensor_completed;
  event        sensor_requested;
  event        sensor_done;
  bit          frame_in_progress;

  task automatic send_frame(input frame_plan_t plan);
    int id;
    id = sensor_issued;
    sensor_issued++;
    sensor_queue.push_back(plan);
    ->sensor_requested;
    while (sensor_completed <= id)
      @(sensor_done);
  endtask

  initial begin
    frame_plan_t plan;
    sensor_issued = 0;
    sensor_completed = 0;
    frames_sent = 0;
    fillers_sent = 0;
    frame_in_progress = 0;
    forever begin
      while (sensor_queue.size() == 0)
        @(sensor_requested);
      plan = sensor_queue.pop_front();
      frame_in_progress = 1;
      send_frame_body(plan);
      frame_in_progress = 0;
      sensor_completed++;
      ->sensor_done;
      // frames follow back to back, and the pins go idle only when no frame follows
      fork
        begin
          @(negedge pix_clk);
          if (!frame_in_progress) begin
            pix_valid = 1'b0;
            pix_frame_start = 1'b0;
            sensor_tag = '0;
          end
        end
      join_none
    end
  end

  task automatic send_frame_body(input frame_plan_t plan);
    pair_tag_t tag;
    logic [15:0] frame_generation;
    int restart_column;
    bit optional;
    bit marker_gap;
    real period_before;
    int gap;
    frames_sent++;
    if (!plan.tracked)
      fillers_sent++;
    frame_generation = generation;
    restart_column = COLUMNS;
    optional = 0;
    period_before = pix_high + pix_low;
    if (plan.closed_period > 0.0)
      set_pix_period(plan.closed_period);
    for (int pair = 0; pair < FRAME_PAIRS; pair++) begin
      if (sensor_cut && $realtime >= sensor_cut_time) begin
        sensor_cut = 0;
        if (plan.burst_pair >= 0 || plan.closed_period > 0.0)
          set_pix_period(period_before);
        return;
      end

      // gaps. The last cycle of one may carry a frame start that pix_valid low voids.
      gap = 0;
      if (gap_percent > 0 && pair > 0 && int'($urandom_range(99)) < gap_percent)
        gap = int'($urandom_range(gap_max, 1));
      marker_gap = pair == plan.ignored_marker_pair || (pair == 0 && plan.marker_missing);
      if (marker_gap && gap < 2)
        gap = 2;
      if (plan.aim_kind == CLEAR_PASS_MARKER
          && pair == PAIRS * (plan.extra_marker_pair / PAIRS) + PAIRS - 1)
        pass_marker_gap(plan.extra_marker_pair, gap);
      for (int g = 0; g < gap; g++) begin
        @(negedge pix_clk);
        pix_valid = 1'b0;
        pix_frame_start = marker_gap && g == gap - 1;
        pix_data = 20'($urandom);
        sensor_tag = '0;
      end

      if (pair == plan.burst_pair) begin
        set_pix_period(plan.burst_period);
        optional = 1;
        expect_overflow_by(400);
      end

      if (!(pair == 0 && plan.first_pair_driven))
        @(negedge pix_clk);

      // the frame ends where the pixel clock was stopped
      if (sensor_halt) begin
        sensor_halt = 0;
        pix_valid = 1'b0;
        pix_frame_start = 1'b0;
        sensor_tag = '0;
        return;
      end

      if (plan.aim_kind == CLEAR_PASS_PIN && pair == GROUP_PAIRS * (plan.aim_group + 1) + 1)
        pass_pin_start(plan.aim_group);

      if (pair == plan.action_pair) begin
        frame_action(plan);
        if (sensor_cut && $realtime >= sensor_cut_time) begin
          sensor_cut = 0;
          return;
        end
      end

      tag = '0;
      tag.restart_pair = plan.tracked
                         && (pair == plan.extra_marker_pair || (pair == 0 && plan.marker_missing));
      if (tag.restart_pair)
        restart_column = pair / PAIRS;
      tag.tracked = plan.tracked && generation == frame_generation
                    && pair / PAIRS <= restart_column;
      tag.optional = optional;
      tag.generation = generation;
      tag.case_frame = 16'(plan.case_frame);
      tag.seg_frame = 16'(plan.seg_frame);
      tag.pair = 11'(pair);
      pix_data = scene_pair(pair % PAIRS, pair / PAIRS, plan.offset, plan.kind, plan.seed);
      pix_frame_start = (pair == 0 && !plan.marker_missing) || pair == plan.extra_marker_pair;
      pix_valid = 1'b1;
      sensor_tag = tag;

      if (plan.tracked && plan.poll && pair == hook_pair) begin
        if (poll_busy)
          fail("register checks of the previous frame still running");
        fork
          frame_poll(plan.case_frame, plan.seg_frame);
        join_none
      end
    end
    if (plan.burst_pair >= 0 || plan.closed_period > 0.0)
      set_pix_period(period_before);
  endtask

  // actions taken at a given pair of a frame

  longint bist_start_edge;
  int     bist_cycles_max;
  int     bist_cycles_last;
  bit     bist_running;
  bit     bist_drain_stalled;

  task automatic frame_action(input frame_plan_t plan);
    case (plan.action)
      CLEAR_RESET: pulse_reset(plan.action_delay, 1, 0);
      CLEAR_RESET_SPI: pulse_reset(plan.action_delay, 1, 1);
      CLEAR_SOFT: begin
        closed_until = FOREVER;
        open_after = FOREVER;
        fork
          soft_reset(1, 1);
        join_none
      end
      CLEAR_BIST_PIN: bist_from_pin();
      CLEAR_BIST_SPI: begin
        closed_until = FOREVER;
        open_after = FOREVER;
        fork
          bist_from_spi();
        join_none
      end
      CLEAR_PIX_STOP: begin
        pix_hold = 1;
        bist_drain_stalled = 1;
        fork
          begin
            bist_from_spi();
            wait_core(2000);
            pix_hold = 0;
          end
        join_none
      end
      CLEAR_PIX_HALT: begin
        pix_hold = 1;
        pix_valid = 1'b0;
        pix_frame_start = 1'b0;
        sensor_tag = '0;
        sensor_cut = 1;
        sensor_cut_time = $realtime;
      end
      CLEAR_PIX_HALT_READ: begin
        hold_segment++;
        fork
          begin
            halt_after_marker_read();
            hold_segment--;
          end
        join_none
      end
      CLEAR_CS: begin
        hold_segment++;
        fork
          begin
            select_reset_checks();
            hold_segment--;
          end
        join_none
      end
      CLEAR_STOPPED, CLEAR_STOPPED_TEST: begin
        pix_valid = 1'b0;
        pix_frame_start = 1'b0;
        sensor_tag = '0;
        wait_beat_loaded();
        stopped_reset(plan.action == CLEAR_STOPPED_TEST,
                      plan.action == CLEAR_STOPPED_TEST ? "test_mode reset in a beat"
                                                        : "reset in a beat");
        hold_segment++;
        fork
          begin
            access_after_stopped_reset(plan.action == CLEAR_STOPPED_TEST
                                       ? "test_mode reset in a beat" : "reset in a beat");
            hold_segment--;
          end
        join_none
        sensor_cut = 1;
        sensor_cut_time = $realtime;
        filler_drive_now = 1;
      end
      default: ;
    endcase
  endtask

  task automatic reset_fall();
    cut_expected(core_edge - 2, 4);
    east_check_on = 0;
    overflow_state = OVF_LOW;
    bist_done_expected = 0;
    bist_fail_expected = 0;
    bist_running = 0;
    rst_n = 1'b0;
  endtask

  // rst_n low for its minimum length, with the expectations that it cuts
  task automatic apply_reset();
    reset_fall();
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reset_done();
  endtask

  // rst_n low for its minimum length, and the next pixel edge carries a frame start
  int  reset_step_default;

  task automatic pulse_reset(input real delay, input bit first_access, input bit with_transfer);
    pix_valid = 1'b0;
    pix_frame_start = 1'b0;
    sensor_tag = '0;
    if (with_transfer) begin
      fork
        spi_write(REG_GAIN, 16'h003F);
      join_none
      #(SPI_CS_SETUP + 3.5 * 2.0 * SPI_HALF);
    end
    #(delay);
    apply_reset();
    if (first_access) begin
      hold_segment++;
      fork
        begin
          first_access_after_reset();
          hold_segment--;
        end
      join_none
    end
    sensor_cut = 1;
    sensor_cut_time = $realtime;
    filler_drive_now = 1;
  endtask

  // the core leaves reset two core cycles after rst_n rises, or at once in test_mode,
  // so out_clk first rises at the third core edge, or the first
  task automatic reset_release_check();
    int first;
    first = test_mode === 1'b1 ? 1 : 3;
    if ($realtime == core_edge_time)
      return;
    for (int e = 1; e <= first; e++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (out_clk !== (e == first))
        fail($sformatf("out_clk %b after core edge %0d since rst_n rose, first rise due at edge %0d",
                       out_clk, e, first));
    end
  endtask

  task automatic reset_done();
    fork
      reset_release_check();
    join_none
    closed_until = $realtime + cycles_ns(CLEAR_CYCLES - 8);
    open_after = $realtime + cycles_ns(OPEN_CYCLES);
    overflows_expected = 0;
    markers_expected = 0;
    current_step_default = 16'h0800;
    current_gain = 16'h0010;
    current_threshold = 16'h0100;
    fork
      begin
        wait_core(4);
        east_check_on = 1;
        monitor_on = 1;
      end
    join_none
  endtask

  // the first SPI transfer starts in the first core cycle after rst_n rises
  task automatic first_access_after_reset();
    logic [15:0] value;
    spi_write(REG_STEP_DEFAULT, 16'(reset_step_default));
    current_step_default = reset_step_default;
    spi_read(REG_STATUS, value);
    if (value[ST_OPEN] !== 1'b0 || value[ST_CLEARING] !== 1'b1)
      fail($sformatf("STATUS 0x%04x right after rst_n: the port must be closed and clearing",
                     value));
    expect_register(REG_STEP_DEFAULT, 16'(reset_step_default), 16'hFFFF,
                    "STEP_DEFAULT written in the first transfer after rst_n");
    expect_register(REG_GAIN, 16'h0010, 16'hFFFF, "GAIN after rst_n");
  endtask

  // clocks stopped

  task automatic expect_outputs_reset(input bit with_out_clk, input string what);
    logic value;
    bit driven;
    if (out_data !== 8'h00 || out_line_start !== 1'b0 || out_line_valid !== 1'b0
        || out_overflow !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 1'b0 || irq !== 1'b0
        || (with_out_clk && out_clk !== 1'b0))
      fail({what, $sformatf(": out_data 0x%02x out_line_start %b out_line_valid %b out_overflow %b",
                            out_data, out_line_start, out_line_valid, out_overflow),
            $sformatf(" out_clk %b bist_done %b bist_fail %b irq %b", out_clk, bist_done,
                      bist_fail, irq)});
    if (spi_cs_n === 1'b1) begin
      probe_miso(value, driven);
      if (driven)
        fail($sformatf("%s: spi_miso driven with spi_cs_n high", what));
    end
  endtask

  // returns just after the rising core edge at which a beat is loaded
  task automatic wait_beat_loaded();
    int guard;
    guard = 0;
    do begin
      @(posedge core_clk);
      #0.1;
      guard++;
    end while (out_line_valid !== 1'b1 && guard < 64);
    if (out_line_valid !== 1'b1)
      fail("no beat on the pins to stop the clocks at");
  endtask

  // both clocks stop low after the last rising core edge, with the pins as that edge left them
  task automatic stop_clocks();
    if (core_clk !== 1'b1)
      @(posedge core_clk);
    core_hold = 1;
    pix_hold = 1;
    #(core_period + pix_high + pix_low);
  endtask

  // rst_n for its minimum length with the clocks stopped, then the first core cycles. In test_mode
  // the core leaves reset at the first edge, and test_mode falls again with the clocks stopped
  // before the SPI port is used.
  task automatic stopped_reset(input bit in_test_mode, input string what);
    stop_clocks();
    cut_expected(core_edge, 4);
    east_check_on = 0;
    overflow_state = OVF_LOW;
    bist_done_expected = 0;
    bist_fail_expected = 0;
    bist_running = 0;
    test_mode = in_test_mode;
    #(core_period);
    rst_n = 1'b0;
    #0.1;
    expect_outputs_reset(1, {what, ", rst_n low with the clocks stopped"});
    #(RESET_LENGTH - 0.1);
    rst_n = 1'b1;
    #0.1;
    expect_outputs_reset(1, {what, ", rst_n released with the clocks stopped"});
    start_after_stop(in_test_mode, what);
  endtask

  task automatic start_after_stop(input bit in_test_mode, input string what);
    #(core_period);
    core_hold = 0;
    pix_hold = in_test_mode;
    reset_done();
    @(posedge core_clk);
    @(negedge core_clk);
    expect_outputs_reset(!in_test_mode, {what, ", first core cycle after the release"});
    if (in_test_mode) begin
      wait_core(6);
      expect_outputs_reset(0, {what, ", seventh core cycle after the release"});
      stop_clocks();
      test_mode = 1'b0;
      #(core_period);
      core_hold = 0;
      pix_hold = 0;
      open_after = open_after + cycles_ns(8);
      #(SPI_CS_HIGH);
    end
  endtask

  task automatic access_after_stopped_reset(input string what);
    first_access_after_reset();
    expect_register(REG_BIST_FAIL, 16'h0000, 16'hFFFF, {what, ": BIST_FAIL"});
    expect_register(REG_STATUS, 16'h0000, 16'h001C, {what, ": STATUS BIST bits"});
    expect_register(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, {what, ": IRQ_STATUS"});
    expect_restarts({what, ": RESTARTS cleared by rst_n"});
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || irq !== 1'b0)
      fail($sformatf("%s: bist_done %b bist_fail %b irq %b", what, bist_done, bist_fail, irq));
  endtask

  task automatic soft_reset(input bit check_after, input bit cut_sensor);
    logic [15:0] value;
    closed_until = FOREVER;
    open_after = FOREVER;
    hold_segment++;
    spi_write_edges(REG_CTRL, 16'h0001, 24, 0,
                    cut_sensor ? EDGE24_SOFT_RESET_CUT : EDGE24_SOFT_RESET);
    if (check_after) begin
      spi_read(REG_STATUS, value);
      if (value[ST_OPEN] !== 1'b0 || value[ST_CLEARING] !== 1'b1 || value[ST_LOCKED] !== 1'b0)
        fail($sformatf("STATUS 0x%04x right after SOFT_RESET: expected closed and clearing",
                       value));
      expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT after SOFT_RESET");
      expect_register(REG_PEAK_LAG, 16'h0000, 16'hFFFF, "PEAK_LAG after SOFT_RESET");
      expect_register(REG_GAIN, 16'(current_gain), 16'hFFFF, "GAIN kept by SOFT_RESET");
      expect_restarts("RESTARTS kept by SOFT_RESET");
    end
    hold_segment--;
  endtask

  // spi_cs_n high resets the SPI shift logic only
  task automatic select_reset_checks();
    logic [15:0] value;
    spi_write_edges(REG_THRESHOLD, 16'h1234, 24, 20, EDGE24_NONE);
    expect_register(REG_THRESHOLD, 16'(current_threshold), 16'hFFFF,
                    "THRESHOLD after a write cut at edge 20");
    spi_transfer({1'b1, REG_ID}, 16'h0000, value, 32, 20, 0, EDGE24_NONE);
    expect_register(REG_ID, 16'h5444, 16'hFFFF, "ID right after a read cut at edge 20");
  endtask

  // BIST

  task automatic bist_started();
    bist_start_edge = core_edge;
    bist_running = 1;
    bist_done_expected = 0;
    bist_fail_expected = 0;
    closed_until = FOREVER;
    open_after = FOREVER;
    cut_expected(core_edge, 16);
    overflow_state = OVF_LOW;
    fork
      bist_watch();
    join_none
  endtask

  task automatic bist_watch();
    longint start_edge;
    bit exact;
    start_edge = bist_start_edge;
    exact = !bist_drain_stalled;
    wait_core(8);
    if (bist_running && bist_done !== 1'b0)
      fail("bist_done still high 8 cycles after a BIST start");
    while (bist_running && bist_done !== 1'b1 && core_edge - start_edge <= BIST_LIMIT + 100)
      @(posedge core_clk);
    if (!bist_running || start_edge != bist_start_edge)
      return;
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done not high %0d cycles after the start", BIST_LIMIT + 100));
      bist_running = 0;
      closed_until = $realtime;
      open_after = $realtime;
      return;
    end
    bist_cycles_last = int'(core_edge - start_edge);
    if (bist_cycles_last > bist_cycles_max)
      bist_cycles_max = bist_cycles_last;
    $display("BIST done %0d core cycles after its start", bist_cycles_last);
    if (bist_cycles_last > BIST_LIMIT)
      fail($sformatf("BIST took %0d cycles, more than %0d", bist_cycles_last, BIST_LIMIT));
    // two backgrounds of March C- plus under 64 cycles of start, drain, flush and idle
    if (exact && (bist_cycles_last <= BIST_MARCH || bist_cycles_last >= BIST_MARCH + BIST_OVERHEAD))
      fail($sformatf("BIST took %0d cycles, not %0d plus under %0d", bist_cycles_last, BIST_MARCH,
                     BIST_OVERHEAD));
    bist_running = 0;
    bist_done_expected = 1;
    closed_until = $realtime + cycles_ns(CLEAR_CYCLES - 8);
    open_after = $realtime + cycles_ns(OPEN_CYCLES);
    scan_en = 1'b0;
  endtask

  task automatic wait_bist();
    while (bist_running)
      wait_core(16);
  endtask

  task automatic bist_from_pin();
    scan_en = 1'b1;
    bist_started();
  endtask

  task automatic bist_from_spi();
    closed_until = FOREVER;
    open_after = FOREVER;
    spi_write_edges(REG_CTRL, 16'h0002, 24, 0, EDGE24_BIST);
  endtask

  real    soft_edge24_time;
  longint soft_edge24_edge;

  task automatic on_edge24(input int action);
    case (action)
      EDGE24_SOFT_RESET, EDGE24_SOFT_RESET_CUT: begin
        soft_edge24_time = $realtime;
        soft_edge24_edge = core_edge;
        cut_expected(core_edge, 16);
        overflow_state = OVF_LOW;
        closed_until = $realtime + cycles_ns(16 + CLEAR_CYCLES - 8);
        open_after = $realtime + cycles_ns(16 + OPEN_CYCLES + 40);
        bist_running = 0;
        bist_done_expected = -1;
        bist_fail_expected = -1;
        // the soft reset lasts 16 core cycles, then the next frame starts at once
        if (action == EDGE24_SOFT_RESET_CUT) begin
          sensor_cut = 1;
          sensor_cut_time = $realtime + cycles_ns(24);
        end
      end
      EDGE24_BIST: bist_started();
      default: ;
    endcase
  endtask

  // segments

  int segment_count;

  task automatic begin_segment();
    segment_count++;
    generation = generation + 1;
    have_previous = 0;
    segment_first_read = -1;
    if (overflow_state == OVF_HIGH)
      overflow_release_known = 1;
  endtask

  // keep the sensor busy with frames the chip discards until the port is surely open
  task automatic wait_port_open();
    frame_plan_t plan;
    real capture;
    forever begin
      capture = $realtime + pix_low + pix_high;
      if (port_open_at(capture) && hold_segment == 0)
        break;
      if (port_closed_at(capture) && overflow_state != OVF_EXPECT) begin
        plan = filler_plan();
        // a burst into the closed port during BIST is discarded, not an overflow
        if (closed_burst && bist_running)
          plan.closed_period = 3.0;
        plan.first_pair_driven = filler_drive_now;
        filler_drive_now = 0;
        send_frame(plan);
      end else begin
        filler_drive_now = 0;
        idle_pixels(1);
      end
    end
  endtask

  typedef struct {
    int cut_kind;
    int cut_pair;
    real cut_delay;
    int side_frame;
    int side_kind;
    int side_pair;
    int restart_kind;
  } play_options_t;

  function automatic play_options_t plain();
    play_options_t options;
    options.cut_kind = CLEAR_NONE;
    options.cut_pair = 0;
    options.cut_delay = 0.0;
    options.side_frame = -1;
    options.side_kind = CLEAR_NONE;
    options.side_pair = 0;
    options.restart_kind = CLEAR_SOFT;
    return options;
  endfunction

  function automatic play_options_t cut_by(input int kind, input int pair);
    play_options_t options;
    options = plain();
    options.cut_kind = kind;
    options.cut_pair = pair;
    return options;
  endfunction

  // frames first..last of the loaded case, each clear in the case done by restart_kind
  task automatic play_case(input int first, input int last, input play_options_t options);
    frame_plan_t plan;
    int seg_frame;
    int clears;
    seg_frame = 0;
    clears = 0;
    for (int f = first; f <= last; f++) begin
      if (f == first || frame_restart(f)) begin
        if (f != first) begin
          clear_between(options.restart_kind == CLEAR_NONE
                        ? (clears % 2 == 0 ? CLEAR_NO_MARKER : CLEAR_MARKER)
                        : options.restart_kind, f);
          clears++;
        end
        hold_segment++;
        fork
          begin
            write_segment_registers(f);
            hold_segment--;
          end
        join_none
        wait_port_open();
        begin_segment();
        seg_frame = 0;
      end
      plan = case_plan(f, seg_frame);
      if (f == last && options.cut_kind != CLEAR_NONE) begin
        plan.poll = 0;
        apply_cut(plan, options.cut_kind, options.cut_pair, options.cut_delay);
      end
      if (f == options.side_frame) begin
        plan.poll = 0;
        apply_cut(plan, options.side_kind, options.side_pair, 0.0);
      end
      send_frame(plan);
      seg_frame++;
    end
  endtask

  task automatic write_segment_registers(input int f);
    if (case_gain != current_gain) begin
      current_gain = case_gain;
      spi_write(REG_GAIN, 16'(case_gain));
    end
    if (case_threshold != current_threshold) begin
      current_threshold = case_threshold;
      spi_write(REG_THRESHOLD, 16'(case_threshold));
    end
    if (frame_step_default(f) != current_step_default) begin
      current_step_default = frame_step_default(f);
      spi_write(REG_STEP_DEFAULT, 16'(current_step_default));
    end
    expect_restarts($sformatf("before frame %0d", f));
  endtask

  task automatic apply_cut(inout frame_plan_t plan, input int kind, input int pair,
                           input real delay);
    case (kind)
      CLEAR_MARKER: plan.extra_marker_pair = pair;
      CLEAR_NO_MARKER: plan.marker_missing = 1;
      CLEAR_IGNORED_MARKER: plan.ignored_marker_pair = pair;
      CLEAR_BURST: begin
        plan.burst_pair = pair;
        plan.burst_period = 3.0;
      end
      CLEAR_FAST: begin
        plan.burst_pair = 0;
        plan.burst_period = 5.0;
      end
      CLEAR_PASS_MARKER: begin
        plan.aim_kind = kind;
        plan.extra_marker_pair = pair;
      end
      CLEAR_PASS_PIN: begin
        plan.aim_kind = kind;
        plan.aim_group = pair;
      end
      default: begin
        plan.action = kind;
        plan.action_pair = pair;
        plan.action_delay = delay;
      end
    endcase
  endtask

  // a clear between two listed frames, after the last beat of the earlier one
  task automatic clear_between(input int kind, input int f);
    frame_plan_t plan;
    wait_beats_out();
    case (kind)
      CLEAR_SOFT: soft_reset(1, 0);
      CLEAR_MARKER, CLEAR_NO_MARKER: begin
        // an unlisted frame that restarts the core before any beat of its own
        plan = filler_plan();
        plan.tracked = 1;
        plan.case_frame = f;
        plan.seg_frame = 16'hFFFF;
        generation = generation + 1;
        if (kind == CLEAR_MARKER)
          plan.extra_marker_pair = 1;
        else
          plan.marker_missing = 1;
        send_frame(plan);
      end
      default: fail("unknown clear between frames");
    endcase
  endtask

  task automatic wait_beats_out();
    int guard;
    guard = 0;
    while (expected.size() > 0 && guard < 400000) begin
      idle_pixels(1);
      guard++;
    end
    idle_pixels(4);
  endtask

  // pins idle at the end of a run, then every expected beat must have left
  task automatic drain();
    idle_pixels(2);
    wait_core(64);
    while (expected.size() > 0 && expected[0].edge_index + 16 >= core_edge)
      wait_core(1);
    wait_core(40);
    foreach (expected[i])
      if (!expected[i].optional)
        fail($sformatf("beat of column %0d of frame %0d never left", expected[i].column,
                       expected[i].case_frame));
    expected.delete();
    while (poll_busy || hold_segment != 0)
      wait_core(16);
    expect_restarts("after the last frame");
    if (line_beats != 0 && !line_may_end)
      fail($sformatf("the last line stopped after %0d beats", line_beats));
  endtask

  // power-up from the random start state, with rst_n low for its minimum length
  task automatic power_up(input int step_default);
    // an asynchronous reset acts in simulation only on an edge, so rst_n and the SPI reset
    // (rst_n low or spi_cs_n high) both fall at 1 ps, before the first clock edge
    #0.001;
    rst_n = 1'b0;
    #0.001;
    spi_cs_n = 1'b1;
    #(RESET_LENGTH - 0.001);
    rst_n = 1'b1;
    reset_done();
    reset_step_default = step_default;
    filler_drive_now = 1;
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE
  task automatic expect_irq(input logic [2:0] status, input logic [2:0] enable,
                            input string what);
    expect_register(REG_IRQ_STATUS, 16'(status), 16'hFFFF, {what, ": IRQ_STATUS"});
    if (irq !== ((status & enable) != 0))
      fail($sformatf("%s: irq %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", what, irq, status,
                     enable));
  endtask

  task automatic expect_lines(input int count);
    if (lines_done != count)
      fail($sformatf("%0d complete lines left the chip, %0d expected", lines_done, count));
  endtask

  // runs

  task automatic run_workload();
    $display("workload: pix_clk 10.0 ns, core_clk %0.3f ns, SPI 50 ns, case workload (texture at",
             core_period);
    $display("workload: 0.5 rows per frame); every beat against the model and its read edge,");
    $display("workload: STEP, STATUS, FRAME_COUNT and PEAK_LAG in every frame, the lock and irq");
    set_pix_period(10.0);
    load_case("workload");
    power_up(frame_step_default(0));
    first_access_after_reset();
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    poll_level = 2;
    play_case(0, case_frames - 1, plain());
    drain();
    expect_irq(3'b100, 3'b100, "after the lock");
    spi_write(REG_IRQ_STATUS, 16'h0004);
    expect_irq(3'b000, 3'b100, "after clearing the lock event");
    expect_lines(case_lines);
    $display("FIGURE cycles %0d", core_edge);
  endtask

  task automatic run_throughput();
    real spacing;
    $display("throughput: frames back to back at pix_clk 9.75 ns, STEP_DEFAULT 4096, case");
    $display("throughput: throughput; every line against the model, no overflow, mean spacing");
    $display("throughput: of out_line_start over the finished lines");
    set_pix_period(9.75);
    load_case("throughput");
    power_up(frame_step_default(0));
    first_access_after_reset();
    poll_level = 1;
    play_case(0, case_frames - 1, plain());
    drain();
    expect_lines(case_lines);
    if (lines_done < 8 || line_start_edges.size() < 2)
      fail("fewer than eight lines to measure");
    else begin
      spacing = real'(line_start_edges[line_start_edges.size()-1] - line_start_edges[0])
                / real'(line_start_edges.size() - 1);
      $display("throughput: %0d lines, out_line_start every %0.2f core cycles",
               line_start_edges.size(), spacing);
      $display("FIGURE frame_cycles %0d", $rtoi(spacing + 0.5));
      if (spacing > 1150.0)
        fail($sformatf("a frame takes %0.2f core cycles, more than 1150", spacing));
    end
  endtask

  task automatic run_latency();
    $display("latency: pix_clk at the core period with rising edges mid-cycle, random gaps,");
    $display("latency: case latency (STEP_DEFAULT 4096, 2048, a ramp, then 615); every beat");
    $display("latency: must leave 12 core cycles after the FIFO read of its column's last pair;");
    $display("latency: a misplaced frame start in the last frame mutes the beats right after it");
    pix_follow = 1;
    gap_percent = 3;
    gap_max = 6;
    load_case("latency");
    power_up(frame_step_default(0));
    first_access_after_reset();
    poll_level = 1;
    // a frame start on pair 1 of column 60 of the last frame ends its line there
    play_case(0, case_frames - 1, cut_by(CLEAR_MARKER, 8 * 60 + 1));
    drain();
    expect_lines(case_lines - 1);
    if (beats_checked == 0)
      fail("no beat to measure");
    else begin
      $display("latency: %0d beats, %0d to %0d core cycles after the read of the last pair",
               beats_checked, latency_min, latency_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail("beats leave at different latencies");
    end
  endtask

  task automatic bist_result_checks(input logic [8:0] flags, input string what);
    expect_register(REG_BIST_FAIL, 16'(flags), 16'hFFFF, {what, ": BIST_FAIL"});
    expect_restarts({what, ": RESTARTS kept by BIST"});
    expect_register(REG_STATUS, status_value(0, 0, 0, 0) | 16'h0008 | (flags != 0 ? 16'h0010 : 0),
                    16'h001C, {what, ": STATUS"});
    if (bist_done !== 1'b1 || bist_fail !== (flags != 0))
      fail($sformatf("%s: bist_done %b bist_fail %b", what, bist_done, bist_fail));
  endtask

  // checks while the sensor keeps sending during BIST
  task automatic bist_traffic_checks(input bit restart_request, input string what);
    int first_cycles;
    wait_core(1500);
    expect_register(REG_STATUS, 16'h0004, 16'h001F, {what, ": STATUS while BIST runs"});
    if (restart_request) begin
      // a second BIST_START while BIST runs is ignored
      first_cycles = bist_cycles_last;
      spi_write(REG_CTRL, 16'h0002);
    end
    wait_bist();
    if (restart_request && (bist_cycles_last < first_cycles - 8
                            || bist_cycles_last > first_cycles + 8))
      fail($sformatf("BIST took %0d cycles after a second BIST_START, %0d before",
                     bist_cycles_last, first_cycles));
    bist_result_checks(9'h000, what);
    expect_irq(3'b001, 3'b001, {what, ": BIST done event"});
    spi_write(REG_IRQ_STATUS, 16'h0001);
    expect_irq(3'b000, 3'b001, {what, ": after clearing the BIST event"});
    hold_segment--;
  endtask

  task automatic run_bist();
    logic [8:0] patterns [0:4];
    $display("bist: BIST from the scan_en pin and from CTRL.BIST_START in mid-traffic, lines right");
    $display("bist: after each; BIST_START while BIST runs; BIST_INVERT patterns against BIST_FAIL");
    $display("bist: and bist_fail; SOFT_RESET while BIST runs; case throughput replayed");
    patterns[0] = 9'h155;
    patterns[1] = 9'h0AA;
    patterns[2] = 9'h0CC;
    patterns[3] = 9'h0F0;
    patterns[4] = 9'h100;
    set_pix_period(10.0);
    load_case("throughput");
    power_up(frame_step_default(0));
    first_access_after_reset();
    spi_write(REG_IRQ_ENABLE, 16'h0001);
    poll_level = 1;

    // pin start while the line of frame 20 leaves
    play_case(0, 20, cut_by(CLEAR_BIST_PIN, 400));
    hold_segment++;
    fork
      bist_traffic_checks(0, "BIST from scan_en");
    join_none
    closed_burst = 1;
    play_case(0, 20, cut_by(CLEAR_BIST_SPI, 400));
    hold_segment++;
    fork
      bist_traffic_checks(1, "BIST from CTRL");
    join_none
    play_case(0, 19, plain());
    closed_burst = 0;
    drain();
    expect_lines(3 * 2);

    // each memory's fail flag
    foreach (patterns[i]) begin
      spi_write(REG_BIST_INVERT, 16'(patterns[i]));
      bist_from_spi();
      wait_bist();
      bist_result_checks(patterns[i], $sformatf("BIST_INVERT 0x%03x", patterns[i]));
      if (bist_done_expected == 1)
        bist_fail_expected = 1;
    end
    spi_write(REG_BIST_INVERT, 16'h0000);
    bist_from_spi();
    wait_bist();
    bist_result_checks(9'h000, "BIST after the inverted runs");
    bist_fail_expected = 0;

    // SOFT_RESET abandons a running BIST
    bist_from_spi();
    wait_core(3000);
    soft_reset(1, 0);
    bist_done_expected = 0;
    bist_fail_expected = 0;
    fork
      begin
        for (int i = 0; i < bist_cycles_max + 1000; i++) begin
          @(posedge core_clk);
          if (bist_done !== 1'b0) begin
            fail("bist_done rose after SOFT_RESET abandoned BIST");
            break;
          end
        end
      end
    join_none
    // the port reopens after the soft reset's clear, not after the abandoned run
    play_case(0, 2, plain());
    expect_register(REG_STATUS, 16'h0001, 16'h001F, "STATUS after SOFT_RESET during BIST");
    wait_core(bist_cycles_max);
    drain();
    $display("FIGURE bist_cycles %0d", bist_cycles_max);
  endtask

  task automatic run_reset();
    play_options_t options;
    $display("reset: from the random start state, rst_n (40 ns), SOFT_RESET and spi_cs_n each in");
    $display("reset: mid-traffic, rst_n with an SPI transfer, rst_n swept over a pixel-to-core");
    $display("reset: transfer; an SPI access and a frame start right after each; case throughput");
    set_pix_period(10.0);
    load_case("throughput");
    poll_level = 1;
    power_up(frame_step_default(0));
    hold_segment++;
    fork
      begin
        first_access_after_reset();
        hold_segment--;
      end
    join_none

    play_case(0, 20, cut_by(CLEAR_RESET, 600));
    play_case(0, 20, cut_by(CLEAR_SOFT, 300));
    options = cut_by(CLEAR_RESET_SPI, 500);
    options.side_frame = 10;
    options.side_kind = CLEAR_CS;
    options.side_pair = 300;
    // the first access after this reset reads GAIN back at its reset value
    play_case(0, 20, options);

    // rst_n from 5 to 100 ns after the capture of the last pair of column 10, through its read
    for (int k = 0; k < 20; k++) begin
      options = cut_by(CLEAR_RESET, 88);
      options.cut_delay = 5.0 * k;
      play_case(0, 2, options);
    end

    play_case(0, 19, plain());
    drain();
    expect_lines(2 * 3 + 2);
  endtask

  // one estimator case from the clear on, with the lock interrupt it must raise
  task automatic play_estimator_case(input string name, input logic [2:0] irq_expected,
                                     input string label, input logic [15:0] irq_clear);
    load_case(name);
    play_case(0, case_frames - 1, plain());
    wait_beats_out();
    expect_irq(irq_expected, 3'b100, label);
    if (irq_clear != 16'h0000)
      spi_write(REG_IRQ_STATUS, irq_clear);
    expect_lines(case_lines);
    lines_done = 0;
  endtask

  task automatic run_estimator();
    $display("estimator: cases estimator_1p0, then BIST, estimator_0p96, SOFT_RESET,");
    $display("estimator: estimator_0p15, SOFT_RESET, estimator_0p167, SOFT_RESET, no_object,");
    $display("estimator: SOFT_RESET, estimator_0p5, SOFT_RESET, estimator_0p368, SOFT_RESET,");
    $display("estimator: estimator_0p364, SOFT_RESET, sparse_after_lock;");
    $display("estimator: STEP, LOCKED and PEAK_LAG in every");
    $display("estimator: frame, no stale lock after BIST, the lock event and irq, every line");
    set_pix_period(10.0);
    poll_level = 2;
    load_case("estimator_1p0");
    power_up(frame_step_default(0));
    first_access_after_reset();
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    play_case(0, case_frames - 1, plain());
    wait_beats_out();
    expect_irq(3'b100, 3'b100, "estimator_1p0 locked");
    spi_write(REG_IRQ_STATUS, 16'h0004);
    expect_lines(case_lines);
    lines_done = 0;

    bist_from_pin();
    play_estimator_case("estimator_0p96", 3'b101, "estimator_0p96 locked after BIST", 16'h0005);

    soft_reset(1, 0);
    play_estimator_case("estimator_0p15", 3'b100, "estimator_0p15 locked", 16'h0004);

    // peaks at lags 25 to 28, in the two-apart part of the delay table
    soft_reset(1, 0);
    play_estimator_case("estimator_0p167", 3'b100, "estimator_0p167 locked", 16'h0004);

    soft_reset(1, 0);
    play_estimator_case("no_object", 3'b000, "no_object never locks", 16'h0000);

    // peaks at lags 8 and 9, then on both sides of the join of the delay table
    soft_reset(1, 0);
    play_estimator_case("estimator_0p5", 3'b100, "estimator_0p5 locked", 16'h0004);
    soft_reset(1, 0);
    play_estimator_case("estimator_0p368", 3'b100, "estimator_0p368 locked", 16'h0004);
    soft_reset(1, 0);
    play_estimator_case("estimator_0p364", 3'b100, "estimator_0p364 locked", 16'h0004);

    soft_reset(1, 0);
    load_case("sparse_after_lock");
    play_case(0, case_frames - 1, plain());
    drain();
    expect_irq(3'b100, 3'b100, "sparse_after_lock locked");
    expect_lines(case_lines);
  endtask

  task automatic run_correlator();
    play_options_t options;
    int cut_pairs [0:1];
    $display("correlator: SOFT_RESET about 50 and about 95 core cycles after the last read of frame");
    $display("correlator: 56 of estimator_1p0, while its estimate runs; flat_threshold0 and");
    $display("correlator: still_threshold0, equal correlations at every lag with THRESHOLD 0, never");
    $display("correlator: valid; lag_sweep_before and lag_sweep_after, a peak of two textured frames");
    $display("correlator: in flat ones that moves through every lag; STEP, LOCKED and PEAK_LAG in every");
    $display("correlator: frame, the lock event and irq, every line");
    cut_pairs[0] = 956;
    cut_pairs[1] = 996;
    set_pix_period(10.0);
    poll_level = 2;
    load_case("estimator_1p0");
    power_up(frame_step_default(0));
    first_access_after_reset();
    spi_write(REG_IRQ_ENABLE, 16'h0004);

    // the write starts in frame 56 and its edge 24 falls in the first columns of frame 57
    foreach (cut_pairs[i]) begin
      options = plain();
      options.side_frame = 56;
      options.side_kind = CLEAR_SOFT;
      options.side_pair = cut_pairs[i];
      play_case(0, 57, options);
      wait_beats_out();
      while (hold_segment != 0)
        wait_core(16);
    end
    lines_done = 0;
    spi_write(REG_IRQ_STATUS, 16'h0004);

    play_estimator_case("flat_threshold0", 3'b000, "flat_threshold0 never locks", 16'h0000);
    soft_reset(1, 0);
    play_estimator_case("still_threshold0", 3'b000, "still_threshold0 never locks", 16'h0000);
    soft_reset(1, 0);
    pass_restarts();
    play_estimator_case("lag_sweep_before", 3'b100, "lag_sweep_before locked", 16'h0004);
    threshold_cases();

    soft_reset(1, 0);
    load_case("lag_sweep_after");
    play_case(0, case_frames - 1, plain());
    drain();
    expect_irq(3'b100, 3'b100, "lag_sweep_after locked");
    expect_lines(case_lines);
  endtask

  task automatic check_reset_values(input bit cleared);
    logic [15:0] value;
    expect_register(REG_ID, 16'h5444, 16'hFFFF, "ID");
    expect_register(REG_CTRL, 16'h0000, 16'hFFFF, "CTRL");
    if (cleared)
      expect_register(REG_STATUS, 16'h0001, 16'hFFFF, "STATUS after the clear");
    else
      expect_register(REG_STATUS, 16'h0002, 16'hFFFF, "STATUS while clearing");
    expect_register(REG_GAIN, 16'h0010, 16'hFFFF, "GAIN");
    expect_register(REG_STEP_DEFAULT, 16'h0800, 16'hFFFF, "STEP_DEFAULT");
    spi_read(REG_STEP, value);
    if (value !== 16'h0000 && value !== 16'(clamp_step(current_step_default)))
      fail($sformatf("STEP reads 0x%04x before any frame, neither 0 nor STEP_DEFAULT", value));
    expect_register(REG_THRESHOLD, 16'h0100, 16'hFFFF, "THRESHOLD");
    expect_register(REG_PEAK_LAG, 16'h0000, 16'hFFFF, "PEAK_LAG");
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT");
    expect_register(REG_BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL");
    expect_register(REG_BIST_INVERT, 16'h0000, 16'hFFFF, "BIST_INVERT");
    expect_register(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "IRQ_STATUS");
    expect_register(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "IRQ_ENABLE");
    expect_register(REG_RESTARTS, 16'h0000, 16'hFFFF, "RESTARTS");
  endtask

  task automatic run_spi();
    logic [15:0] value;
    logic [15:0] patterns [0:3];
    logic [6:0]  rw_address [0:4];
    logic [15:0] rw_mask [0:4];
    logic [15:0] rw_reset [0:4];
    logic [6:0]  ro_address [0:5];
    $display("spi: the first transfer after rst_n, reset values, every register read and written");
    $display("spi: (read-only bits, unused addresses, W1 and W1C), back-to-back transfers, spi_cs_n");
    $display("spi: right after edge 24, cut and long transfers, MISO outside the data bits, IRQ");
    $display("spi: and irq, STEP_DEFAULT clamping (case spi_clamp), GAIN (case gain)");
    patterns[0] = 16'hFFFF;
    patterns[1] = 16'h0000;
    patterns[2] = 16'hA5A5;
    patterns[3] = 16'h5A5A;
    rw_address[0] = REG_GAIN;          rw_mask[0] = 16'h00FF; rw_reset[0] = 16'h0010;
    rw_address[1] = REG_STEP_DEFAULT;  rw_mask[1] = 16'h1FFF; rw_reset[1] = 16'h0800;
    rw_address[2] = REG_THRESHOLD;     rw_mask[2] = 16'hFFFF; rw_reset[2] = 16'h0100;
    rw_address[3] = REG_BIST_INVERT;   rw_mask[3] = 16'h01FF; rw_reset[3] = 16'h0000;
    rw_address[4] = REG_IRQ_ENABLE;    rw_mask[4] = 16'h0007; rw_reset[4] = 16'h0000;
    ro_address[0] = REG_ID;
    ro_address[1] = REG_STATUS;
    ro_address[2] = REG_STEP;
    ro_address[3] = REG_PEAK_LAG;
    ro_address[4] = REG_FRAME_COUNT;
    ro_address[5] = REG_BIST_FAIL;
    set_pix_period(10.0);

    // reset values, the first transfer right after rst_n rises
    power_up(16'h0800);
    check_reset_values(0);
    wait_core(OPEN_CYCLES);
    check_reset_values(1);
    for (int address = 16'h0E; address < 16'h80; address++)
      expect_register(7'(address), 16'h0000, 16'hFFFF, "unused address");

    // read and write
    foreach (rw_address[i])
      foreach (patterns[p]) begin
        spi_write(rw_address[i], patterns[p]);
        expect_register(rw_address[i], patterns[p] & rw_mask[i], 16'hFFFF, "read back");
      end
    foreach (rw_address[i])
      spi_write(rw_address[i], rw_reset[i]);
    foreach (ro_address[i])
      spi_write(ro_address[i], 16'hFFFF);
    spi_write(REG_CTRL, 16'hFFFC);
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    spi_write(7'h0E, 16'hFFFF);
    spi_write(7'h40, 16'hFFFF);
    spi_write(7'h7F, 16'hFFFF);
    check_reset_values(1);
    expect_register(7'h0E, 16'h0000, 16'hFFFF, "unused address after a write");
    expect_register(7'h7F, 16'h0000, 16'hFFFF, "unused address after a write");

    // transfer lengths and spi_cs_n
    spi_write_edges(REG_GAIN, 16'h0022, 40, 0, EDGE24_NONE);
    expect_register(REG_GAIN, 16'h0022, 16'hFFFF, "GAIN after a 40-edge write");
    spi_transfer({1'b1, REG_GAIN}, 16'h0000, value, 40, 0, 1, EDGE24_NONE);
    if (value !== 16'h0022)
      fail($sformatf("a 40-edge read gives 0x%04x", value));
    spi_write_edges(REG_GAIN, 16'h002A, 24, 24, EDGE24_NONE);
    expect_register(REG_GAIN, 16'h002A, 16'hFFFF, "GAIN after spi_cs_n rose right after edge 24");
    spi_write_edges(REG_GAIN, 16'h0033, 24, 23, EDGE24_NONE);
    expect_register(REG_GAIN, 16'h002A, 16'hFFFF, "GAIN after a write cut at edge 23");
    spi_write_edges(REG_GAIN, 16'h0044, 32, 0, EDGE24_NONE);
    expect_register(REG_GAIN, 16'h0044, 16'hFFFF, "GAIN after a 32-edge write");
    spi_write(REG_GAIN, 16'h0010);
    current_gain = 16'h0010;

    reset_in_transfer_checks();

    // BIST done event, masked and enabled
    bist_from_spi();
    wait_bist();
    expect_irq(3'b001, 3'b000, "BIST done with IRQ_ENABLE 0");
    spi_write(REG_IRQ_ENABLE, 16'h0001);
    expect_irq(3'b001, 3'b001, "BIST done with IRQ_ENABLE 1");
    spi_write(REG_IRQ_STATUS, 16'h0006);
    expect_irq(3'b001, 3'b001, "after writing 1 to the other IRQ_STATUS bits");
    spi_write(REG_IRQ_STATUS, 16'h0001);
    expect_irq(3'b000, 3'b001, "after clearing the BIST event");
    spi_write(REG_IRQ_ENABLE, 16'h0002);

    // clamping where STEP_DEFAULT is used, with a misplaced marker as the clear before frame 4
    load_case("spi_clamp");
    poll_level = 1;
    play_options_restart_marker();
    expect_register(REG_STEP_DEFAULT, 16'h0100, 16'hFFFF, "STEP_DEFAULT reads back as written");
    expect_irq(3'b010, 3'b010, "restart event");
    spi_write(REG_IRQ_STATUS, 16'h0002);
    expect_irq(3'b000, 3'b010, "after clearing the restart event");

    // gain
    soft_reset(1, 0);
    load_case("gain");
    play_case(0, case_frames - 1, plain());
    drain();
    expect_lines(case_lines);
  endtask

  // rst_n released inside a transfer

  localparam real SPI_SLOW_HALF = 30.0;

  // edges 1 to release_edge of a read command, then the given words from the next edge on
  function automatic logic [31:0] release_stream(input int release_edge, input logic [23:0] words);
    return ({8'h80, 24'h000000} & ~(32'hFFFF_FFFF >> release_edge))
           | ({words, 8'h00} >> release_edge);
  endfunction

  // A 32-edge transfer at 60 ns with rst_n low from 5 ns before or after spi_cs_n falls until
  // 35 ns after rising edge release_edge. The whole transfer is lost. MISO must be driven, and
  // its bits are not compared.
  task automatic reset_in_transfer(input bit reset_first, input int release_edge,
                                   input logic [31:0] stream);
    spi_request_t request;
    logic [15:0] unused;
    request.stream = stream;
    request.edges = 32;
    request.cut_edge = 0;
    request.check_miso = 0;
    request.edge24_action = EDGE24_NONE;
    request.half = SPI_SLOW_HALF;
    request.reset_order = reset_first ? RESET_BEFORE_CS : RESET_AFTER_CS;
    request.release_edge = release_edge;
    spi_queue_transfer(request, unused);
  endtask

  task automatic reset_in_transfer_checks();
    string what;
    string side;
    $display("spi: rst_n released between rising edges k and k + 1 of a read at 60 ns, k = 1 to 8,");
    $display("spi: from 5 ns before and after spi_cs_n falls, with a write of GAIN on MOSI from edge");
    $display("spi: k + 1 on, and with MOSI high after the command; no write, the next transfer works");
    for (int order = 0; order < 2; order++) begin
      side = "before";
      if (order == 1)
        side = "after";
      for (int k = 1; k <= 8; k++) begin
        what = $sformatf("rst_n from %s spi_cs_n fell to between edges %0d and %0d of a read",
                         side, k, k + 1);
        reset_in_transfer(order == 0, k,
                          release_stream(k, {8'h03, 8'h00, 8'(8'h40 + 8'h10 * order + k)}));
        expect_register(REG_GAIN, 16'h0010, 16'hFFFF, {"GAIN after ", what});
      end

      // a chip that counts from edge 2 would take this as a write of 0xFFFF to CTRL
      what = {"rst_n from ", side, " spi_cs_n fell to between edges 1 and 2, MOSI high after edge 8"};
      reset_in_transfer(order == 0, 1, {8'h80, 24'hFF_FFFF});
      expect_register(REG_STATUS, 16'h0002, 16'h001F, {"STATUS after ", what});
      expect_register(REG_GAIN, 16'h0010, 16'hFFFF, {"GAIN after ", what});
    end
    wait_core(OPEN_CYCLES);
    expect_register(REG_STATUS, 16'h0001, 16'h001F, "STATUS after the transfers cut by rst_n");
    if (bist_done !== 1'b0)
      fail("bist_done high after the transfers cut by rst_n");
  endtask

  task automatic play_options_restart_marker();
    play_options_t options;
    options = plain();
    options.restart_kind = CLEAR_MARKER;
    play_case(0, case_frames - 1, options);
    drain();
  endtask

  task automatic restart_event_checks(input string what);
    while (overflow_state != OVF_HIGH)
      wait_core(4);
    expect_irq(3'b010, 3'b010, what);
    expect_restarts(what);
    spi_write(REG_IRQ_STATUS, 16'h0002);
    hold_segment--;
  endtask

  task automatic run_overflow();
    play_options_t options;
    $display("overflow: a burst at 3 ns and a frame at 5 ns into the FIFO, a frame start in the");
    $display("overflow: middle of a column, a frame whose only marker has pix_valid low, an");
    $display("overflow: ignored marker; out_overflow, the restart event, lines after each restart;");
    $display("overflow: cases throughput (replayed) and restart");
    set_pix_period(10.0);
    load_case("throughput");
    power_up(frame_step_default(0));
    first_access_after_reset();
    spi_write(REG_IRQ_ENABLE, 16'h0002);
    poll_level = 1;

    play_case(0, 20, cut_by(CLEAR_BURST, 960));
    hold_segment++;
    fork
      restart_event_checks("burst");
    join_none
    options = cut_by(CLEAR_MARKER, 1021);
    options.side_frame = 10;
    options.side_kind = CLEAR_IGNORED_MARKER;
    options.side_pair = 517;
    play_case(0, 20, options);
    hold_segment++;
    fork
      restart_event_checks("frame start in column 127");
    join_none
    play_case(0, 2, cut_by(CLEAR_FAST, 0));
    hold_segment++;
    fork
      restart_event_checks("frame at 5 ns");
    join_none
    play_case(0, 2, cut_by(CLEAR_NO_MARKER, 0));
    hold_segment++;
    fork
      restart_event_checks("marker with pix_valid low");
    join_none
    expect_lines(4);
    lines_done = 0;

    load_case("restart");
    options = plain();
    options.restart_kind = CLEAR_NONE;
    play_case(0, case_frames - 1, options);
    drain();
    expect_lines(case_lines);

    restart_count_checks();
  endtask


  // one pair with a frame start, sent at a time when the port must still be closed
  task automatic closed_port_probe(input real at_time, input string what);
    if ($realtime > at_time)
      fail($sformatf("%s: the probe frame start comes %0.1f ns late", what, $realtime - at_time));
    else
      #(at_time - $realtime);
    @(negedge pix_clk);
    pix_valid = 1'b1;
    pix_frame_start = 1'b1;
    pix_data = 20'($urandom);
    sensor_tag = '0;
    @(negedge pix_clk);
    pix_valid = 1'b0;
    pix_frame_start = 1'b0;
  endtask

  // after a SOFT_RESET during BIST, bist_done may rise only while the write still crosses
  task automatic abandoned_bist_watch(input int cycles, input string what);
    logic previous;
    longint latest;
    latest = soft_edge24_edge + 7;
    previous = bist_done;
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      if (bist_done === 1'b1 && previous !== 1'b1 && core_edge > latest) begin
        fail($sformatf("%s: bist_done rose %0d cycles after edge 24 of SOFT_RESET", what,
                       core_edge - soft_edge24_edge));
        break;
      end
      if (bist_done !== 1'b1 && previous === 1'b1) begin
        fail($sformatf("%s: bist_done fell after SOFT_RESET", what));
        break;
      end
      previous = bist_done;
    end
    bist_done_expected = bist_done === 1'b1 ? 1 : 0;
    bist_fail_expected = 0;
  endtask

  task automatic run_bist_phases();
    frame_plan_t plan;
    int length;
    int ahead [0:5];
    real start;
    $display("bist_phases: the pixel clock stopped in mid-frame across a BIST, SOFT_RESET in the drain");
    $display("bist_phases: of a pin-started BIST with a frame start just before the port may open,");
    $display("bist_phases: SOFT_RESET 12 to 2 cycles before bist_done; case throughput replayed");
    ahead[0] = 12;
    ahead[1] = 7;
    ahead[2] = 6;
    ahead[3] = 5;
    ahead[4] = 4;
    ahead[5] = 2;
    set_pix_period(10.0);
    load_case("throughput");
    power_up(frame_step_default(0));
    first_access_after_reset();
    poll_level = 1;

    // the clock stops at pair 300 of a frame the chip takes and resumes 2000 cycles into BIST. The
    // pairs that the write side still takes then must not reach the next frame.
    wait_port_open();
    plan = filler_plan();
    plan.action = CLEAR_PIX_STOP;
    plan.action_pair = 300;
    send_frame(plan);
    wait_bist();
    bist_drain_stalled = 0;
    bist_result_checks(9'h000, "BIST with the pixel clock stopped");
    play_case(0, 2, plain());
    drain();

    // the soft reset lands about 18 cycles into the 24-cycle drain of a pin start. It cancels BIST,
    // and the port reopens no earlier than 16 + 512 cycles after the write crossed.
    hold_segment++;
    fork
      begin
        #(SPI_CS_SETUP + 23.0 * 2.0 * SPI_HALF - 18.0 * core_period);
        bist_from_pin();
      end
    join_none
    spi_write_edges(REG_CTRL, 16'h0001, 24, 0, EDGE24_SOFT_RESET);
    fork
      abandoned_bist_watch(BIST_MARCH + 2000, "SOFT_RESET in the drain");
    join_none
    closed_port_probe(soft_edge24_time + cycles_ns(2 + 16 + CLEAR_CYCLES), "SOFT_RESET in the drain");
    scan_en = 1'b0;
    expect_register(REG_STATUS, 16'h0001, 16'h001F, "STATUS after SOFT_RESET in the drain");
    hold_segment--;
    play_case(0, 2, plain());
    drain();
    wait_core(BIST_MARCH + 2000);

    // both writes start at the same phase of core_clk, so edge 24 of SOFT_RESET comes exactly
    // the given number of cycles before the edge at which bist_done rose in the first run
    @(posedge core_clk);
    #1.0;
    bist_from_spi();
    wait_bist();
    length = bist_cycles_last;
    bist_result_checks(9'h000, "BIST before the SOFT_RESET sweep");
    foreach (ahead[i]) begin
      @(posedge core_clk);
      #1.0;
      start = $realtime;
      fork
        bist_from_spi();
      join_none
      #(start + cycles_ns(length - ahead[i]) - $realtime);
      spi_write_edges(REG_CTRL, 16'h0001, 24, 0, EDGE24_SOFT_RESET);
      abandoned_bist_watch(ahead[i] + 1000,
                           $sformatf("SOFT_RESET %0d cycles before bist_done", ahead[i]));
      if (ahead[i] >= 8 && bist_done !== 1'b0)
        fail($sformatf("bist_done %b after SOFT_RESET %0d cycles before the end of BIST", bist_done,
                       ahead[i]));
    end
    bist_done_expected = -1;
    bist_fail_expected = -1;
    play_case(0, 19, plain());
    drain();
    expect_lines(2);
    $display("bist_phases: BIST of %0d cycles from an aligned BIST_START", length);
  endtask

  task automatic run_stopped_clocks();
    $display("stopped_clocks: rst_n for 40 ns with core_clk and pix_clk stopped, from the random start");
    $display("stopped_clocks: in test_mode, in a beat in func and in test_mode, and in test_mode in");
    $display("stopped_clocks: the read and write element of BIST at both phases; every output while");
    $display("stopped_clocks: rst_n is low and in the first cycles after, then the registers; case");
    $display("stopped_clocks: throughput");
    set_pix_period(10.0);
    load_case("throughput");
    poll_level = 1;

    // power-up in test_mode with both clocks stopped
    core_hold = 1;
    pix_hold = 1;
    test_mode = 1'b1;
    #0.001;
    rst_n = 1'b0;
    #0.001;
    spi_cs_n = 1'b1;
    #(RESET_LENGTH - 0.002);
    expect_outputs_reset(1, "power-up, rst_n low with the clocks stopped");
    #0.001;
    rst_n = 1'b1;
    #0.1;
    expect_outputs_reset(1, "power-up, rst_n released with the clocks stopped");
    start_after_stop(1, "power-up in test_mode");
    reset_step_default = frame_step_default(0);
    filler_drive_now = 1;
    access_after_stopped_reset("power-up in test_mode");

    play_case(0, 19, cut_by(CLEAR_STOPPED, 600));
    play_case(0, 19, cut_by(CLEAR_STOPPED_TEST, 600));
    wait_beats_out();
    while (hold_segment != 0)
      wait_core(16);

    // reads of ones alternate with writes in the third March element of the first background,
    // so one of the two stops leaves such a read in the compare pipeline
    for (int phase = 0; phase < 2; phase++) begin
      wait_core(OPEN_CYCLES);
      @(posedge core_clk);
      #1.0;
      bist_from_spi();
      while (core_edge < bist_start_edge + 2000 + phase)
        @(posedge core_clk);
      stopped_reset(1, $sformatf("test_mode reset in BIST, phase %0d", phase));
      access_after_stopped_reset($sformatf("test_mode reset in BIST, phase %0d", phase));
    end

    // bist_done, bist_fail and irq high when the clocks stop
    wait_core(OPEN_CYCLES);
    spi_write(REG_IRQ_ENABLE, 16'h0003);
    spi_write(REG_BIST_INVERT, 16'h01FF);
    bist_from_spi();
    wait_bist();
    bist_result_checks(9'h1FF, "BIST_INVERT 0x1ff before the reset");
    if (irq !== 1'b1)
      fail("BIST done with IRQ_ENABLE 1: irq 0");
    stopped_reset(0, "reset after a failing BIST");
    access_after_stopped_reset("reset after a failing BIST");

    // out_overflow high when the clocks stop
    spi_write(REG_IRQ_ENABLE, 16'h0002);
    play_case(0, 1, cut_by(CLEAR_MARKER, 9));
    while (overflow_state != OVF_HIGH)
      wait_core(4);
    if (irq !== 1'b1)
      fail("restart with IRQ_ENABLE 2: irq 0");
    expect_restarts("misplaced marker before the reset");
    stopped_reset(0, "reset with out_overflow high");
    access_after_stopped_reset("reset with out_overflow high");

    // the soft reset holds the write side until the pixel domain acknowledges, so with the
    // pixel clock stopped the clear cannot end before 512 cycles after it resumes
    wait_core(OPEN_CYCLES);
    pix_hold = 1;
    #(pix_high + pix_low);
    soft_reset(0, 0);
    while (core_edge < soft_edge24_edge + 200)
      @(posedge core_clk);
    pix_hold = 0;
    closed_until = $realtime + cycles_ns(CLEAR_CYCLES - 8);
    open_after = $realtime + cycles_ns(OPEN_CYCLES + 40);
    wait_core(380);
    expect_register(REG_STATUS, 16'h0002, 16'h0003,
                    "STATUS 380 cycles after the pixel clock resumed, stopped across SOFT_RESET");

    held_pixel_release_bist();
    halted_pixel_clears();
    play_case(0, 19, plain());
    drain();
    expect_lines(4);
  endtask

  // pixel domain release with its clock held

  // The pixel clock is held from before rst_n until the port is open. The pixel reset and the
  // port-open level then each pass two flops, so after four pixel edges the write side can only
  // have seen the open port, not acted on it, and a BIST started with the clock held again has
  // nothing on the pixel side to wait for.
  task automatic held_pixel_release_bist();
    $display("stopped_clocks: rst_n with pix_clk held, four pixel edges once the port is open, then");
    $display("stopped_clocks: BIST with pix_clk held again, which must take its usual length");
    while ($realtime < open_after || hold_segment != 0)
      wait_core(16);
    pix_hold = 1;
    #(pix_high + pix_low);
    apply_reset();
    wait_core(OPEN_CYCLES);
    expect_register(REG_STATUS, 16'h0001, 16'h001F,
                    "STATUS 540 cycles after rst_n with the pixel clock held");

    // exactly four rising pixel edges
    pix_hold = 0;
    repeat (4) @(posedge pix_clk);
    pix_hold = 1;
    wait_core(8);

    bist_from_spi();
    while (bist_running && core_edge < bist_start_edge + 2000)
      @(posedge core_clk);
    pix_hold = 0;
    wait_bist();
    if (bist_cycles_last >= BIST_MARCH + BIST_OVERHEAD)
      fail($sformatf("BIST with the pixel clock held after four edges took %0d cycles",
                     bist_cycles_last));
    bist_result_checks(9'h000, "BIST with the pixel clock held after four edges");
  endtask

  // pixel clock stopped in mid-frame across a close

  int halt_read_delay;

  // With the clock stopped after a close, the port stays closed until the pixel domain has seen
  // it. Once the clock runs, the port opens within 16 core cycles after the third rising edge,
  // long before the read below samples STATUS, and the sensor idles until the read is done.
  task automatic halted_port_checks(input logic [15:0] status, input logic [15:0] mask,
                                    input string what);
    expect_register(REG_STATUS, status, mask, {what, ": STATUS with the pixel clock stopped"});
    closed_until = $realtime;
    open_after = FOREVER;
    pix_hold = 0;
    expect_register(REG_STATUS, 16'h0001, 16'h0007, {what, ": STATUS once the pixel clock runs"});
    open_after = $realtime;
  endtask

  // SOFT_RESET or BIST_START some cycles after the clock stopped at the capture of a pair
  task automatic halted_clear(input int kind, input int delay, input string what);
    wait_core(delay);
    if (kind == CLEAR_SOFT) begin
      soft_reset(0, 0);
      wait_edge(soft_edge24_edge + 1000);
      halted_port_checks(16'h0000, 16'h0007, what);
    end else begin
      // the close waits out its limit of 256 cycles for the stopped write side
      bist_drain_stalled = 1;
      bist_from_spi();
      wait_bist();
      bist_drain_stalled = 0;
      wait_core(600);
      bist_result_checks(9'h000, what);
      halted_port_checks(16'h0008, 16'h001F, what);
    end
  endtask

  // The clock stops a given number of core cycles after the read of a misplaced marker, before
  // the pixel domain can see the close of the restart.
  task automatic halt_after_marker_read();
    longint read_edge;
    while (overflow_state != OVF_EXPECT)
      @(posedge core_clk);
    read_edge = overflow_not_before;
    wait_edge(read_edge + halt_read_delay);
    pix_hold = 1;
    sensor_halt = 1;
    #(pix_high + pix_low);
    pix_valid = 1'b0;
    pix_frame_start = 1'b0;
    sensor_tag = '0;
    while (overflow_state == OVF_EXPECT)
      wait_core(4);
    closed_until = $realtime;
    open_after = FOREVER;
    wait_edge(read_edge + 1000);
    halted_port_checks(16'h0000, 16'h0007,
                       $sformatf("pixel clock stopped %0d cycles after a marker read",
                                 halt_read_delay));
  endtask

  task automatic halted_pixel_clears();
    play_options_t options;
    int delays [0:2];
    $display("stopped_clocks: pix_clk stopped in mid-frame at the capture of a pair, then BIST_START,");
    $display("stopped_clocks: SOFT_RESET, or a marker read just before; STATUS closed while it stays");
    $display("stopped_clocks: stopped, open once it runs, and the next frames taken with no restart");
    delays[0] = 0;
    delays[1] = 2;
    delays[2] = 4;

    play_case(0, 0, cut_by(CLEAR_PIX_HALT, 300));
    halted_clear(CLEAR_BIST_SPI, 20, "BIST_START with the pixel clock stopped");
    play_case(0, 1, plain());

    foreach (delays[i]) begin
      halt_read_delay = delays[i];
      options = cut_by(CLEAR_MARKER, 8 * 40 + 3);
      options.side_frame = 0;
      options.side_kind = CLEAR_PIX_HALT_READ;
      options.side_pair = 8 * 40 + 3;
      play_case(0, 0, options);
      play_case(0, 1, plain());
    end

    play_case(0, 0, cut_by(CLEAR_PIX_HALT, 300));
    halted_clear(CLEAR_SOFT, 0, "SOFT_RESET at once with the pixel clock stopped");
    play_case(0, 1, plain());
    play_case(0, 0, cut_by(CLEAR_PIX_HALT, 301));
    halted_clear(CLEAR_SOFT, 50, "SOFT_RESET 50 cycles after the pixel clock stopped");
  endtask

  task automatic run_test_mode();
    logic [23:0] stream;
    $display("test_mode: scan_en one core cycle ahead of test_mode starts no BIST; in test_mode a");
    $display("test_mode: write on core_clk with spi_cs_n high, out_clk right after rst_n; then");
    $display("test_mode: frames of case throughput");
    set_pix_period(10.0);
    load_case("throughput");
    power_up(frame_step_default(0));
    first_access_after_reset();
    poll_level = 1;
    wait_core(OPEN_CYCLES);

    // entry into shift
    @(negedge core_clk);
    scan_en = 1'b1;
    @(negedge core_clk);
    test_mode = 1'b1;
    wait_core(6);
    @(negedge core_clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    wait_core(16);
    expect_register(REG_STATUS, 16'h0001, 16'h001F, "STATUS after scan_en and test_mode rose");
    if (bist_done !== 1'b0)
      fail("bist_done high after scan_en and test_mode rose");

    // test_mode reset and write. The shift above left the line weights undefined, so this reset
    // clears them.
    @(negedge core_clk);
    test_mode = 1'b1;
    wait_core(2);
    cut_expected(core_edge - 2, 4);
    east_check_on = 0;
    overflow_state = OVF_LOW;
    bist_done_expected = 0;
    bist_fail_expected = 0;
    @(negedge core_clk);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge core_clk);
    rst_n = 1'b1;
    reset_done();
    stream = {1'b0, REG_GAIN, 16'h005A};
    spi_mosi = stream[23];
    for (int i = 22; i >= 0; i--) begin
      @(negedge core_clk);
      spi_mosi = stream[i];
    end
    @(negedge core_clk);
    spi_mosi = 1'b0;
    wait_core(8);
    // spi_cs_n resets the shift logic again only from here, for its 50 ns
    @(negedge core_clk);
    test_mode = 1'b0;
    #(SPI_CS_HIGH);
    expect_register(REG_GAIN, 16'h005A, 16'hFFFF, "GAIN written in test_mode with spi_cs_n high");
    spi_write(REG_GAIN, 16'h0010);

    play_case(0, 19, plain());
    drain();
    expect_lines(2);
  endtask

  // estimates that the threshold compare alone rejects

  // the case data must follow the rules for a rejected estimate: with none valid, the step
  // stays STEP_DEFAULT and LOCKED and PEAK_LAG stay 0; after the last valid one, LOCKED and
  // PEAK_LAG keep their values and the step stays at E from two frames later on
  task automatic rejected_case_rules(input string name, input int held_frames);
    int last_valid;
    last_valid = -1;
    for (int f = 0; f < case_frames; f++)
      if (step_words[f][28])
        last_valid = f;
    if (held_frames == 0) begin
      if (last_valid >= 0)
        fail($sformatf("case %s: the estimate of frame %0d is valid", name, last_valid));
      for (int f = 0; f < case_frames; f++)
        if (frame_step(f) != clamp_step(frame_step_default(f)) || frame_locked(f)
            || frame_peak_lag(f) != 0)
          fail($sformatf("case %s: frame %0d has step %0d, LOCKED %b, PEAK_LAG %0d with no lock",
                         name, f, frame_step(f), frame_locked(f), frame_peak_lag(f)));
    end else if (last_valid < 0 || case_frames - 1 - last_valid < held_frames) begin
      fail($sformatf("case %s: fewer than %0d rejected estimates after a valid one", name,
                     held_frames));
    end else begin
      for (int f = last_valid + 1; f < case_frames; f++) begin
        if (!frame_locked(f) || frame_peak_lag(f) == 0
            || frame_peak_lag(f) != frame_peak_lag(last_valid + 1))
          fail($sformatf("case %s: frame %0d has LOCKED %b and PEAK_LAG %0d after the last lock",
                         name, f, frame_locked(f), frame_peak_lag(f)));
        if (f > last_valid + 2 && frame_step(f) != frame_step(last_valid + 2))
          fail($sformatf("case %s: step %0d in frame %0d, held at %0d", name, frame_step(f), f,
                         frame_step(last_valid + 2)));
      end
      // a held step equal to the default would not tell holding from a return to the default
      if (frame_step(last_valid + 2) == clamp_step(frame_step_default(last_valid + 2)))
        fail($sformatf("case %s: the held step is STEP_DEFAULT", name));
    end
  endtask

  task automatic threshold_cases();
    $display("correlator: sweep_at_threshold, peaks at and under THRESHOLD at lags 1 to 16, never");
    $display("correlator: valid; held_below_threshold, peaks under THRESHOLD after a lock, with");
    $display("correlator: STEP, LOCKED and PEAK_LAG held; the lock event and irq after each");
    soft_reset(1, 0);
    play_estimator_case("sweep_at_threshold", 3'b000, "sweep_at_threshold never locks", 16'h0000);
    rejected_case_rules("sweep_at_threshold", 0);
    soft_reset(1, 0);
    play_estimator_case("held_below_threshold", 3'b100, "held_below_threshold locked once",
                        16'h0004);
    rejected_case_rules("held_below_threshold", 12);
  endtask


  // restarts in the accumulate cycle of a history pass

  // On release 3.0 the products of the history pass of group g are accumulated 19 cycles after
  // the read of its row 12 in column 4g + 3 (pair 6), and a restart reaches the datapath two
  // cycles after the read of a misplaced marker and four after a rising scan_en.
  localparam int PASS_ACCUMULATE = 19;
  localparam int MARKER_TO_RESTART = 2;
  localparam int PIN_TO_RESTART = 4;

  longint pin_start_edge;

  // the start edge of the column whose pair 7 is written at the pixel edge periods_ahead + 1
  // periods after the next rising one, by the rule of Input timing
  function automatic longint column_start_ahead(input int periods_ahead, input longint previous);
    real written;
    longint start;
    written = $realtime + pix_low + real'(periods_ahead + 1) * (pix_high + pix_low);
    start = core_edge + longint'($floor((written - core_edge_time) / core_period)) + 3;
    if (start < previous + PAIRS)
      start = previous + PAIRS;
    if (int'(start % 2) != rise_parity)
      start = start + 1;
    return start;
  endfunction

  // Called before the last pair of the marker's column is sent. The gap before that pair places
  // the column's start so that the marker is read MARKER_TO_RESTART cycles before the accumulate
  // cycle of the last pass before it. Only an odd pair of the two columns after a pass's group
  // can meet it, since every column starts on the same parity.
  task automatic pass_marker_gap(input int marker, output int gap);
    int column;
    int last;
    longint read_edge;
    column = marker / PAIRS;
    last = 4 * ((column - 4) / 4) + 3;
    read_edge = column_start_edge[last] + 6 + PASS_ACCUMULATE - MARKER_TO_RESTART;
    if (last >= 7 && column <= last + 2)
      for (gap = 0; gap < 40; gap++)
        if (column_start_ahead(gap + 1, column_start_edge[column - 1]) + marker % PAIRS == read_edge)
          return;
    fail($sformatf("no gap puts the read of pair %0d in the accumulate cycle of a pass", marker));
    gap = 0;
  endtask

  // called at pair 1 of the column after the group's last, once that column's start is known
  task automatic pass_pin_start(input int group);
    pin_start_edge = column_start_edge[4 * group + 3] + 6 + PASS_ACCUMULATE - PIN_TO_RESTART;
    fork
      begin
        wait_edge(pin_start_edge);
        #0.9;
        bist_from_pin();
      end
    join_none
  endtask

  task automatic pass_restarts();
    int marker_pairs [0:4];
    int pin_groups [0:2];
    $display("correlator: misplaced markers on pairs 45 and 111, and on pairs 75, 77, 109, 807 and 1001");
    $display("correlator: with a gap before the column's last pair that puts their read in the");
    $display("correlator: accumulate cycle of a history pass; scan_en rising in that cycle of three");
    $display("correlator: passes; the restart and BIST events, then lag_sweep_before");
    marker_pairs[0] = 75;
    marker_pairs[1] = 77;
    marker_pairs[2] = 109;
    marker_pairs[3] = 807;
    marker_pairs[4] = 1001;
    pin_groups[0] = 2;
    pin_groups[1] = 11;
    pin_groups[2] = 29;
    load_case("lag_sweep_before");

    // Group 0 has no pass, and column 13 cannot start 16 cycles after column 11 at the sensor's
    // rate, so these two meet no accumulate cycle.
    play_case(0, 0, cut_by(CLEAR_MARKER, 45));
    play_case(0, 0, cut_by(CLEAR_MARKER, 111));
    foreach (marker_pairs[i])
      play_case(0, 0, cut_by(CLEAR_PASS_MARKER, marker_pairs[i]));
    expect_restarts("after the markers in history passes");

    foreach (pin_groups[i]) begin
      play_case(0, 0, cut_by(CLEAR_PASS_PIN, pin_groups[i]));
      wait_bist();
      bist_result_checks(9'h000, $sformatf("BIST started in the pass of group %0d", pin_groups[i]));
    end
    expect_irq(3'b011, 3'b100, "after the restarts and BIST runs in history passes");
    spi_write(REG_IRQ_STATUS, 16'h0003);
  endtask

  // restarts provoked from the pins, one at a time

  localparam int TRIAL_WINDOW = 400;
  localparam int MARKER_PAIRS = 12;
  localparam int BURST_PAIRS = 120;
  // edge 8 of a read comes 800 ns, about 92 core cycles, before edge 24 of a write started together
  localparam int READ_AHEAD = 92;

  int          trial_lead;
  int          trial_irq_edge;
  longint      trial_restart_edge;
  logic [15:0] trial_read;

  function automatic string cause_name(input int cause);
    case (cause)
      CAUSE_OVERFLOW: return "overflow";
      CAUSE_MARKER: return "misplaced marker";
      CAUSE_BOTH: return "overflow and misplaced marker";
      default: return "no restart";
    endcase
  endfunction

  // pairs on consecutive pixel edges from a frame start, with misplaced markers on pairs
  // marker_first to marker_last
  task automatic send_burst(input int pairs, input int marker_first, input int marker_last);
    for (int pair = 0; pair < pairs; pair++) begin
      @(negedge pix_clk);
      pix_data = 20'($urandom);
      pix_frame_start = pair == 0 || (pair >= marker_first && pair <= marker_last);
      pix_valid = 1'b1;
      sensor_tag = '0;
    end
    @(negedge pix_clk);
    pix_valid = 1'b0;
    pix_frame_start = 1'b0;
  endtask

  // One burst and at most one SPI transfer, both placed in core edges after a reference edge at
  // which out_clk rises. The burst starts trial_lead edges after it, the transfer access_at edges
  // after it. The pixel clock runs at half the core period from core edges for the burst, so a
  // trial repeats its edges exactly. irq, with IRQ_ENABLE bit 1 set and IRQ_STATUS clear, gives the
  // edge of the restart.
  task automatic restart_trial(input int pairs, input int marker_first, input int marker_last,
                               input logic [6:0] address, input bit read, input logic [15:0] value,
                               input int access_at);
    longint reference;
    real reference_time;
    @(posedge out_clk);
    reference = core_edge;
    reference_time = core_edge_time;
    trial_irq_edge = -1;
    trial_read = 'x;
    overflow_state = OVF_OWN;
    pix_twice = 1;
    fork
      begin
        if (pairs > 0) begin
          #(reference_time + cycles_ns(trial_lead) - $realtime);
          send_burst(pairs, marker_first, marker_last);
        end
      end
      begin
        if (access_at >= 0) begin
          #(reference_time + cycles_ns(access_at) + 0.001 - $realtime);
          if (read)
            spi_read(address, trial_read);
          else
            spi_write(address, value);
        end
      end
      begin
        while (trial_irq_edge < 0 && core_edge < reference + trial_lead + TRIAL_WINDOW) begin
          @(negedge core_clk);
          if (irq === 1'b1)
            trial_irq_edge = int'(core_edge - reference);
        end
      end
    join
    pix_twice = 0;
    trial_restart_edge = trial_irq_edge >= 0 ? reference + trial_irq_edge : core_edge;
  endtask

  task automatic marker_trial(input int access_kind, input logic [15:0] value, input int access_at);
    restart_trial(MARKER_PAIRS, 1, 1, access_kind == 2 ? REG_IRQ_ENABLE : REG_RESTARTS,
                  access_kind == 1, value, access_at);
  endtask

  task automatic burst_trial(input int marker, input int access_kind, input logic [15:0] value,
                             input int access_at);
    restart_trial(BURST_PAIRS, marker, marker, access_kind == 2 ? REG_IRQ_ENABLE : REG_RESTARTS,
                  access_kind == 1, value, access_at);
  endtask

  task automatic cause_trial(input int cause, input int marker, input int access_kind,
                             input logic [15:0] value, input int access_at);
    if (cause == CAUSE_MARKER)
      marker_trial(access_kind, value, access_at);
    else
      burst_trial(cause == CAUSE_BOTH ? marker : -1, access_kind, value, access_at);
  endtask

  // the restart's clear: out_overflow high, IRQ_STATUS bit 1 cleared, RESTARTS read, and the port
  // surely open before the next trial
  task automatic trial_settle(input string what);
    if (trial_irq_edge < 0)
      fail($sformatf("%s: no restart event on irq", what));
    else if (out_overflow !== 1'b1)
      fail($sformatf("%s: out_overflow low during the restart", what));
    spi_write(REG_IRQ_STATUS, 16'h0002);
    expect_restarts(what);
    while (core_edge < trial_restart_edge + OPEN_CYCLES + 8)
      @(posedge core_clk);
  endtask

  task automatic counted_trial(input int cause, input int marker, input string what);
    cause_trial(cause, marker, 0, 16'h0000, -1);
    count_restart(cause);
    trial_settle(what);
  endtask

  // a burst with a misplaced marker on the given pair, and the cause that RESTARTS shows for it
  task automatic marker_in_burst(input int marker, input int overflow_edge, output int cause);
    logic [15:0] previous;
    logic [15:0] value;
    int overflows;
    int markers;
    previous = restarts_value();
    burst_trial(marker, 0, 16'h0000, -1);
    if (trial_irq_edge < 0)
      fail($sformatf("marker on pair %0d of a burst: no restart event on irq", marker));
    spi_write(REG_IRQ_STATUS, 16'h0002);
    spi_read(REG_RESTARTS, value);
    overflows = int'(value[7:0]) - int'(previous[7:0]);
    markers = int'(value[15:8]) - int'(previous[15:8]);
    cause = overflows + 2 * markers;
    if (overflows < 0 || overflows > 1 || markers < 0 || markers > 1 || cause == 0) begin
      fail($sformatf("marker on pair %0d of a burst: RESTARTS 0x%04x after 0x%04x, not one restart",
                     marker, value, previous));
      cause = 0;
      overflows_expected = int'(value[7:0]);
      markers_expected = int'(value[15:8]);
    end else begin
      if (cause == CAUSE_MARKER ? trial_irq_edge >= overflow_edge : trial_irq_edge != overflow_edge)
        fail($sformatf("marker on pair %0d of a burst: %s restart at edge %0d, the overflow at %0d",
                       marker, cause_name(cause), trial_irq_edge, overflow_edge));
      count_restart(cause);
    end
    while (core_edge < trial_restart_edge + OPEN_CYCLES + 8)
      @(posedge core_clk);
  endtask

  // out_overflow falls once the first pair of an accepted frame is read
  task automatic overflow_release();
    send_burst(MARKER_PAIRS + 4, -1, -1);
    wait_core(48);
    if (out_overflow !== 1'b0)
      fail("out_overflow still high after the first pair of the next accepted frame was read");
    overflow_state = OVF_LOW;
  endtask

  // a RESTARTS write whose strobe comes j cycles after the count (collision is j = 0)
  task automatic clearing_sweep(input int cause, input int marker, input int restart_edge,
                                input int collision);
    logic [15:0] values [0:4];
    values[0] = 16'h0000;
    values[1] = 16'hFFFF;
    values[2] = 16'h0001;
    values[3] = 16'h8000;
    values[4] = 16'h5A5A;
    for (int j = -2; j <= 2; j++) begin
      if (overflows_expected == 0 || cause[0])
        counted_trial(CAUSE_OVERFLOW, -1, "overflow before a clearing write");
      if (markers_expected == 0 || cause[1])
        counted_trial(CAUSE_MARKER, -1, "misplaced marker before a clearing write");
      cause_trial(cause, marker, 0, values[j+2], collision + j);
      if (trial_irq_edge != restart_edge)
        fail($sformatf("%s restart at edge %0d of its trial, %0d in the first", cause_name(cause),
                       trial_irq_edge, restart_edge));
      // cleared, then counted when the write comes first or in the cycle of the count
      overflows_expected = 0;
      markers_expected = 0;
      if (j <= 0)
        count_restart(cause);
      trial_settle($sformatf("RESTARTS 0x%04x written %0d cycles from the count of a %s restart",
                             values[j+2], j, cause_name(cause)));
    end
  endtask

  // reads that sample around the count see the value before or after it, never a mix, and the
  // next read shows the count. Read j starts j - 4 cycles from the read whose edge 8 meets edge 24
  // of the write that acts in the cycle of the count, and the first read to show the count must
  // be the same for every cause.
  int read_first_after;

  task automatic read_sweep(input int cause, input int marker, input int first_read);
    logic [15:0] previous;
    bit after_seen;
    bit previous_seen;
    int first_after;
    after_seen = 0;
    previous_seen = 0;
    first_after = -1;
    for (int j = 0; j < 9; j++) begin
      previous = restarts_value();
      cause_trial(cause, marker, 1, 16'h0000, first_read + j);
      count_restart(cause);
      if (trial_read === previous && !after_seen)
        previous_seen = 1;
      else if (trial_read === restarts_value()) begin
        if (!after_seen)
          first_after = j;
        after_seen = 1;
      end else
        fail($sformatf("read %0d of RESTARTS across a %s restart gives 0x%04x, 0x%04x before it and 0x%04x after",
                       j, cause_name(cause), trial_read, previous, restarts_value()));
      trial_settle($sformatf("RESTARTS after read %0d across a %s restart", j, cause_name(cause)));
    end
    if (!previous_seen || !after_seen)
      fail($sformatf("the reads across a %s restart did not meet the count", cause_name(cause)));
    else begin
      $display("overflow: reads started from %0d edges after the reference show the %s count",
               first_read + first_after, cause_name(cause));
      if (read_first_after < 0)
        read_first_after = first_after;
      else if (first_after != read_first_after)
        fail($sformatf("read %0d is the first to show the count of a %s restart, read %0d for the first cause",
                       first_after, cause_name(cause), read_first_after));
    end
  endtask

  task automatic restart_count_checks();
    int overflow_edge;
    int marker_edge;
    int enable_delay;
    int low;
    int high;
    int middle;
    int cause;
    int both;
    $display("overflow: RESTARTS after single restarts at half the core period, a clearing write in");
    $display("overflow: the cycle of a count and next to it, reads across a count, an overflow and a");
    $display("overflow: misplaced marker in one cycle and one to two cycles apart, markers while a");
    $display("overflow: restart is under way; kept through SOFT_RESET and BIST, both fields to 255 and");
    $display("overflow: on, cleared by a write and by rst_n");
    // the clear holds back lines, which the bursts below would otherwise start
    soft_reset(1, 0);
    spi_write(REG_IRQ_STATUS, 16'h0002);
    wait_core(OPEN_CYCLES + 40);
    trial_lead = 200;
    counted_trial(CAUSE_OVERFLOW, -1, "first overflow");
    overflow_edge = trial_irq_edge;
    counted_trial(CAUSE_MARKER, -1, "first misplaced marker");
    marker_edge = trial_irq_edge;
    counted_trial(CAUSE_OVERFLOW, -1, "second overflow");
    if (trial_irq_edge != overflow_edge)
      fail($sformatf("overflow restarts at edges %0d and %0d of the same trial", overflow_edge,
                     trial_irq_edge));
    counted_trial(CAUSE_MARKER, -1, "second misplaced marker");
    if (trial_irq_edge != marker_edge)
      fail($sformatf("marker restarts at edges %0d and %0d of the same trial", marker_edge,
                     trial_irq_edge));
    $display("overflow: irq rises %0d edges into an overflow trial, %0d into a marker trial",
             overflow_edge, marker_edge);

    // an IRQ_ENABLE write, with IRQ_STATUS bit 1 set, gives the edge at which a write acts
    marker_trial(0, 16'h0000, -1);
    count_restart(CAUSE_MARKER);
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    restart_trial(0, -1, -1, REG_IRQ_ENABLE, 0, 16'h0002, 50);
    enable_delay = trial_irq_edge - 50;
    if (trial_irq_edge < 0)
      fail("no irq after IRQ_ENABLE was written with IRQ_STATUS bit 1 set");
    spi_write(REG_IRQ_STATUS, 16'h0002);
    expect_restarts("after the IRQ_ENABLE write");
    wait_core(OPEN_CYCLES);
    $display("overflow: irq rises %0d edges after the start of an IRQ_ENABLE write", enable_delay);

    // IRQ_STATUS bit 1 is set one cycle after the count, and irq follows IRQ_STATUS and
    // IRQ_ENABLE alike, so a write started at restart edge - 1 - enable_delay acts in the
    // cycle of the count
    clearing_sweep(CAUSE_MARKER, -1, marker_edge, marker_edge - 1 - enable_delay);
    clearing_sweep(CAUSE_OVERFLOW, -1, overflow_edge, overflow_edge - 1 - enable_delay);

    // the marker of a burst moves one read a pair, across the overflow
    spi_write(REG_RESTARTS, 16'h0000);
    overflows_expected = 0;
    markers_expected = 0;
    low = 1;
    high = BURST_PAIRS - 1;
    both = -1;
    marker_in_burst(low, overflow_edge, cause);
    if (cause != CAUSE_MARKER)
      fail($sformatf("marker on pair %0d of a burst: %s", low, cause_name(cause)));
    marker_in_burst(high, overflow_edge, cause);
    if (cause != CAUSE_OVERFLOW)
      fail($sformatf("marker on pair %0d of a burst: %s", high, cause_name(cause)));
    while (high - low > 1 && both < 0) begin
      middle = (low + high) / 2;
      marker_in_burst(middle, overflow_edge, cause);
      case (cause)
        CAUSE_MARKER: low = middle;
        CAUSE_OVERFLOW: high = middle;
        CAUSE_BOTH: both = middle;
        default: high = low;
      endcase
    end
    if (both < 0) begin
      fail($sformatf("no marker of a burst meets the overflow (pair %0d alone, pair %0d after it)",
                     low, high));
    end else begin
      if (trial_irq_edge != overflow_edge)
        fail($sformatf("marker on pair %0d with the overflow: restart at edge %0d, not %0d", both,
                       trial_irq_edge, overflow_edge));
      $display("overflow: the marker on pair %0d of a burst meets the overflow", both);
      // one and two cycles apart, the later event falls in the restart under way
      for (int k = -2; k <= 2; k++)
        if (k != 0) begin
          marker_in_burst(both + k, overflow_edge, cause);
          if (cause != (k < 0 ? CAUSE_MARKER : CAUSE_OVERFLOW))
            fail($sformatf("marker %0d pairs from the one that meets the overflow: %s", k,
                           cause_name(cause)));
          else if (k < 0 && trial_irq_edge != overflow_edge + k)
            fail($sformatf("marker %0d pairs from the one that meets the overflow: restart at edge %0d",
                           k, trial_irq_edge));
        end
    end
    if (both >= 0)
      clearing_sweep(CAUSE_BOTH, both, overflow_edge, overflow_edge - 1 - enable_delay);

    // three misplaced markers read in consecutive cycles
    restart_trial(MARKER_PAIRS, 1, 3, REG_RESTARTS, 0, 16'h0000, -1);
    count_restart(CAUSE_MARKER);
    trial_settle("three misplaced markers in a row");

    // reads that meet a count of each cause and of both
    read_sweep(CAUSE_MARKER, -1, marker_edge - 1 - enable_delay + READ_AHEAD - 4);
    read_sweep(CAUSE_OVERFLOW, -1, overflow_edge - 1 - enable_delay + READ_AHEAD - 4);
    if (both >= 0)
      read_sweep(CAUSE_BOTH, both, overflow_edge - 1 - enable_delay + READ_AHEAD - 4);

    // kept through SOFT_RESET and BIST
    overflow_release();
    soft_reset(1, 0);
    wait_core(OPEN_CYCLES + 40);
    bist_from_spi();
    wait_bist();
    bist_result_checks(9'h000, "BIST after restarts");
    wait_core(OPEN_CYCLES);

    // both fields stop at 255, each with the other below it. Restarts of both causes bring
    // them most of the way.
    trial_lead = 4;
    spi_write(REG_RESTARTS, 16'h0000);
    overflows_expected = 0;
    markers_expected = 0;
    for (int i = 0; i < 250; i++)
      if (both >= 0) begin
        counted_trial(CAUSE_BOTH, both, $sformatf("restart of both causes %0d in a row", i + 1));
      end else begin
        counted_trial(CAUSE_OVERFLOW, -1, $sformatf("overflow %0d in a row", i + 1));
        counted_trial(CAUSE_MARKER, -1, $sformatf("misplaced marker %0d in a row", i + 1));
      end
    for (int i = 0; i < 6; i++)
      counted_trial(CAUSE_MARKER, -1, $sformatf("misplaced marker %0d after them", i + 1));
    for (int i = 0; i < 6; i++)
      counted_trial(CAUSE_OVERFLOW, -1, $sformatf("overflow %0d after them", i + 1));
    counted_trial(both >= 0 ? CAUSE_BOTH : CAUSE_MARKER, both, "restart with both fields at 255");

    // cleared by a write of 0, then by rst_n
    spi_write(REG_RESTARTS, 16'h0000);
    overflows_expected = 0;
    markers_expected = 0;
    expect_restarts("after a write of 0 to RESTARTS");
    counted_trial(CAUSE_MARKER, -1, "misplaced marker after the clearing write");
    overflow_release();
    apply_reset();
    expect_restarts("right after rst_n");
    wait_core(OPEN_CYCLES);
    expect_restarts("after the clear of rst_n");
  endtask

  // top

  initial begin
    errors = 0;
    clocks_started = 0;
    pix_follow = 0;
    pix_twice = 0;
    pix_hold = 0;
    core_hold = 0;
    bist_drain_stalled = 0;
    soft_edge24_time = 0.0;
    soft_edge24_edge = 0;
    core_edge = 0;
    core_edge_time = 0.0;
    rise_parity = 0;
    out_clk_at_negedge = 1'b0;
    captured = 0;
    captured_tag = '0;
    sensor_tag = '0;
    generation = 16'd1;
    previous_start = 0;
    have_previous = 0;
    column_restart_pair = -1;
    segment_first_read = -1;
    columns_read = 0;
    latency_min = 1000;
    latency_max = -1000;
    beats_seen = 0;
    beats_checked = 0;
    line_may_end = 0;
    overflow_state = OVF_LOW;
    overflow_deadline = 0;
    overflow_not_before = 0;
    overflow_release_known = 0;
    closed_until = FOREVER;
    open_after = FOREVER;
    restarts_seen = 0;
    restart_cause = CAUSE_MARKER;
    overflows_expected = 0;
    markers_expected = 0;
    trial_lead = 0;
    read_first_after = -1;
    trial_irq_edge = -1;
    trial_restart_edge = 0;
    monitor_on = 0;
    east_check_on = 0;
    line_beats = 0;
    line_last_edge = 0;
    lines_done = 0;
    east_changed = 0;
    east_change_edge = 0;
    bist_done_expected = 0;
    bist_fail_expected = 0;
    current_step_default = 16'h0800;
    poll_busy = 0;
    poll_level = 1;
    frame_count_lead = -1;
    gap_percent = 0;
    gap_max = 1;
    sensor_cut = 0;
    sensor_halt = 0;
    sensor_cut_time = 0.0;
    hook_pair = 256;
    bist_start_edge = 0;
    bist_cycles_max = 0;
    bist_cycles_last = 0;
    bist_running = 0;
    filler_drive_now = 0;
    hold_segment = 0;
    closed_burst = 0;
    current_gain = 16'h0010;
    current_threshold = 16'h0100;
    reset_step_default = 16'h0800;
    segment_count = 0;
    case_frames = 0;
    case_lines = 0;

    pix_data = '0;
    pix_frame_start = 1'b0;
    pix_valid = 1'b0;
    rst_n = 1'b1;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    miso_probe = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    // core half period in whole, even picoseconds
    core_half = 2.0 * $floor(period_ns * 250.0 + 0.5) / 1000.0;
    core_period = 2.0 * core_half;
    twice_offset = (2.0 * $floor(core_half * 125.0) + 1.0) / 1000.0;
    twice_high = 2.0 * $floor(core_half * 250.0) / 1000.0;
    set_pix_period(10.0);
    // about one and a half times each run's simulated time
    case (test_name)
      "workload":   watchdog_ns = 1.3e6;
      "throughput": watchdog_ns = 0.5e6;
      "latency":    watchdog_ns = 0.9e6;
      "bist":       watchdog_ns = 2.6e6;
      "reset":      watchdog_ns = 2.0e6;
      "estimator":  watchdog_ns = 8.4e6;
      "spi":        watchdog_ns = 1.4e6;
      "overflow":   watchdog_ns = 5.2e6;
      "bist_phases": watchdog_ns = 2.0e6;
      "test_mode":  watchdog_ns = 0.6e6;
      "stopped_clocks": watchdog_ns = 2.0e6;
      "correlator": watchdog_ns = 1.0e7;
      default:      watchdog_ns = 1.0e5;
    endcase
    clocks_started = 1;
    $display("run %s, core_clk %0.3f ns", test_name, core_period);

    case (test_name)
      "workload":   run_workload();
      "throughput": run_throughput();
      "latency":    run_latency();
      "bist":       run_bist();
      "reset":      run_reset();
      "estimator":  run_estimator();
      "spi":        run_spi();
      "overflow":   run_overflow();
      "bist_phases": run_bist_phases();
      "test_mode":  run_test_mode();
      "stopped_clocks": run_stopped_clocks();
      "correlator": run_correlator();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    wait (clocks_started);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    $display("%s: %0d frames sent (%0d discarded on purpose), %0d columns read, %0d beats seen,",
             test_name, frames_sent, fillers_sent, columns_read, beats_seen);
    $display("%s: %0d beats checked, %0d complete lines", test_name, beats_checked, lines_done);
    $display("%s: %0d SPI transfers, %0d restarts seen, %0d core cycles", test_name,
             spi_transfers, restarts_seen, core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
