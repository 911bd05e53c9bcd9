// Synthetic phase-detect scene

localparam logic [31:0] SEED_FACTOR    = 32'h9E3779B1;
localparam logic [31:0] LINE_FACTOR    = 32'h85EBCA77;
localparam logic [31:0] PAIR_FACTOR    = 32'hC2B2AE3D;
localparam logic [31:0] DISPARITY_SALT = 32'h5BD1E995;
localparam int          BASE_LEVEL     = 'h4000;
localparam int          FLAT_LEVEL     = 'h8000;

function automatic logic [31:0] scene_mix(input logic [31:0] value);
  logic [31:0] v;
  v = value;
  v = v ^ (v >> 16);
  v = v * 32'h7FEB352D;
  v = v ^ (v >> 15);
  v = v * 32'h846CA68B;
  v = v ^ (v >> 16);
  return v;
endfunction

// Negative indices wrap modulo 2^32, as the model's masked arithmetic does
function automatic logic [31:0] scene_key(input logic [31:0] seed, input int a, input int b);
  logic [31:0] ua;
  logic [31:0] ub;
  ua = a;
  ub = b;
  return seed * SEED_FACTOR + ua * LINE_FACTOR + ub * PAIR_FACTOR;
endfunction

function automatic int scene_disparity(input logic [31:0] seed, input int row, input int column);
  logic [31:0] mixed;
  mixed = scene_mix(scene_key(seed, row, column) ^ DISPARITY_SALT);
  return int'(mixed >> 20) - 2048;
endfunction

// flat region code: bit 18 enable, first row, last row, first column, last column
function automatic bit scene_in_flat(input logic [31:0] flat, input int line, input int pair);
  int row;
  int column;
  if (!flat[18] || pair < 0 || pair > 1023)
    return 1'b0;
  row = line >> 3;
  column = pair >> 5;
  return row >= int'(flat[17:14]) && row <= int'(flat[13:10])
      && column >= int'(flat[9:5]) && column <= int'(flat[4:0]);
endfunction

function automatic int scene_left(input logic [31:0] seed, input logic [31:0] flat,
                                  input int line, input int pair);
  if (scene_in_flat(flat, line, pair))
    return FLAT_LEVEL;
  return BASE_LEVEL + int'(scene_mix(scene_key(seed, line, pair)) >> 20);
endfunction

function automatic int scene_right(input logic [31:0] seed, input logic [31:0] flat,
                                   input int line, input int pair);
  int shift;
  int whole;
  int fraction;
  int near;
  int far;
  if (scene_in_flat(flat, line, pair))
    return FLAT_LEVEL;
  shift = scene_disparity(seed, line >> 3, pair >> 5);
  whole = shift >>> 8;
  fraction = shift & 255;
  near = scene_left(seed, flat, line, pair - whole);
  far = scene_left(seed, flat, line, pair - whole - 1);
  return ((256 - fraction) * near + fraction * far + 128) >> 8;
endfunction

// Stream word w of a line: pairs 4w to 4w+3, left sample in the low half
function automatic logic [127:0] scene_word(input logic [31:0] seed, input logic [31:0] flat,
                                           input int line, input int word);
  logic [127:0] data;
  int pair;
  data = '0;
  for (int k = 0; k < 4; k++) begin
    pair = 4 * word + k;
    data[32*k +: 16] = 16'(scene_left(seed, flat, line, pair));
    data[32*k+16 +: 16] = 16'(scene_right(seed, flat, line, pair));
  end
  return data;
endfunction

function automatic logic [31:0] scene_line_sum(input logic [31:0] seed, input logic [31:0] flat,
                                               input int line);
  logic [31:0] sum;
  sum = '0;
  for (int pair = 0; pair < 1024; pair++)
    sum = sum + 32'(scene_left(seed, flat, line, pair)) + 32'(scene_right(seed, flat, line, pair));
  return sum;
endfunction
