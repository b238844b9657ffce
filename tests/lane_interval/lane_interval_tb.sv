`timescale 1ns/1ps

module lane_interval_tb #(
  parameter int LANES = 4
);
  import pal_model_pkg::*;
  import pal_stimulus_pkg::*;

  localparam real CORE_PERIOD = 0.952;
  localparam real CONTROL_PERIOD = 10.0;
  localparam real SHIFT_PERIOD = 5.0;
  localparam int RESET_CYCLES = 4;
  localparam int CTUS = 8;
  localparam int UNITS = 4 * CTUS;
  localparam int DRAIN_CYCLES = 12000;
  localparam int WATCHDOG_US = 60;
  localparam int REGISTER_TIMEOUT = 40;
  localparam int SHOWN_ERRORS = 30;

  // four unit limits: 1120 at four lanes, 2240 at two
  localparam int UNIT_LIMIT = 1120 / LANES;
  localparam int CTU_LIMIT = 4 * UNIT_LIMIT;

  localparam int KIND_SCREEN = 0;
  localparam int KIND_SINGLE = 1;
  localparam int KIND_ALL_ESCAPE = 2;
  localparam int KIND_TOP = 3;
  localparam int KIND_BOTTOM = 4;
  localparam int KIND_UNSUITABLE = 5;
  localparam int KIND_NATURAL = 6;
  localparam int KIND_BAND = 7;
  localparam int KINDS = 8;
  localparam int MIX_KINDS = 7;

  // clocks

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(CONTROL_PERIOD / 2.0) ctrl_clk = ~ctrl_clk;
  always #(SHIFT_PERIOD / 2.0) scan_clk = ~scan_clk;

  // design

  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic pixel_valid = 1'b0;
  logic pixel_last = 1'b0;
  logic [127:0] pixel_data = '0;
  wire pixel_ready;
  logic palette_valid = 1'b0;
  logic palette_last = 1'b0;
  logic [63:0] palette_data = '0;
  wire palette_ready;

  wire index_valid;
  wire index_last;
  wire [63:0] index_data;
  logic index_ready = 1'b1;
  wire recon_valid;
  wire recon_last;
  wire [127:0] recon_data;
  logic recon_ready = 1'b1;
  wire summary_valid;
  wire [31:0] summary_data;
  logic summary_ready = 1'b1;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  platypus_pal #(.LANES(LANES)) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pixel_valid(pixel_valid),
    .pixel_last(pixel_last),
    .pixel_data(pixel_data),
    .pixel_ready(pixel_ready),
    .palette_valid(palette_valid),
    .palette_last(palette_last),
    .palette_data(palette_data),
    .palette_ready(palette_ready),
    .index_valid(index_valid),
    .index_last(index_last),
    .index_data(index_data),
    .index_ready(index_ready),
    .recon_valid(recon_valid),
    .recon_last(recon_last),
    .recon_data(recon_data),
    .recon_ready(recon_ready),
    .summary_valid(summary_valid),
    .summary_data(summary_data),
    .summary_ready(summary_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // run state

  string test = "mix";
  int seed = 1;
  int errors = 0;
  int repeated_errors = 0;
  longint core_cycle = 0;
  bit streaming = 0;
  pal_model model;
  pal_random content_rng;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s [%0.3f ns]: %s", test, $realtime, message);
  endfunction

  // checks of every beat and interval can fire thousands of times, so only the first are shown
  function automatic void fail_repeated(string message);
    repeated_errors++;
    if (repeated_errors <= SHOWN_ERRORS) fail(message);
    else begin
      errors++;
      if (repeated_errors == SHOWN_ERRORS + 1)
        $display("ERROR %s: further beat and interval errors are counted only", test);
    end
  endfunction

  // unit content

  function automatic string kind_name(int kind);
    case (kind)
      KIND_SCREEN: return "screen";
      KIND_SINGLE: return "single entry";
      KIND_ALL_ESCAPE: return "all escape";
      KIND_TOP: return "escapes in rows 0 to 7";
      KIND_BOTTOM: return "escapes in rows 24 to 31";
      KIND_UNSUITABLE: return "unsuitable";
      KIND_NATURAL: return "natural";
      KIND_BAND: return "escapes in eight rows from a drawn row";
      default: return "unknown";
    endcase
  endfunction

  // dark entries and bright pixels: at least 372 apart in each component after the carry,
  // so the weighted distance of 1488 stays above the threshold up to qp 29
  function automatic void escape_unit(pal_random rng, pal_ctu_stimulus s, int u);
    int size, qp;
    size = rng.range(1, 32);
    qp = rng.range(0, 29);
    s.size_field[u] = size;
    s.qp_field[u] = qp;
    for (int j = 0; j < 32; j++) s.entry[u][j] = j < size ? rng.color(0, 100) : 30'd0;
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 32; c++) s.put(u, r, c, rng.color(600, 1023));
  endfunction

  // the background of band_unit with escapes at distinct random positions; at qp 22 a carry
  // moves a background pixel at most 512 from its entry, which is not above the threshold
  function automatic void scatter_unit(pal_random rng, pal_ctu_stimulus s, int u, int count);
    int positions [1024];
    s.size_field[u] = 8;
    s.qp_field[u] = 22;
    for (int j = 0; j < 8; j++) s.entry[u][j] = rng.color(0, 300);
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 32; c++) s.put(u, r, c, s.entry[u][(r / 3 + c / 5) % 8]);
    foreach (positions[p]) positions[p] = p;
    for (int k = 0; k < count; k++) begin
      int pick, held;
      pick = rng.range(k, 1023);
      held = positions[k];
      positions[k] = positions[pick];
      positions[pick] = held;
      s.put(u, positions[k] / 32, positions[k] % 32, rng.color(800, 1023));
    end
  endfunction

  function automatic void build_unit(pal_random rng, pal_ctu_stimulus s, int u, int kind, int row);
    int screen_styles [3] = '{STYLE_BANDS, STYLE_STRIPES, STYLE_TEXT};
    int style, size, qp, count;
    case (kind)
      KIND_SCREEN: begin
        style = screen_styles[rng.below(3)];
        qp = rng.range(0, 51);
        natural_unit(rng, s, u, 32, qp, style);
      end
      KIND_SINGLE: begin
        style = rng.below(STYLES);
        qp = rng.range(0, 51);
        natural_unit(rng, s, u, 1, qp, style);
      end
      KIND_ALL_ESCAPE: escape_unit(rng, s, u);
      KIND_TOP: band_unit(rng, s, u, 0, 0);
      KIND_BOTTOM: band_unit(rng, s, u, 24, 0);
      KIND_BAND: band_unit(rng, s, u, row, 0);
      KIND_UNSUITABLE: begin
        count = rng.chance(25) ? rng.range(257, 260) : rng.range(261, 1024);
        scatter_unit(rng, s, u, count);
      end
      default: begin
        style = rng.below(STYLES);
        size = style == STYLE_FLAT ? 1 : (rng.chance(30) ? 32 : rng.range(1, 32));
        qp = rng.chance(20) ? rng.range(0, 3) : rng.range(0, 51);
        natural_unit(rng, s, u, size, qp, style);
      end
    endcase
  endfunction

  function automatic int escapes_outside(pal_unit u, int first, int last);
    int count;
    count = 0;
    for (int r = 0; r < 32; r++)
      if (r < first || r > last)
        for (int c = 0; c < 32; c++) count += u.search_index[r][c] == 32;
    return count;
  endfunction

  // what the model computed must be what the unit was built for
  function automatic void check_content(pal_unit u, int kind, int row);
    string name;
    name = $sformatf("content: unit %0d (ctu %0d unit %0d, %s)", u.ordinal, u.ctu, u.unit,
                     kind == KIND_BAND ? $sformatf("escapes in rows %0d to %0d", row, row + 7) : kind_name(kind));
    case (kind)
      KIND_SCREEN: if (u.size != 32) fail_repeated($sformatf("%s has %0d entries", name, u.size));
      KIND_SINGLE: if (u.size != 1) fail_repeated($sformatf("%s has %0d entries", name, u.size));
      KIND_ALL_ESCAPE: if (u.escapes != 1024) fail_repeated($sformatf("%s has %0d escapes", name, u.escapes));
      KIND_TOP:
        if (u.escapes != 256 || escapes_outside(u, 0, 7) != 0)
          fail_repeated($sformatf("%s has %0d escapes, %0d outside its rows", name, u.escapes,
                                  escapes_outside(u, 0, 7)));
      KIND_BOTTOM:
        if (u.escapes != 256 || escapes_outside(u, 24, 31) != 0)
          fail_repeated($sformatf("%s has %0d escapes, %0d outside its rows", name, u.escapes,
                                  escapes_outside(u, 24, 31)));
      KIND_BAND:
        if (u.escapes != 256 || escapes_outside(u, row, row + 7) != 0)
          fail_repeated($sformatf("%s has %0d escapes, %0d outside its rows", name, u.escapes,
                                  escapes_outside(u, row, row + 7)));
      KIND_UNSUITABLE: if (!u.unsuitable) fail_repeated($sformatf("%s has only %0d escapes", name, u.escapes));
      default: ;
    endcase
  endfunction

  // runs

  int unit_kind [$];
  int band_row [UNITS];
  int first_ctu = 0;

  function automatic bit plan_run(string name);
    int kind;
    case (name)
      "screen": kind = KIND_SCREEN;
      "single": kind = KIND_SINGLE;
      "escape_all": kind = KIND_ALL_ESCAPE;
      "escape_top": kind = KIND_TOP;
      "escape_bottom": kind = KIND_BOTTOM;
      "unsuitable": kind = KIND_UNSUITABLE;
      "mix", "alternate", "bands": kind = -1;
      default: return 0;
    endcase
    unit_kind.delete();
    if (kind >= 0) begin
      first_ctu = content_rng.below(128);
      repeat (UNITS) unit_kind.push_back(kind);
      return 1;
    end

    // late escapes, then early ones, unit after unit
    if (name == "alternate") begin
      first_ctu = content_rng.below(128);
      for (int k = 0; k < UNITS; k++) unit_kind.push_back(k % 2 == 0 ? KIND_BOTTOM : KIND_TOP);
      return 1;
    end

    // two or three drawn first rows in each CTU, each used at least once, shuffled
    if (name == "bands") begin
      int rows [$];
      first_ctu = content_rng.below(128);
      for (int c = 0; c < CTUS; c++) begin
        int count;
        count = content_rng.range(2, 3);
        rows.delete();
        while (rows.size() < count) begin
          int row;
          row = content_rng.range(0, 24);
          if (!(row inside {rows})) rows.push_back(row);
        end
        for (int u = 0; u < 4; u++) begin
          unit_kind.push_back(KIND_BAND);
          band_row[4 * c + u] = u < count ? rows[u] : rows[content_rng.below(count)];
        end
        for (int u = 3; u > 0; u--) begin
          int pick, held;
          pick = content_rng.below(u + 1);
          held = band_row[4 * c + u];
          band_row[4 * c + u] = band_row[4 * c + pick];
          band_row[4 * c + pick] = held;
        end
      end
      return 1;
    end

    // every kind but bands at least four times, shuffled, across the CTU number wrap
    first_ctu = 128 - CTUS / 2;
    for (int k = 0; k < UNITS; k++)
      unit_kind.push_back(k < 4 * MIX_KINDS ? k % MIX_KINDS : content_rng.below(MIX_KINDS));
    for (int k = UNITS - 1; k > 0; k--) begin
      int pick, held;
      pick = content_rng.below(k + 1);
      held = unit_kind[k];
      unit_kind[k] = unit_kind[pick];
      unit_kind[pick] = held;
    end
    return 1;
  endfunction

  // stream sources

  pixel_beat_t pixel_queue [$];
  palette_input_t palette_queue [$];

  task automatic queue_ctu(pal_ctu_stimulus s);
    pixel_queue_t pixels;
    pixels = s.pixel_input();
    foreach (pixels[i]) pixel_queue.push_back(pixels[i]);
    for (int u = 0; u < 4; u++) begin
      palette_queue_t palettes;
      palettes = s.palette_input(u);
      foreach (palettes[i]) palette_queue.push_back(palettes[i]);
    end
  endtask

  task automatic build_run();
    int tally [KINDS];
    string line;
    foreach (tally[k]) tally[k] = 0;
    foreach (unit_kind[k]) tally[unit_kind[k]]++;
    line = $sformatf("%s: ctus %0d to %0d, units:", test, first_ctu, (first_ctu + CTUS - 1) % 128);
    foreach (tally[k]) if (tally[k] > 0) line = {line, $sformatf(" %0d %s", tally[k], kind_name(k))};
    $display("%s", line);

    for (int k = 0; k < CTUS; k++) begin
      pal_ctu_stimulus s;
      string rows;
      s = new(first_ctu + k);
      for (int u = 0; u < 4; u++) build_unit(content_rng, s, u, unit_kind[4 * k + u], band_row[4 * k + u]);
      queue_ctu(s);
      rows = "";
      for (int u = 0; u < 4; u++)
        if (unit_kind[4 * k + u] == KIND_BAND) rows = {rows, $sformatf(" %0d", band_row[4 * k + u])};
      if (rows != "") $display("ctu %0d (number %0d) escape rows from:%s", k, (first_ctu + k) % 128, rows);
    end
  endtask

  // header intervals

  longint header_cycle [$];
  logic [63:0] header_seen [$];
  longint interval_max = 0;
  longint interval_min = 0;
  longint ctu_cycles_max = 0;
  int intervals_over = 0;
  int ctus_over = 0;
  longint port_idle = 0;
  longint port_cycles = 0;

  function automatic string header_name(int k);
    return $sformatf("unit %0d (ctu %0d unit %0d)", k, header_seen[k][6:0], header_seen[k][8:7]);
  endfunction

  function automatic void header_taken(logic [63:0] data);
    int k;
    k = header_cycle.size();
    header_cycle.push_back(core_cycle);
    header_seen.push_back(data);
    if (k > 0) begin
      longint interval;
      interval = header_cycle[k] - header_cycle[k - 1];
      if (k == 1 || interval > interval_max) interval_max = interval;
      if (k == 1 || interval < interval_min) interval_min = interval;
      if (interval > UNIT_LIMIT) begin
        intervals_over++;
        fail_repeated($sformatf("interval: %s header %0d cycles after that of %s, limit %0d", header_name(k),
                                interval, header_name(k - 1), UNIT_LIMIT));
      end
    end

    // the first CTU's intervals start with the pipeline fill, so CTU sums start at the second
    if (k % 4 == 3 && k >= 7) begin
      longint cycles;
      cycles = header_cycle[k] - header_cycle[k - 4];
      if (cycles > ctu_cycles_max) ctu_cycles_max = cycles;
      if (cycles > CTU_LIMIT) begin
        ctus_over++;
        fail_repeated($sformatf("ctu cycles: run ctu %0d (%s to %s) takes %0d cycles from the header of %s, limit %0d",
                                k / 4, header_name(k - 3), header_name(k), cycles, header_name(k - 4), CTU_LIMIT));
      end
    end
  endfunction

  // output checkers

  pal_unit index_unit, summary_unit;
  int index_position = 0;
  int escape_position = 0;
  int summary_position = 0;
  int recon_position = 0;
  int units_headed = 0;
  int units_summarised = 0;
  int units_done = 0;
  int ctus_done = 0;
  int beats_checked = 0;
  int mismatches = 0;

  function automatic void mismatch(string message);
    mismatches++;
    fail_repeated(message);
  endfunction

  function automatic string unit_name(pal_unit u);
    return $sformatf("unit %0d (ctu %0d unit %0d)", u.ordinal, u.ctu, u.unit);
  endfunction

  function automatic string header_text(logic [63:0] h);
    return $sformatf("ctu %0d unit %0d size %0d qp %0d escapes %0d unsuitable %0d sent %0d tag %0d rest %h",
                     h[6:0], h[8:7], h[14:9], h[20:15], h[31:21], h[32], h[41:33], h[63:62], h[61:42]);
  endfunction

  function automatic void index_beat(logic [63:0] data, logic last);
    bit complete;
    beats_checked++;
    if (data[63:62] === 2'd0) header_taken(data);

    if (index_unit == null) begin
      if (model.expect_index.size() == 0) begin
        mismatch($sformatf("index: beat %h with no unit expected", data));
        return;
      end
      index_unit = model.expect_index.pop_front();
      index_position = 0;
      escape_position = 0;
      units_headed++;
      if (index_unit.ordinal < unit_kind.size())
        check_content(index_unit, unit_kind[index_unit.ordinal], band_row[index_unit.ordinal]);
      if (data !== index_unit.header)
        mismatch($sformatf("index: %s header\n  expected %s\n  got      %s", unit_name(index_unit),
                           header_text(index_unit.header), header_text(data)));
      if (last !== 1'b0) begin
        mismatch($sformatf("index: %s index_last %b on the header", unit_name(index_unit), last));
        index_unit = null;
      end
      return;
    end

    case (data[63:62])
      2'd1: begin
        if (index_position >= INDEX_BEATS)
          mismatch($sformatf("index: %s extra index beat %h", unit_name(index_unit), data));
        else begin
          if (data !== index_unit.index_beats[index_position])
            mismatch($sformatf("index: %s index beat %0d expected %h got %h", unit_name(index_unit), index_position,
                               index_unit.index_beats[index_position], data));
          index_position++;
        end
      end
      2'd2: begin
        if (escape_position >= index_unit.escape_beats.size())
          mismatch($sformatf("index: %s extra escape beat %h", unit_name(index_unit), data));
        else begin
          if (data !== index_unit.escape_beats[escape_position])
            mismatch($sformatf("index: %s escape beat %0d expected %h got %h", unit_name(index_unit),
                               escape_position, index_unit.escape_beats[escape_position], data));
          escape_position++;
        end
      end
      default: mismatch($sformatf("index: %s beat with tag %b inside the unit: %h", unit_name(index_unit),
                                  data[63:62], data));
    endcase

    complete = index_position == INDEX_BEATS && escape_position == index_unit.escape_beats.size();
    if (last !== complete)
      mismatch($sformatf("index: %s index_last %b after %0d index and %0d escape beats", unit_name(index_unit),
                         last, index_position, escape_position));
    if (last === 1'b1 || complete) begin
      model.unit_completed();
      units_done++;
      index_unit = null;
    end
  endfunction

  function automatic void summary_beat(logic [31:0] data);
    beats_checked++;
    if (summary_unit == null) begin
      if (model.expect_summary.size() == 0) begin
        mismatch($sformatf("summary: beat %h with no unit expected", data));
        return;
      end
      summary_unit = model.expect_summary.pop_front();
      summary_position = 0;
      if (units_headed <= units_summarised)
        mismatch($sformatf("summary: %s leaves before its header", unit_name(summary_unit)));
    end
    if (data !== summary_unit.summary[summary_position])
      mismatch($sformatf("summary: %s beat %0d expected %h got %h", unit_name(summary_unit), summary_position,
                         summary_unit.summary[summary_position], data));
    summary_position++;
    if (summary_position == 3) begin
      summary_unit = null;
      units_summarised++;
    end
  endfunction

  function automatic void recon_beat(logic [127:0] data, logic last);
    logic [128:0] expected;
    beats_checked++;
    if (model.expect_recon.size() == 0) begin
      mismatch($sformatf("recon: beat %h with no CTU expected", data));
      return;
    end
    expected = model.expect_recon.pop_front();
    if ({last, data} !== expected) begin
      string detail;
      detail = $sformatf("flags expected last %0d first %0d ctu %0d, got last %b first %b ctu %0d", expected[128],
                         expected[127], expected[126:120], last, data[127], data[126:120]);
      for (int p = 3; p >= 0; p--)
        if (expected[30*p +: 30] !== data[30*p +: 30])
          detail = $sformatf("row %0d column %0d expected %h got %h", recon_position / 16,
                             4 * (recon_position % 16) + p, expected[30*p +: 30], data[30*p +: 30]);
      mismatch($sformatf("recon: run ctu %0d beat %0d: %s", ctus_done, recon_position, detail));
    end
    recon_position++;
    if (expected[128]) begin
      recon_position = 0;
      ctus_done++;
    end
  endfunction

  // one core cycle: inputs into the model, outputs checked, next input beats driven

  always @(posedge core_clk) begin
    core_cycle++;

    if (core_rst_n) begin
      if ($isunknown({pixel_ready, palette_ready, index_valid, recon_valid, summary_valid}))
        fail_repeated($sformatf("unknown ready %b %b or valid %b %b %b (pixel, palette; index, recon, summary)",
                                pixel_ready, palette_ready, index_valid, recon_valid, summary_valid));
      if (pixel_valid && pixel_ready) model.pixel_in(pixel_data, pixel_last);
      if (palette_valid && palette_ready) model.palette_in(palette_data, palette_last);
      if (index_valid && index_ready) index_beat(index_data, index_last);
      if (summary_valid && summary_ready) summary_beat(summary_data);
      if (recon_valid && recon_ready) recon_beat(recon_data, recon_last);
      if (header_cycle.size() > 0 && header_cycle.size() < UNITS) begin
        port_cycles++;
        port_idle += !index_valid;
      end
    end

    if (streaming && (!pixel_valid || pixel_ready === 1'b1)) begin
      if (pixel_queue.size() > 0) begin
        pixel_beat_t beat;
        beat = pixel_queue.pop_front();
        pixel_valid <= 1'b1;
        pixel_data <= beat.data;
        pixel_last <= beat.last;
      end else begin
        pixel_valid <= 1'b0;
      end
    end

    if (streaming && (!palette_valid || palette_ready === 1'b1)) begin
      if (palette_queue.size() > 0) begin
        palette_input_t beat;
        beat = palette_queue.pop_front();
        palette_valid <= 1'b1;
        palette_data <= beat.data;
        palette_last <= beat.last;
      end else begin
        palette_valid <= 1'b0;
      end
    end
  end

  // register port

  task automatic read_identity();
    logic [31:0] expected;
    int waited;
    @(posedge ctrl_clk);
    #(CONTROL_PERIOD / 4.0);
    reg_write = 1'b0;
    reg_addr = ADDR_IDENTITY;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited <= REGISTER_TIMEOUT) begin
      @(posedge ctrl_clk);
      waited++;
    end
    #(CONTROL_PERIOD / 4.0);
    expected = model.read(ADDR_IDENTITY);
    if (reg_ack !== 1'b1) fail("register: no reg_ack for the IDENTITY read");
    else if (reg_rdata !== expected) fail($sformatf("register: IDENTITY reads %h, expected %h", reg_rdata, expected));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited <= REGISTER_TIMEOUT) begin
      @(posedge ctrl_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fail("register: reg_ack stays high after the IDENTITY read");
  endtask

  // end of run

  function automatic bit quiet();
    return pixel_queue.size() == 0 && palette_queue.size() == 0 && !pixel_valid && !palette_valid &&
           model.idle() && model.expect_index.size() == 0 && model.expect_summary.size() == 0 &&
           model.expect_recon.size() == 0 && index_unit == null && summary_unit == null;
  endfunction

  task automatic drain();
    int waited;
    waited = 0;
    while (!quiet() && waited < DRAIN_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (!quiet())
      fail($sformatf("drain: outputs missing after %0d cycles: %0d units, %0d summaries and %0d recon beats due%s",
                     DRAIN_CYCLES, model.expect_index.size() + (index_unit != null),
                     model.expect_summary.size() + (summary_unit != null), model.expect_recon.size(),
                     model.idle() ? "" : ", model not idle"));
    repeat (20) @(posedge core_clk);
  endtask

  function automatic void check_totals();
    if (header_cycle.size() != UNITS)
      fail($sformatf("totals: %0d header beats, %0d expected", header_cycle.size(), UNITS));
    if (units_done != UNITS) fail($sformatf("totals: %0d units completed, %0d expected", units_done, UNITS));
    if (units_summarised != UNITS)
      fail($sformatf("totals: %0d units summarised, %0d expected", units_summarised, UNITS));
    if (ctus_done != CTUS) fail($sformatf("totals: %0d CTUs reconstructed, %0d expected", ctus_done, CTUS));
  endfunction

  function automatic void report_intervals();
    for (int c = 0; 4 * c < header_cycle.size(); c++) begin
      string line;
      line = $sformatf("ctu %0d (number %0d) header intervals:", c, header_seen[4 * c][6:0]);
      for (int k = 4 * c; k < 4 * c + 4 && k < header_cycle.size(); k++)
        line = k == 0 ? {line, " -"} : {line, $sformatf(" %0d", header_cycle[k] - header_cycle[k - 1])};
      if (c > 0 && 4 * c + 3 < header_cycle.size())
        line = {line, $sformatf(", %0d cycles", header_cycle[4 * c + 3] - header_cycle[4 * c - 1])};
      $display("%s", line);
    end
    $display("%s: %0d units and %0d CTUs checked, %0d escapes, %0d unsuitable units", test, units_done, ctus_done,
             model.escapes_seen, model.unsuitable_seen);
    $display("%s: %0d output beats checked, %0d differ from the model", test, beats_checked, mismatches);
    $display("%s: index port idle in %0d of the %0d cycles from the first header to the last", test, port_idle,
             port_cycles);
    $display("%s: %0d intervals over %0d cycles, %0d CTUs over %0d cycles", test, intervals_over, UNIT_LIMIT,
             ctus_over, CTU_LIMIT);
  endfunction

  task automatic finish_run();
    report_intervals();
    $display("FIGURE unit_interval_max %0d", interval_max);
    $display("FIGURE unit_interval_min %0d", interval_min);
    $display("FIGURE ctu_cycles_max %0d", ctu_cycles_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    content_rng = new(seed);
    model = new();
    model.lanes = LANES;
    $display("test %s seed %0d lanes %0d, unit interval limit %0d and CTU limit %0d core cycles", test, seed, LANES,
             UNIT_LIMIT, CTU_LIMIT);

    fork
      begin
        #(WATCHDOG_US * 1000.0);
        fail($sformatf("watchdog: %0d us passed", WATCHDOG_US));
        finish_run();
      end
    join_none

    if (!(LANES inside {2, 4})) fail($sformatf("LANES %0d is neither 2 nor 4", LANES));
    if (!plan_run(test)) begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end
    build_run();

    // both pins low from time zero, each released after its minimum length
    fork
      begin
        #(RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
        streaming = 1;
      end
      begin
        #(RESET_CYCLES * CONTROL_PERIOD);
        ctrl_rst_n = 1'b1;
        read_identity();
      end
    join

    while (pixel_queue.size() > 0 || palette_queue.size() > 0) @(posedge core_clk);
    drain();
    check_totals();
    finish_run();
  end

endmodule
