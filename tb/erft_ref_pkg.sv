// Erft-HDR reference model

package erft_ref_pkg;

  localparam int WIDTH = 1280;
  localparam int MIN_BLANK = 16;
  localparam int LATENCY = 52;
  localparam int IDLE_CLOCKS = 64;

  typedef struct packed {
    bit             enable;
    bit [7:0]       ratio;
    bit [11:0]      sat_knee;
    bit [7:0]       sat_slope;
    bit [7:0]       motion_thresh;
    bit [7:0]       motion_gain;
    bit [15:0]      eps;
    bit [10:0]      frame_lines;
    bit [15:0][7:0] noise;
  } config_t;

  function automatic config_t config_default();
    config_t c;
    int table_reset[16] = '{2, 8, 11, 14, 16, 18, 20, 21, 23, 24, 25, 27, 28, 29, 30, 31};
    c.enable = 1;
    c.ratio = 16;
    c.sat_knee = 3584;
    c.sat_slope = 8'h20;
    c.motion_thresh = 8'h0c;
    c.motion_gain = 8'h20;
    c.eps = 16'h2000;
    c.frame_lines = 960;
    for (int k = 0; k < 16; k++) c.noise[k] = 8'(table_reset[k]);
    return c;
  endfunction

  function automatic string config_text(config_t c);
    return $sformatf("ratio %0d knee %0d slope 0x%02h thresh 0x%02h gain 0x%02h eps 0x%04h lines %0d noise0 %0d noise15 %0d",
                     c.ratio, c.sat_knee, c.sat_slope, c.motion_thresh, c.motion_gain, c.eps,
                     c.frame_lines, c.noise[0], c.noise[15]);
  endfunction

  function automatic longint floor_div(longint n, longint d);
    longint q = n / d;
    if ((n % d != 0) && ((n < 0) != (d < 0))) q -= 1;
    return q;
  endfunction

  function automatic longint clamp(longint v, longint lo, longint hi);
    return v < lo ? lo : (v > hi ? hi : v);
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  // weight unit
  function automatic int weight(int l, int s, config_t c);
    int ws, sp, d, k, f, n, n0, n1, thr, e, wm;
    ws = 255;
    if (l > int'(c.sat_knee)) ws = 255 - min_int(255, ((l - int'(c.sat_knee)) * int'(c.sat_slope)) >>> 4);
    sp = min_int(s * int'(c.ratio), 4095);
    d = l > sp ? l - sp : sp - l;
    k = l >> 8;
    f = l & 255;
    n0 = c.noise[k];
    n1 = k == 15 ? int'(c.noise[15]) : int'(c.noise[k + 1]);
    n = n0 + (((n1 - n0) * f) >>> 8);
    thr = (n * int'(c.motion_thresh)) >>> 2;
    e = d - thr;
    if (e < 0) e = 0;
    wm = 255 - min_int(255, (e * int'(c.motion_gain)) >>> 4);
    return min_int(ws, wm);
  endfunction

  function automatic int guide(int l, int s, int g);
    return (l + s) >> (13 - g);
  endfunction

  // whole frame, row-major, lines of WIDTH pixels
  class Merge;
    int g;
    int clamp_low, clamp_high;

    function new(int guide_bits);
      g = guide_bits;
    endfunction

    function automatic void run(const ref bit [11:0] lin[$], const ref bit [11:0] sin[$], input int h,
                                input config_t c, ref int result[]);
      int n = WIDTH * h;
      int guide_v[], weight_v[], slope[], offset[];
      longint mid, den_d;
      clamp_low = 0;
      clamp_high = 0;
      guide_v = new[n];
      weight_v = new[n];
      slope = new[n];
      offset = new[n];
      result = new[n];
      mid = longint'(1) << (g - 1);
      den_d = longint'(25) << (g - 4);

      // per-pixel guide and weight
      for (int i = 0; i < n; i++) begin
        guide_v[i] = guide(int'(lin[i]), int'(sin[i]), g);
        weight_v[i] = weight(int'(lin[i]), int'(sin[i]), c);
      end

      // first pass and coefficients
      for (int y = 0; y < h; y++)
        for (int x = 0; x < WIDTH; x++) begin
          longint si = 0, sii = 0, sp = 0, sip = 0;
          longint var_v, cov, den, t, m, a, num, b, mag;
          for (int j = -2; j <= 2; j++)
            for (int i = -2; i <= 2; i++) begin
              int idx = int'(clamp(y + j, 0, h - 1)) * WIDTH + int'(clamp(x + i, 0, WIDTH - 1));
              longint gi = guide_v[idx];
              longint pi = weight_v[idx];
              si += gi;
              sii += gi * gi;
              sp += pi;
              sip += gi * pi;
            end
          var_v = 25 * sii - si * si;
          cov = 25 * sip - si * sp;
          den = var_v + (longint'(c.eps) << (2 * g - 12));
          t = den == 0 ? 0 : ((longint'(1) << (g - 3)) * (cov < 0 ? -cov : cov)) / den;
          m = (t + 1) >>> 1;
          mag = cov < 0 ? -m : m;
          if (mag < -32) clamp_low++;
          if (mag > 31) clamp_high++;
          a = clamp(mag, -32, 31);
          num = (sp << (g - 4)) - a * (si - 25 * mid);
          b = clamp(floor_div(2 * num + den_d, 2 * den_d), -512, 511);
          slope[y * WIDTH + x] = int'(a);
          offset[y * WIDTH + x] = int'(b);
        end

      // second pass and blend
      for (int y = 0; y < h; y++)
        for (int x = 0; x < WIDTH; x++) begin
          longint sa = 0, sb = 0, qn, q, l, s;
          int centre = y * WIDTH + x;
          for (int j = -2; j <= 2; j++)
            for (int i = -2; i <= 2; i++) begin
              int idx = int'(clamp(y + j, 0, h - 1)) * WIDTH + int'(clamp(x + i, 0, WIDTH - 1));
              sa += slope[idx];
              sb += offset[idx];
            end
          qn = sa * (longint'(guide_v[centre]) - mid) + sb * (longint'(1) << (g - 4));
          q = clamp(floor_div(2 * qn + den_d, 2 * den_d), 0, 255);
          l = lin[centre];
          s = sin[centre];
          result[centre] = int'((q * l + (256 - q) * s * longint'(c.ratio) + 128) >>> 8);
        end
    endfunction
  endclass

  // one accepted frame, its inputs, its expected and captured outputs
  class Result;
    int value[];
  endclass

  class FrameRecord;
    int id;
    int height;
    bit ended;
    int start[$];
    bit [11:0] lin[$], sin[$];
    config_t cand[$];
    config_t forbidden[$];
    bit cand_ok[$];
    Result expect_out[$];
    int got[$];
    int got_clock[$];
    int golden[];
    bit has_golden;
    string golden_name;
    int next_x, next_y;
    int checked;
    int errors;
    int first_clock, last_clock;
    int blank;
    int clamp_low, clamp_high;
    int matched;

    function new(int number);
      id = number;
      first_clock = -1;
    endfunction

    function int pixels();
      return height * WIDTH;
    endfunction
  endclass

endpackage
