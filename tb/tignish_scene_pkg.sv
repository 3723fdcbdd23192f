package tignish_scene_pkg;

  localparam int ROWS = 16;
  localparam int COLUMNS = 128;
  localparam int PAIRS = 8;
  localparam int FRAME_PAIRS = COLUMNS * PAIRS;
  localparam int STEP_MIN = 615;
  localparam int STEP_MAX = 4096;

  localparam int KIND_TEXTURE = 0;
  localparam int KIND_SPARSE = 1;
  localparam int KIND_FLAT = 2;

  function automatic int clamp_step(input int value);
    if (value < STEP_MIN)
      return STEP_MIN;
    if (value > STEP_MAX)
      return STEP_MAX;
    return value;
  endfunction

  function automatic logic [31:0] scene_hash(input logic [31:0] line, input int column,
                                             input logic [15:0] seed);
    logic [31:0] h;
    h = line * 32'h9E3779B1;
    h = h ^ (32'(column) * 32'h85EBCA77);
    h = h ^ ({16'h0, seed} * 32'hC2B2AE3D);
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    h = h * 32'h846CA68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // line coordinate of a row, floor((4096 row - offset) / 4096) in 32-bit two's complement
  function automatic logic [31:0] object_line(input int row, input logic [31:0] offset);
    logic signed [31:0] difference;
    difference = signed'(32'(row * 4096) - offset);
    return 32'(difference >>> 12);
  endfunction

  function automatic logic [9:0] scene_pixel(input int row, input int column,
                                             input logic [31:0] offset, input int kind,
                                             input logic [15:0] seed);
    logic [31:0] line;
    logic [31:0] h;
    if (kind == KIND_FLAT)
      return 10'(64 + column);
    line = object_line(row, offset);
    if (kind == KIND_SPARSE && line[5:0] >= 6)
      return 10'd64;
    h = scene_hash(line, column, seed);
    return h[17:8];
  endfunction

  function automatic logic [19:0] scene_pair(input int pair, input int column,
                                             input logic [31:0] offset, input int kind,
                                             input logic [15:0] seed);
    return {scene_pixel(2 * pair + 1, column, offset, kind, seed),
            scene_pixel(2 * pair, column, offset, kind, seed)};
  endfunction

endpackage
