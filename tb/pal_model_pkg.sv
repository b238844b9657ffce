`timescale 1ns/1ps

package pal_model_pkg;

  localparam int INDEX_BEATS = 103;
  localparam int SENT_MAX = 256;
  localparam logic [31:0] IDENTITY_BASE = 32'h5041_4C00;

  localparam logic [7:0] ADDR_IDENTITY  = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h01;
  localparam logic [7:0] ADDR_COMMIT    = 8'h02;
  localparam logic [7:0] ADDR_WEIGHTS   = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_LAMBDA    = 8'h05;
  localparam logic [7:0] ADDR_RUN_BITS  = 8'h06;
  localparam logic [7:0] ADDR_QUANT     = 8'h08;
  localparam logic [7:0] ADDR_LEVEL     = 8'h10;

  typedef struct packed {
    logic [11:0] weights;
    logic [15:0] threshold;
    logic [15:0] lambda;
    logic [31:0] run_bits;
    logic [5:0][15:0] quant;
    logic [5:0][7:0] level;
  } reg_values_t;

  typedef struct packed {
    logic last;
    logic [127:0] data;
  } pixel_beat_t;

  typedef struct packed {
    logic last;
    logic [63:0] data;
  } palette_beat_t;

  // register bank

  function automatic reg_values_t reset_values();
    reg_values_t v;
    v.weights = 12'h112;
    v.threshold = 16'h0040;
    v.lambda = 16'h0100;
    v.run_bits = 32'h1E08_0404;
    v.quant[0] = 16'd26214;
    v.quant[1] = 16'd23302;
    v.quant[2] = 16'd20560;
    v.quant[3] = 16'd18396;
    v.quant[4] = 16'd16384;
    v.quant[5] = 16'd14564;
    v.level[0] = 8'd40;
    v.level[1] = 8'd45;
    v.level[2] = 8'd51;
    v.level[3] = 8'd57;
    v.level[4] = 8'd64;
    v.level[5] = 8'd72;
    return v;
  endfunction

  function automatic bit is_read_write(logic [7:0] addr);
    return addr inside {[8'h02:8'h06], [8'h08:8'h0D], [8'h10:8'h15]};
  endfunction

  function automatic logic [31:0] field_value(reg_values_t v, logic [7:0] addr);
    if (addr == ADDR_WEIGHTS) return {20'b0, v.weights};
    if (addr == ADDR_THRESHOLD) return {16'b0, v.threshold};
    if (addr == ADDR_LAMBDA) return {16'b0, v.lambda};
    if (addr == ADDR_RUN_BITS) return v.run_bits;
    if (addr inside {[8'h08:8'h0D]}) return {16'b0, v.quant[addr - 8'h08]};
    if (addr inside {[8'h10:8'h15]}) return {24'b0, v.level[addr - 8'h10]};
    return 32'b0;
  endfunction

  function automatic reg_values_t field_update(reg_values_t v, logic [7:0] addr, logic [31:0] data);
    if (addr == ADDR_WEIGHTS) v.weights = data[11:0];
    else if (addr == ADDR_THRESHOLD) v.threshold = data[15:0];
    else if (addr == ADDR_LAMBDA) v.lambda = data[15:0];
    else if (addr == ADDR_RUN_BITS) v.run_bits = data;
    else if (addr inside {[8'h08:8'h0D]}) v.quant[addr - 8'h08] = data[15:0];
    else if (addr inside {[8'h10:8'h15]}) v.level[addr - 8'h10] = data[7:0];
    return v;
  endfunction

  // arithmetic

  function automatic int component(logic [29:0] pixel, int k);
    return int'(pixel[10*k +: 10]);
  endfunction

  function automatic logic [29:0] pack_pixel(int y, int cb, int cr);
    logic [9:0] y10, cb10, cr10;
    y10 = y[9:0];
    cb10 = cb[9:0];
    cr10 = cr[9:0];
    return {cr10, cb10, y10};
  endfunction

  function automatic int clip(int v, int low, int high);
    return v < low ? low : (v > high ? high : v);
  endfunction

  function automatic int distance(logic [29:0] a, logic [29:0] b, logic [11:0] weights);
    int sum;
    sum = 0;
    for (int k = 0; k < 3; k++) begin
      int d;
      d = component(a, k) - component(b, k);
      if (d < 0) d = -d;
      sum += int'(weights[4*k +: 4]) * d;
    end
    return sum;
  endfunction

  function automatic int quantize(int v, int scale, int shift);
    longint q;
    q = (longint'(v) * scale + (64'd1 << (13 + shift))) >> (14 + shift);
    return q > 1023 ? 1023 : int'(q);
  endfunction

  function automatic int dequantize(int level, int scale, int shift);
    longint r;
    r = ((longint'(level) * scale << shift) + 32) >> 6;
    return r > 1023 ? 1023 : int'(r);
  endfunction

  function automatic int scaled_threshold(int threshold, int scale, int shift);
    longint t;
    t = (longint'(threshold) * scale << shift) >> 6;
    return t > 65535 ? 65535 : int'(t);
  endfunction

  function automatic int copy_limit(int lambda, int bits);
    if (bits == 0) return 0;
    if (lambda == 0) return 131071;
    return (256 * bits - 1) / lambda + 1;
  endfunction

  function automatic int scan_column(int row, int step);
    return row[0] ? 31 - step : step;
  endfunction

  // one coding unit

  class pal_unit;
    int ordinal;
    int ctu, unit, size, qp, qp_eff, shift, quant, level_scale;
    int threshold, limit_left, limit_above, run_start_bits, escape_bits;
    logic [11:0] weights;
    int entry_beats;
    logic [29:0] entry [32];

    logic [29:0] source [32][32];
    int search_index [32][32];
    int final_index [32][32];
    logic [29:0] levels [32][32];
    logic [29:0] recon [32][32];

    int escapes, sent, runs, rewrites, above_rewrites, turn_rewrites;
    longint lane_distortion, refine_distortion;
    bit unsuitable;

    logic [63:0] header;
    logic [63:0] index_beats [$];
    logic [63:0] escape_beats [$];
    logic [31:0] summary [3];

    function new(logic [63:0] descriptor, reg_values_t regs);
      int m;
      ctu = int'(descriptor[6:0]);
      unit = int'(descriptor[8:7]);
      size = int'(descriptor[14:9]);
      if (size == 0 || size > 32) size = 32;
      qp = int'(descriptor[20:15]);
      if (qp > 51) qp = 51;
      qp_eff = qp < 4 ? 4 : qp;
      shift = qp_eff / 6;
      m = qp_eff % 6;
      quant = int'(regs.quant[m]);
      level_scale = int'(regs.level[m]);
      weights = regs.weights;
      threshold = scaled_threshold(int'(regs.threshold), level_scale, shift);
      limit_left = copy_limit(int'(regs.lambda), int'(regs.run_bits[7:0]));
      limit_above = copy_limit(int'(regs.lambda), int'(regs.run_bits[15:8]));
      run_start_bits = int'(regs.run_bits[23:16]);
      escape_bits = int'(regs.run_bits[31:24]);
      entry_beats = 0;
      foreach (entry[j]) entry[j] = '0;
    endfunction

    function void add_entries(logic [63:0] data);
      if (entry_beats < 16) begin
        entry[2 * entry_beats] = data[29:0];
        entry[2 * entry_beats + 1] = data[61:32];
      end
      entry_beats++;
    endfunction

    function logic [29:0] rebuild(logic [29:0] level);
      return pack_pixel(dequantize(component(level, 0), level_scale, shift),
                        dequantize(component(level, 1), level_scale, shift),
                        dequantize(component(level, 2), level_scale, shift));
    endfunction

    function void search();
      escapes = 0;
      lane_distortion = 0;
      for (int r = 0; r < 32; r++) begin
        int carry [3];
        carry = '{0, 0, 0};
        for (int step = 0; step < 32; step++) begin
          int c, best, best_distance, index;
          int x [3];
          logic [29:0] value, rebuilt, level;
          c = scan_column(r, step);
          for (int k = 0; k < 3; k++) x[k] = clip(component(source[r][c], k) + carry[k], 0, 1023);
          value = pack_pixel(x[0], x[1], x[2]);

          best = 0;
          best_distance = distance(value, entry[0], weights);
          for (int j = 1; j < size; j++) begin
            int d;
            d = distance(value, entry[j], weights);
            if (d < best_distance) begin
              best = j;
              best_distance = d;
            end
          end

          if (best_distance > threshold) begin
            index = 32;
            level = pack_pixel(quantize(x[0], quant, shift), quantize(x[1], quant, shift),
                               quantize(x[2], quant, shift));
            rebuilt = rebuild(level);
            escapes++;
          end else begin
            index = best;
            level = '0;
            rebuilt = entry[best];
          end

          for (int k = 0; k < 3; k++) carry[k] = clip(x[k] - component(rebuilt, k), -128, 127);
          lane_distortion += distance(source[r][c], rebuilt, weights);
          search_index[r][c] = index;
          levels[r][c] = level;
        end
      end
    endfunction

    function void refine();
      int previous;
      int previous_own;
      bit kept [32][32];
      previous = -1;
      previous_own = -1;
      runs = 0;
      rewrites = 0;
      above_rewrites = 0;
      turn_rewrites = 0;
      refine_distortion = 0;
      for (int p = 0; p < 1024; p++) begin
        int r, c, own, chosen;
        r = p / 32;
        c = scan_column(r, p % 32);
        own = search_index[r][c];
        chosen = own;
        if (own != 32) begin
          bit left_ok, above_ok;
          int left, above, left_cost, above_cost;
          left = p > 0 && previous == previous_own ? previous_own : -1;
          above = r > 0 && kept[r-1][c] ? search_index[r-1][c] : -1;
          left_ok = 0;
          above_ok = 0;
          left_cost = 0;
          above_cost = 0;
          if (left >= 0 && left != 32 && left != own) begin
            left_cost = distance(entry[own], entry[left], weights);
            left_ok = left_cost < limit_left;
          end
          if (above >= 0 && above != 32 && above != own) begin
            above_cost = distance(entry[own], entry[above], weights);
            above_ok = above_cost < limit_above;
          end
          if (left_ok && above_ok) chosen = above_cost < left_cost ? above : left;
          else if (left_ok) chosen = left;
          else if (above_ok) chosen = above;
          if (chosen != own) begin
            rewrites++;
            if (chosen == above && !(left_ok && chosen == left)) above_rewrites++;
            if (p % 32 == 0) turn_rewrites++;
            refine_distortion += distance(entry[own], entry[chosen], weights);
          end
        end
        if (p == 0 || chosen != previous) runs++;
        final_index[r][c] = chosen;
        kept[r][c] = chosen == own;
        recon[r][c] = chosen == 32 ? rebuild(levels[r][c]) : entry[chosen];
        previous = chosen;
        previous_own = own;
      end
    endfunction

    function void pack_streams();
      logic [29:0] sent_levels [$];
      longint rate, total;

      sent = escapes > SENT_MAX ? SENT_MAX : escapes;
      unsuitable = escapes > SENT_MAX;

      header = '0;
      header[6:0] = ctu[6:0];
      header[8:7] = unit[1:0];
      header[14:9] = size[5:0];
      header[20:15] = qp_eff[5:0];
      header[31:21] = escapes[10:0];
      header[32] = unsuitable;
      header[41:33] = sent[8:0];

      index_beats.delete();
      for (int n = 0; n < INDEX_BEATS; n++) begin
        logic [63:0] beat;
        beat = '0;
        beat[63:62] = 2'd1;
        for (int i = 0; i < 10; i++) begin
          int p;
          p = 10 * n + i;
          if (p < 1024) beat[6*i +: 6] = 6'(final_index[p / 32][scan_column(p / 32, p % 32)]);
        end
        index_beats.push_back(beat);
      end

      for (int p = 0; p < 1024 && sent_levels.size() < sent; p++) begin
        int r, c;
        r = p / 32;
        c = scan_column(r, p % 32);
        if (final_index[r][c] == 32) sent_levels.push_back(levels[r][c]);
      end
      escape_beats.delete();
      for (int n = 0; 2 * n < sent; n++) begin
        logic [63:0] beat;
        beat = '0;
        beat[63:62] = 2'd2;
        beat[29:0] = sent_levels[2 * n];
        if (2 * n + 1 < sent) beat[59:30] = sent_levels[2 * n + 1];
        escape_beats.push_back(beat);
      end

      rate = longint'(run_start_bits) * runs + longint'(escape_bits) * sent;
      total = lane_distortion + refine_distortion;
      if (rate > 30'h3FFF_FFFF) rate = 30'h3FFF_FFFF;
      if (total > 30'h3FFF_FFFF) total = 30'h3FFF_FFFF;
      summary[0] = {2'd0, ctu[6:0], unit[1:0], unsuitable, 9'd0, escapes[10:0]};
      summary[1] = {2'd1, rate[29:0]};
      summary[2] = {2'd2, total[29:0]};
    endfunction

    function void compute();
      search();
      refine();
      pack_streams();
    endfunction
  endclass

  // a CTU of pixel input

  class pal_ctu;
    int number;
    int beats;
    int units_done;
    logic [29:0] pixel [64][64];
    logic [29:0] recon [64][64];

    function new(int number);
      this.number = number;
      beats = 0;
      units_done = 0;
    endfunction

    function void add_beat(logic [127:0] data);
      int row, column;
      row = beats / 16;
      column = 4 * (beats % 16);
      if (beats < 1024)
        for (int p = 0; p < 4; p++) pixel[row][column + p] = data[30*p +: 30];
      beats++;
    endfunction
  endclass

  // the block

  class pal_model;
    int lanes;
    reg_values_t written, active;
    bit pending;
    int units_completed;

    pixel_beat_t pixel_raw [$];
    palette_beat_t palette_raw [$];
    bit locked, pixel_held, palette_held, pixel_dropping, palette_dropping;
    int pixel_ctus_dropped, palette_units_dropped, pixel_beats_dropped, palette_beats_dropped;

    pal_ctu loading;
    pal_ctu loaded [$];
    pal_unit filling;
    pal_unit filled [$];

    int units_computed, ctus_computed;
    int escapes_seen, unsuitable_seen, rewrites_seen, above_rewrites_seen, turn_rewrites_seen;
    pal_unit expect_index [$];
    pal_unit expect_summary [$];
    logic [128:0] expect_recon [$];

    function new();
      lanes = 0;
      core_reset();
    endfunction

    function void core_reset();
      written = reset_values();
      active = written;
      pending = 0;
      units_completed = 0;
      pixel_raw.delete();
      palette_raw.delete();
      locked = 0;
      pixel_held = 0;
      palette_held = 0;
      pixel_dropping = 0;
      palette_dropping = 0;
      loading = null;
      loaded.delete();
      filling = null;
      filled.delete();
      expect_index.delete();
      expect_summary.delete();
      expect_recon.delete();
    endfunction

    // registers

    function logic [31:0] read(logic [7:0] addr);
      if (addr == ADDR_IDENTITY) return IDENTITY_BASE + 32'(lanes);
      if (addr == ADDR_STATUS) return {units_completed[15:0], 15'd0, pending};
      if (addr == ADDR_COMMIT) return {31'd0, pending};
      return field_value(written, addr);
    endfunction

    function void write(logic [7:0] addr, logic [31:0] data);
      if (addr == ADDR_COMMIT) begin
        if (data[0]) pending = 1;
      end else if (is_read_write(addr)) begin
        written = field_update(written, addr, data);
      end
    endfunction

    function void unit_completed();
      units_completed++;
    endfunction

    // input beats

    function void pixel_in(logic [127:0] data, logic last);
      pixel_raw.push_back({last, data});
      advance();
    endfunction

    function void palette_in(logic [63:0] data, logic last);
      palette_raw.push_back({last, data});
      advance();
    endfunction

    function void advance();
      while (!locked) begin
        int difference;
        while (!pixel_held && pixel_raw.size() > 0) begin
          if (pixel_dropping) begin
            if (pixel_raw[0].last) pixel_dropping = 0;
            void'(pixel_raw.pop_front());
            pixel_beats_dropped++;
          end else if (pixel_raw[0].data[127]) begin
            pixel_held = 1;
          end else begin
            void'(pixel_raw.pop_front());
            pixel_beats_dropped++;
          end
        end
        while (!palette_held && palette_raw.size() > 0) begin
          if (palette_dropping) begin
            if (palette_raw[0].last) palette_dropping = 0;
            void'(palette_raw.pop_front());
            palette_beats_dropped++;
          end else if (palette_raw[0].data[63] && palette_raw[0].data[8:7] == 2'd0) begin
            palette_held = 1;
          end else begin
            void'(palette_raw.pop_front());
            palette_beats_dropped++;
          end
        end
        if (!(pixel_held && palette_held)) return;

        difference = int'(palette_raw[0].data[6:0] - pixel_raw[0].data[126:120]) & 127;
        if (difference == 0) begin
          locked = 1;
        end else if (difference < 64) begin
          pixel_held = 0;
          pixel_dropping = 1;
          pixel_ctus_dropped++;
        end else begin
          palette_held = 0;
          palette_dropping = 1;
          palette_units_dropped++;
        end
      end

      while (pixel_raw.size() > 0) begin
        pixel_beat_t beat;
        beat = pixel_raw.pop_front();
        if (loading == null) begin
          int number;
          number = int'(beat.data[126:120]);
          loading = new(number);
        end
        loading.add_beat(beat.data);
        if (beat.last) begin
          loaded.push_back(loading);
          loading = null;
        end
      end

      // a descriptor is accepted here, at its handshake once locked or at the lock while held
      while (palette_raw.size() > 0) begin
        palette_beat_t beat;
        beat = palette_raw.pop_front();
        if (filling == null) begin
          if (beat.data[63] && beat.data[8:7] == 2'd0 && pending) begin
            active = written;
            pending = 0;
          end
          if (beat.data[63]) filling = new(beat.data, active);
        end else begin
          filling.add_entries(beat.data);
        end
        if (beat.last && filling != null) begin
          filled.push_back(filling);
          filling = null;
        end
      end

      while (loaded.size() > 0 && filled.size() > 0) begin
        pal_ctu frame;
        pal_unit u;
        int row0, column0;
        frame = loaded[0];
        u = filled.pop_front();
        row0 = 32 * (u.unit / 2);
        column0 = 32 * (u.unit % 2);
        for (int r = 0; r < 32; r++)
          for (int c = 0; c < 32; c++) u.source[r][c] = frame.pixel[row0 + r][column0 + c];
        u.ordinal = units_computed;
        u.compute();
        escapes_seen += u.escapes;
        unsuitable_seen += u.unsuitable;
        rewrites_seen += u.rewrites;
        above_rewrites_seen += u.above_rewrites;
        turn_rewrites_seen += u.turn_rewrites;
        for (int r = 0; r < 32; r++)
          for (int c = 0; c < 32; c++) frame.recon[row0 + r][column0 + c] = u.recon[r][c];
        expect_index.push_back(u);
        expect_summary.push_back(u);
        units_computed++;
        frame.units_done++;
        if (frame.units_done == 4) begin
          for (int b = 0; b < 1024; b++) begin
            logic [127:0] data;
            data = '0;
            data[127] = b == 0;
            data[126:120] = frame.number[6:0];
            for (int p = 0; p < 4; p++) data[30*p +: 30] = frame.recon[b / 16][4 * (b % 16) + p];
            expect_recon.push_back({b == 1023, data});
          end
          void'(loaded.pop_front());
          ctus_computed++;
        end
      end
    endfunction

    function bit idle();
      return loading == null && filling == null && loaded.size() == 0 && filled.size() == 0 &&
             pixel_raw.size() == 0 && palette_raw.size() == 0;
    endfunction
  endclass

endpackage
