`timescale 1ns/1ps

package pal_stimulus_pkg;
  import pal_model_pkg::*;

  typedef struct packed {
    logic last;
    logic [63:0] data;
  } palette_input_t;

  typedef pixel_beat_t pixel_queue_t [$];
  typedef palette_input_t palette_queue_t [$];

  localparam int STYLE_BANDS = 0;
  localparam int STYLE_STRIPES = 1;
  localparam int STYLE_TEXT = 2;
  localparam int STYLE_GRADIENT = 3;
  localparam int STYLE_NOISE = 4;
  localparam int STYLE_FULL_SCALE = 5;
  localparam int STYLE_FLAT = 6;
  localparam int STYLES = 7;

  // xorshift, so a seed gives the same content on every simulator
  class pal_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1;
      repeat (8) void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int n);
      return n <= 1 ? 0 : int'(next() % 32'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [29:0] color(int low, int high);
      return pack_pixel(range(low, high), range(low, high), range(low, high));
    endfunction
  endclass

  class pal_ctu_stimulus;
    int number;
    logic [29:0] pixel [64][64];
    int size_field [4];
    int qp_field [4];
    int entry_beats [4];
    logic [29:0] entry [4][32];

    function new(int number);
      this.number = number & 127;
      for (int u = 0; u < 4; u++) begin
        size_field[u] = 1;
        qp_field[u] = 22;
        entry_beats[u] = -1;
        for (int j = 0; j < 32; j++) entry[u][j] = '0;
      end
      for (int r = 0; r < 64; r++)
        for (int c = 0; c < 64; c++) pixel[r][c] = '0;
    endfunction

    function int size(int u);
      return (size_field[u] == 0 || size_field[u] > 32) ? 32 : size_field[u];
    endfunction

    function void put(int u, int r, int c, logic [29:0] value);
      pixel[32 * (u / 2) + r][32 * (u % 2) + c] = value;
    endfunction

    function logic [29:0] get(int u, int r, int c);
      return pixel[32 * (u / 2) + r][32 * (u % 2) + c];
    endfunction

    function logic [63:0] descriptor(int u);
      logic [63:0] d;
      d = '0;
      d[63] = 1'b1;
      d[6:0] = number[6:0];
      d[8:7] = u[1:0];
      d[14:9] = size_field[u][5:0];
      d[20:15] = qp_field[u][5:0];
      return d;
    endfunction

    function palette_queue_t palette_input(int u);
      palette_queue_t q;
      int beats;
      beats = entry_beats[u] >= 0 ? entry_beats[u] : (size(u) + 1) / 2;
      q.push_back({beats == 0, descriptor(u)});
      for (int j = 0; j < beats; j++) begin
        logic [63:0] d;
        d = '0;
        if (j < 16) begin
          d[29:0] = entry[u][2 * j];
          d[61:32] = entry[u][2 * j + 1];
        end
        q.push_back({j == beats - 1, d});
      end
      return q;
    endfunction

    function pixel_queue_t pixel_input();
      pixel_queue_t q;
      for (int b = 0; b < 1024; b++) begin
        logic [127:0] d;
        d = '0;
        d[127] = b == 0;
        d[126:120] = number[6:0];
        for (int p = 0; p < 4; p++) d[30*p +: 30] = pixel[b / 16][4 * (b % 16) + p];
        q.push_back({b == 1023, d});
      end
      return q;
    endfunction
  endclass

  // content

  function automatic logic [29:0] nudge(pal_random rng, logic [29:0] value, int amount);
    return pack_pixel(clip(component(value, 0) + rng.range(-amount, amount), 0, 1023),
                      clip(component(value, 1) + rng.range(-amount, amount), 0, 1023),
                      clip(component(value, 2) + rng.range(-amount, amount), 0, 1023));
  endfunction

  // a near twin lies one to three default-weighted steps away
  function automatic logic [29:0] twin(pal_random rng, logic [29:0] base);
    int y, cb, cr, step;
    y = component(base, 0);
    cb = component(base, 1);
    cr = component(base, 2);
    step = rng.below(5);
    case (step)
      0: y += 1;
      1: cb += 1;
      2: begin cb += 1; cr += 1; end
      3: begin y += 1; cb += 1; end
      default: cr += 2;
    endcase
    if (y > 1023) y -= 2;
    if (cb > 1023) cb -= 2;
    if (cr > 1023) cr -= 3;
    return pack_pixel(y, cb, cr);
  endfunction

  function automatic void make_palette(pal_random rng, pal_ctu_stimulus s, int u, int size, bit twins);
    s.size_field[u] = size;
    for (int j = 0; j < size; j++) begin
      if (twins && j % 2 == 1) s.entry[u][j] = twin(rng, s.entry[u][j - 1]);
      else s.entry[u][j] = rng.color(0, 1023);
    end
  endfunction

  // pick an entry, its twin now and then, with noise and rare escapes
  function automatic logic [29:0] shade(pal_random rng, pal_ctu_stimulus s, int u, int base, int twin_percent,
                                         int noise_percent, int escape_percent);
    int n, j;
    logic [29:0] value;
    n = s.size(u);
    j = base % n;
    if (rng.chance(escape_percent)) return rng.color(0, 1023);
    if (j % 2 == 0 && j + 1 < n && rng.chance(twin_percent)) j++;
    value = s.entry[u][j];
    if (rng.chance(noise_percent)) value = nudge(rng, value, 3);
    return value;
  endfunction

  function automatic void paint(pal_random rng, pal_ctu_stimulus s, int u, int style);
    int n, color, other, split, width;
    int colors [32];
    n = s.size(u);
    case (style)
      STYLE_BANDS: begin
        int r;
        r = 0;
        while (r < 32) begin
          int height;
          height = rng.range(1, 6);
          color = 2 * rng.below((n + 1) / 2);
          split = rng.range(0, 40);
          other = 2 * rng.below((n + 1) / 2);
          for (int h = 0; h < height && r < 32; h++, r++)
            for (int c = 0; c < 32; c++)
              s.put(u, r, c, shade(rng, s, u, c < split ? color : other, 30, 15, 1));
        end
      end
      STYLE_STRIPES: begin
        int c;
        c = 0;
        while (c < 32) begin
          width = rng.range(1, 6);
          color = 2 * rng.below((n + 1) / 2);
          for (int w = 0; w < width && c < 32; w++, c++) colors[c] = color;
        end
        for (int r = 0; r < 32; r++)
          for (int c2 = 0; c2 < 32; c2++) s.put(u, r, c2, shade(rng, s, u, colors[c2], 35, 15, 1));
      end
      STYLE_TEXT: begin
        int background, ink;
        background = rng.below(n);
        ink = rng.below(n);
        for (int r = 0; r < 32; r++)
          for (int c = 0; c < 32; c++) s.put(u, r, c, shade(rng, s, u, background, 20, 5, 3));
        repeat (rng.range(4, 12)) begin
          int top, left, h, w;
          top = rng.below(30);
          left = rng.below(30);
          h = rng.range(1, 6);
          w = rng.range(1, 4);
          for (int r = top; r < top + h && r < 32; r++)
            for (int c = left; c < left + w && c < 32; c++) s.put(u, r, c, shade(rng, s, u, ink, 20, 5, 0));
        end
      end
      STYLE_GRADIENT: begin
        int y0, dy, dx;
        y0 = rng.range(0, 600);
        dy = rng.range(0, 9);
        dx = rng.range(0, 9);
        for (int r = 0; r < 32; r++)
          for (int c = 0; c < 32; c++)
            s.put(u, r, c, pack_pixel(clip(y0 + dy * r + dx * c, 0, 1023), clip(y0 + dx * r, 0, 1023),
                                      clip(1023 - y0 - dy * c, 0, 1023)));
      end
      STYLE_NOISE: begin
        for (int r = 0; r < 32; r++)
          for (int c = 0; c < 32; c++) s.put(u, r, c, rng.color(0, 1023));
      end
      STYLE_FULL_SCALE: begin
        for (int r = 0; r < 32; r++)
          for (int c = 0; c < 32; c++) begin
            int pick;
            pick = rng.below(4);
            if (pick == 0) s.put(u, r, c, pack_pixel(1023, 1023, 1023));
            else if (pick == 1) s.put(u, r, c, pack_pixel(1023, rng.below(2) * 1023, 0));
            else s.put(u, r, c, shade(rng, s, u, rng.below(n), 30, 30, 2));
          end
      end
      default: begin
        for (int r = 0; r < 32; r++)
          for (int c = 0; c < 32; c++) s.put(u, r, c, shade(rng, s, u, 0, 0, 10, 2));
      end
    endcase
  endfunction

  function automatic void natural_unit(pal_random rng, pal_ctu_stimulus s, int u, int size, int qp, int style);
    make_palette(rng, s, u, size, style != STYLE_GRADIENT);
    s.qp_field[u] = qp;
    paint(rng, s, u, style);
  endfunction

  function automatic pal_ctu_stimulus random_ctu(pal_random rng, int number);
    pal_ctu_stimulus s;
    s = new(number);
    for (int u = 0; u < 4; u++) begin
      int style, size, qp;
      style = rng.below(STYLES);
      size = style == STYLE_FLAT ? 1 : (rng.chance(30) ? 32 : rng.range(1, 32));
      qp = rng.chance(20) ? rng.range(0, 3) : rng.range(0, 51);
      natural_unit(rng, s, u, size, qp, style);
    end
    return s;
  endfunction

  // every pixel far from every entry, so every position escapes
  function automatic pal_ctu_stimulus noise_ctu(pal_random rng, int number);
    pal_ctu_stimulus s;
    int qps [4];
    qps = '{4, 12, 22, 27};
    s = new(number);
    for (int u = 0; u < 4; u++) begin
      s.size_field[u] = 4;
      s.qp_field[u] = qps[u];
      for (int j = 0; j < 4; j++) s.entry[u][j] = rng.color(0, 100);
      for (int r = 0; r < 32; r++)
        for (int c = 0; c < 32; c++) s.put(u, r, c, rng.color(600, 1023));
    end
    return s;
  endfunction

  // escapes confined to rows first to first + 7, plus extra ones elsewhere
  function automatic void band_unit(pal_random rng, pal_ctu_stimulus s, int u, int first, int extra);
    s.size_field[u] = 8;
    s.qp_field[u] = 22;
    for (int j = 0; j < 8; j++) s.entry[u][j] = rng.color(0, 300);
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 32; c++)
        s.put(u, r, c, r >= first && r < first + 8 ? rng.color(800, 1023) : s.entry[u][(r / 3 + c / 5) % 8]);
    for (int k = 0; k < extra; k++) begin
      int r;
      r = rng.range(0, 23);
      if (r >= first) r += 8;
      s.put(u, r, rng.below(32), rng.color(800, 1023));
    end
  endfunction

  function automatic void clustered_unit(pal_random rng, pal_ctu_stimulus s, int u, int extra);
    band_unit(rng, s, u, 0, extra);
  endfunction

  // an entry the given weighted distance from base, largest weight first
  function automatic logic [29:0] apart(logic [29:0] base, int amount, logic [11:0] weights);
    int order [3];
    int step [3];
    order = '{0, 1, 2};
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2 - i; j++)
        if (weights[4*order[j] +: 4] < weights[4*order[j+1] +: 4]) begin
          int t;
          t = order[j];
          order[j] = order[j+1];
          order[j+1] = t;
        end
    step = '{0, 0, 0};
    foreach (order[i]) begin
      int w;
      w = int'(weights[4*order[i] +: 4]);
      if (w > 0) begin
        step[order[i]] = amount / w > 1000 ? 1000 : amount / w;
        amount -= w * step[order[i]];
      end
    end
    return pack_pixel(component(base, 0) + step[0], component(base, 1) + step[1], component(base, 2) + step[2]);
  endfunction

  function automatic int farthest(logic [11:0] weights);
    return 1000 * (int'(weights[3:0]) + int'(weights[7:4]) + int'(weights[11:8]));
  endfunction

  // entries just inside and just outside both copy limits of a base colour,
  // in a mosaic of runs and single positions that meets them from the left and from above
  function automatic void limit_unit(pal_random rng, pal_ctu_stimulus s, int u, int qp, logic [11:0] weights,
                                     int limit_left, int limit_above);
    int amounts [$];
    int limits [2];
    int n, reach;
    logic [29:0] base;
    reach = farthest(weights);
    limits = '{limit_left, limit_above};
    foreach (limits[i])
      for (int d = limits[i] - 1; d <= limits[i] + 1; d++)
        if (d >= 1 && d <= reach) amounts.push_back(d);
    amounts.push_back(1);
    while (amounts.size() < 9) amounts.push_back(rng.range(1, reach < 3000 ? reach : 3000));
    amounts = amounts.unique();

    base = rng.color(0, 20);
    n = amounts.size() + 1;
    s.size_field[u] = n;
    s.qp_field[u] = qp;
    s.entry[u][0] = base;
    foreach (amounts[i]) s.entry[u][i + 1] = apart(base, amounts[i], weights);

    for (int r = 0; r < 32; r++) begin
      int style;
      style = r == 0 ? 0 : rng.below(3);
      if (style == 0) begin
        for (int c = 0; c < 32; c++) s.put(u, r, c, rng.chance(25) ? s.entry[u][rng.range(1, n - 1)] : base);
      end else if (style == 1) begin
        int c;
        c = 0;
        while (c < 32) begin
          int width;
          logic [29:0] value;
          width = rng.range(2, 6);
          value = rng.chance(40) ? base : s.entry[u][rng.range(1, n - 1)];
          for (int w = 0; w < width && c < 32; w++, c++) s.put(u, r, c, value);
        end
      end else begin
        for (int c = 0; c < 32; c++) s.put(u, r, c, rng.chance(30) ? s.entry[u][rng.below(n)] : s.get(u, r - 1, c));
      end
    end
  endfunction

endpackage
