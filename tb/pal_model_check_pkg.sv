`timescale 1ns/1ps

package pal_model_check_pkg;
  import pal_model_pkg::*;
  import pal_stimulus_pkg::*;

  int checks;
  int failures;

  function automatic void expect_equal(string what, longint got, longint expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("ERROR model self-check %s: expected %0d got %0d", what, expected, got);
    end
  endfunction

  function automatic logic [63:0] unit_descriptor(int ctu, int unit, int size, int qp);
    logic [63:0] d;
    d = '0;
    d[63] = 1'b1;
    d[6:0] = ctu[6:0];
    d[8:7] = unit[1:0];
    d[14:9] = size[5:0];
    d[20:15] = qp[5:0];
    return d;
  endfunction

  function automatic void check_arithmetic();
    logic [29:0] a, b;
    a = pack_pixel(100, 200, 300);
    b = pack_pixel(90, 210, 290);
    expect_equal("distance", distance(a, b, 12'h112), 40);
    expect_equal("distance weights", distance(a, b, 12'hF0F), 300);

    expect_equal("level qp 4", quantize(517, 16384, 0), 517);
    expect_equal("rebuilt qp 4", dequantize(517, 64, 0), 517);
    expect_equal("level qp 22", quantize(605, 16384, 3), 76);
    expect_equal("rebuilt qp 22", dequantize(76, 64, 3), 608);
    expect_equal("level qp 51", quantize(1023, 18396, 8), 4);
    expect_equal("rebuilt qp 51", dequantize(4, 57, 8), 912);
    expect_equal("level clamp", quantize(1023, 65535, 0), 1023);
    expect_equal("rebuilt clamp", dequantize(1023, 255, 8), 1023);

    expect_equal("threshold qp 4", scaled_threshold(64, 64, 0), 64);
    expect_equal("threshold qp 22", scaled_threshold(64, 64, 3), 512);
    expect_equal("threshold qp 51", scaled_threshold(64, 57, 8), 14592);
    expect_equal("threshold clamp", scaled_threshold(65535, 57, 8), 65535);

    expect_equal("limit default", copy_limit(256, 4), 4);
    expect_equal("limit no bits", copy_limit(256, 0), 0);
    expect_equal("limit no lambda", copy_limit(0, 4), 131071);
    expect_equal("limit lambda 3", copy_limit(3, 1), 86);
    expect_equal("limit lambda 3 bits 7", copy_limit(3, 7), 598);
    expect_equal("limit lambda 3 bits 200", copy_limit(3, 200), 17067);
    expect_equal("limit lambda 77", copy_limit(77, 7), 24);
    expect_equal("limit lambda 77 bits 200", copy_limit(77, 200), 665);
    expect_equal("limit lambda 1000", copy_limit(1000, 200), 52);
    expect_equal("limit lambda 1000 bits 1", copy_limit(1000, 1), 1);
    expect_equal("limit lambda ffff", copy_limit(65535, 200), 1);
    expect_equal("limit lambda 1", copy_limit(1, 255), 65280);
    expect_equal("entry apart", apart(pack_pixel(5, 5, 5), 17066, 12'h1F2), pack_pixel(1005, 1005, 71));

    expect_equal("scan even", scan_column(2, 5), 5);
    expect_equal("scan odd", scan_column(3, 5), 26);
  endfunction

  // qp 22, two entries one step apart, one escape at (0, 10)
  function automatic void check_unit_escape();
    pal_unit u;
    logic [63:0] descriptor;
    reg_values_t regs;
    logic [29:0] e0, e1;
    e0 = pack_pixel(100, 100, 100);
    e1 = pack_pixel(101, 100, 100);
    // the simulator loses a function result passed straight to a constructor
    descriptor = unit_descriptor(5, 1, 2, 22);
    regs = reset_values();
    u = new(descriptor, regs);
    u.add_entries({2'b0, e1, 2'b0, e0});
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 32; c++) u.source[r][c] = e0;
    u.source[0][5] = e1;
    u.source[0][10] = pack_pixel(605, 605, 605);
    u.compute();

    expect_equal("escape threshold", u.threshold, 512);
    expect_equal("search (0,5)", u.search_index[0][5], 1);
    expect_equal("final (0,5)", u.final_index[0][5], 0);
    expect_equal("final (0,10)", u.final_index[0][10], 32);
    expect_equal("search (0,11)", u.search_index[0][11], 0);
    expect_equal("escape level", u.levels[0][10], pack_pixel(76, 76, 76));
    expect_equal("recon (0,5)", u.recon[0][5], e0);
    expect_equal("recon (0,10)", u.recon[0][10], pack_pixel(608, 608, 608));
    expect_equal("escapes", u.escapes, 1);
    expect_equal("runs", u.runs, 3);
    expect_equal("lane distortion", u.lane_distortion, 12);
    expect_equal("refine distortion", u.refine_distortion, 2);
    expect_equal("header", u.header, 64'h0000_0002_002B_0485);
    expect_equal("index beat 1", u.index_beats[1], 64'h4000_0000_0000_0020);
    expect_equal("escape beats", u.escape_beats.size(), 1);
    expect_equal("escape beat 0", u.escape_beats[0], 64'h8000_0000_04C1_304C);
    expect_equal("summary identity", u.summary[0], 32'h02A0_0001);
    expect_equal("summary rate", u.summary[1], 32'h4000_0036);
    expect_equal("summary distortion", u.summary[2], 32'h8000_000E);
  endfunction

  // no left copies, so only the second row copies the first one from above
  function automatic void check_unit_above();
    pal_unit u;
    logic [63:0] descriptor;
    reg_values_t regs;
    logic [29:0] e0, e1, e2;
    e0 = pack_pixel(200, 200, 200);
    e1 = pack_pixel(200, 201, 200);
    e2 = pack_pixel(201, 200, 200);
    regs = reset_values();
    regs.run_bits = 32'h1E08_0400;
    descriptor = unit_descriptor(9, 2, 3, 2);
    u = new(descriptor, regs);
    u.add_entries({2'b0, e1, 2'b0, e0});
    u.add_entries({32'b0, 2'b0, e2});
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 32; c++) u.source[r][c] = r == 0 ? (c < 16 ? e0 : e2) : e1;
    u.compute();

    expect_equal("qp clamp", u.qp_eff, 4);
    expect_equal("limit left", u.limit_left, 0);
    expect_equal("limit above", u.limit_above, 4);
    expect_equal("above (1,3)", u.final_index[1][3], 0);
    expect_equal("above (1,20)", u.final_index[1][20], 2);
    expect_equal("above (31,20)", u.final_index[31][20], 1);
    expect_equal("row 0 kept", u.final_index[0][20], 2);
    expect_equal("runs above", u.runs, 4);
    expect_equal("refine above", u.refine_distortion, 16 * 1 + 16 * 3);
    expect_equal("rate above", u.summary[1][29:0], 8 * 4);
  endfunction

  // a CTU of flat content, small enough to build by hand
  function automatic pal_ctu_stimulus flat_ctu(int number);
    pal_ctu_stimulus s;
    s = new(number);
    for (int u = 0; u < 4; u++) begin
      s.size_field[u] = 1;
      s.qp_field[u] = 30;
      s.entry[u][0] = pack_pixel(10 * u, 0, 0);
      for (int r = 0; r < 32; r++)
        for (int c = 0; c < 32; c++) s.put(u, r, c, pack_pixel(10 * u, 0, 0));
    end
    return s;
  endfunction

  function automatic void feed(pal_model m, pal_ctu_stimulus s, bit pixels, bit palettes);
    pixel_queue_t pq;
    palette_queue_t aq;
    if (pixels) begin
      pq = s.pixel_input();
      foreach (pq[i]) m.pixel_in(pq[i].data, pq[i].last);
    end
    if (palettes)
      for (int u = 0; u < 4; u++) begin
        aq = s.palette_input(u);
        foreach (aq[i]) m.palette_in(aq[i].data, aq[i].last);
      end
  endfunction

  function automatic void check_framing();
    pal_model m;
    palette_queue_t aq;

    // palette one ahead: the pixel CTU goes
    m = new();
    m.pixel_in({1'b0, 7'd3, 120'd7}, 1'b0);
    m.palette_in(64'd5, 1'b1);
    feed(m, flat_ctu(3), 1, 0);
    feed(m, flat_ctu(4), 0, 1);
    feed(m, flat_ctu(4), 1, 0);
    expect_equal("ahead: pixel CTUs dropped", m.pixel_ctus_dropped, 1);
    expect_equal("ahead: units", m.units_computed, 4);
    expect_equal("ahead: header ctu", m.expect_index[0].header[6:0], 4);
    expect_equal("ahead: recon beats", m.expect_recon.size(), 1024);
    expect_equal("ahead: recon first", m.expect_recon[0][128:120], 9'h084);
    expect_equal("ahead: recon last", m.expect_recon[1023][128], 1);

    // palette one behind across the wrap: its units go
    m = new();
    feed(m, flat_ctu(0), 1, 0);
    feed(m, flat_ctu(127), 0, 1);
    feed(m, flat_ctu(0), 0, 1);
    expect_equal("behind: palette units dropped", m.palette_units_dropped, 1);
    expect_equal("behind: units", m.units_computed, 4);
    expect_equal("behind: unit 3 colour", m.expect_index[3].recon[4][4], pack_pixel(30, 0, 0));

    // entry beats alone after a reset are dropped
    m = new();
    aq = flat_ctu(8).palette_input(2);
    foreach (aq[i]) if (i > 0) m.palette_in(aq[i].data, aq[i].last);
    feed(m, flat_ctu(8), 1, 1);
    expect_equal("entries dropped", m.palette_beats_dropped, 1);
    expect_equal("entries units", m.units_computed, 4);
  endfunction

  function automatic void check_registers();
    pal_model m;
    m = new();
    m.lanes = 4;
    expect_equal("identity", m.read(ADDR_IDENTITY), 32'h5041_4C04);
    expect_equal("run bits reset", m.read(ADDR_RUN_BITS), 32'h1E08_0404);
    expect_equal("level scale 5 reset", m.read(8'h15), 72);
    m.write(ADDR_WEIGHTS, 32'hFFFF_F321);
    expect_equal("weights masked", m.read(ADDR_WEIGHTS), 32'h321);
    m.write(8'h07, 32'h1234);
    expect_equal("unlisted", m.read(8'h07), 0);
    m.write(ADDR_COMMIT, 1);
    expect_equal("pending", m.read(ADDR_STATUS), 1);

    // a held descriptor takes the commit at the lock, with what was written until then
    m.palette_in(unit_descriptor(1, 1, 1, 4), 1'b1);
    m.palette_in(unit_descriptor(1, 0, 1, 4), 1'b1);
    expect_equal("held: no commit", m.active.weights, 12'h112);
    m.write(ADDR_WEIGHTS, 32'h0000_0456);
    m.pixel_in({1'b1, 7'd1, 120'd0}, 1'b0);
    expect_equal("held: commit at the lock", m.active.weights, 12'h456);
    expect_equal("held: commit clears", m.read(ADDR_COMMIT), 0);
    expect_equal("held: unit weights", m.filled[0].weights, 12'h456);

    // once locked, a commit lands at the handshake of unit 0
    m.write(ADDR_WEIGHTS, 32'h0000_0789);
    m.write(ADDR_COMMIT, 1);
    m.palette_in(unit_descriptor(1, 1, 1, 4), 1'b1);
    expect_equal("no commit on unit 1", m.active.weights, 12'h456);
    m.palette_in(unit_descriptor(2, 0, 1, 4), 1'b1);
    expect_equal("commit on unit 0", m.active.weights, 12'h789);
    expect_equal("commit clears", m.read(ADDR_COMMIT), 0);

    // a descriptor dropped by framing leaves the commit pending
    m = new();
    m.write(ADDR_WEIGHTS, 32'h0000_0321);
    m.write(ADDR_COMMIT, 1);
    m.pixel_in({1'b1, 7'd9, 120'd0}, 1'b0);
    m.palette_in(unit_descriptor(8, 0, 1, 4), 1'b1);
    expect_equal("dropped: units", m.palette_units_dropped, 1);
    expect_equal("dropped: pending", m.read(ADDR_COMMIT), 1);
    expect_equal("dropped: no commit", m.active.weights, 12'h112);
    m.palette_in(unit_descriptor(9, 0, 1, 4), 1'b1);
    expect_equal("dropped: commit at the lock", m.active.weights, 12'h321);
    expect_equal("dropped: commit clears", m.read(ADDR_COMMIT), 0);
  endfunction

  function automatic int self_check();
    checks = 0;
    failures = 0;
    check_arithmetic();
    check_unit_escape();
    check_unit_above();
    check_framing();
    check_registers();
    $display("model self-check: %0d of %0d hand-worked values agree", checks - failures, checks);
    return failures;
  endfunction

endpackage
