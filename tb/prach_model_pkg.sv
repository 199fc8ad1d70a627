package prach_model_pkg;

  localparam int SUBCARRIERS = 839;
  localparam int BRANCHES = 4;
  localparam int ZONES = 64;
  localparam int FIFO_DEPTH = 64;

  typedef struct packed {
    logic [4:0] window_reps;
    logic [5:0] windows;
    logic [4:0] shift;
    logic [9:0] zone_len;
    logic [6:0] zone_count;
    logic [31:0] threshold;
    logic [63:0] step;
  } settings_t;

  function automatic settings_t default_settings();
    settings_t s;
    s.window_reps = 5'd4;
    s.windows = 6'd1;
    s.shift = 5'd0;
    s.zone_len = 10'd13;
    s.zone_count = 7'd64;
    s.threshold = 32'd0;
    s.step = 64'd0;
    return s;
  endfunction

  function automatic logic [15:0] step_of(settings_t s, int h);
    return s.step[16*h +: 16];
  endfunction

  // phasor table
  function automatic int sine(int n);
    real value;
    value = 1024.0 * $sin(2.0 * 3.141592653589793 * n / 1024.0);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(0.5 - value);
  endfunction

  function automatic void phasor(input int phase, output int c, output int d);
    int index;
    int k;
    index = ((phase + 32) >> 6) % 1024;
    k = index & 255;
    case (index >> 8)
      0: begin c = sine(256 - k); d = sine(k); end
      1: begin c = -sine(k); d = sine(256 - k); end
      2: begin c = -sine(256 - k); d = -sine(k); end
      default: begin c = sine(k); d = -sine(256 - k); end
    endcase
  endfunction

  // three-multiplier rotation, rounded to half the input scale
  function automatic void rotate(input int a, input int b, input int c, input int d,
                                 output int re, output int im);
    int k1;
    int k2;
    int k3;
    k1 = c * (a + b);
    k2 = a * (d - c);
    k3 = b * (c + d);
    re = ((k1 - k3) + 1024) >>> 11;
    im = ((k1 + k2) + 1024) >>> 11;
  endfunction

  // branch power of one profile word
  function automatic logic [31:0] power(logic [127:0] word, int shift);
    logic [33:0] sum;
    longint i;
    longint q;
    sum = '0;
    for (int b = 0; b < BRANCHES; b++) begin
      i = longint'($signed(word[32*b +: 16]));
      q = longint'($signed(word[32*b + 16 +: 16]));
      sum = sum + 34'(i * i + q * q);
    end
    sum = sum >> shift;
    if (sum > 34'h0_FFFF_FFFF)
      return 32'hFFFF_FFFF;
    return sum[31:0];
  endfunction

  function automatic logic [31:0] add_saturate(logic [31:0] x, logic [31:0] y);
    logic [32:0] sum;
    sum = {1'b0, x} + {1'b0, y};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

endpackage
