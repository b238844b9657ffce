`timescale 1ns/1ps

module platypus_pal_tb;
  import pal_model_pkg::*;
  import pal_stimulus_pkg::*;
  import pal_model_check_pkg::*;

  // clocks

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic scan_clk = 1'b0;
  real core_period = 0.952;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.952;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      forever #5.0 ctrl_clk = ~ctrl_clk;
      forever #2.5 scan_clk = ~scan_clk;
    join_none
  end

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
  logic index_ready = 1'b0;
  wire recon_valid;
  wire recon_last;
  wire [127:0] recon_data;
  logic recon_ready = 1'b0;
  wire summary_valid;
  wire [31:0] summary_data;
  logic summary_ready = 1'b0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  platypus_pal dut (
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

  string test = "workload";
  int seed = 1;
  int errors = 0;
  int lanes = 4;
  int interval_limit = 280;
  longint core_cycle = 0;
  pal_model model;
  pal_random content_rng, pixel_rng, palette_rng, index_rng, recon_rng, summary_rng, linger_rng;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR %s [%s]: %s", test, now(), message);
    if (errors >= 12) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // pixel source

  pixel_beat_t pixel_queue [$];
  int pixel_gap = 0;
  bit pixel_hold = 0;
  bit reg_busy = 0;
  bit first_beat_waiting = 0;
  longint pixel_transfers = 0;

  // before the lock a first beat can also be a commit point, and it never meets a register transfer either
  always @(posedge core_clk) begin
    if (pixel_valid && pixel_ready) begin
      pixel_transfers++;
      if (pixel_data[127]) first_beat_waiting = 0;
      if (core_rst_n) model.pixel_in(pixel_data, pixel_last);
    end
    if (!pixel_valid || pixel_ready) begin
      if (pixel_queue.size() > 0 && !pixel_hold && !pixel_rng.chance(pixel_gap) &&
          !(pixel_queue[0].data[127] && !model.locked && reg_busy)) begin
        pixel_beat_t beat;
        beat = pixel_queue.pop_front();
        if (beat.data[127] && !model.locked) first_beat_waiting = 1;
        pixel_valid <= 1'b1;
        pixel_data <= beat.data;
        pixel_last <= beat.last;
      end else begin
        pixel_valid <= 1'b0;
      end
    end
  end

  // palette source

  palette_input_t palette_queue [$];
  int palette_gap = 0;
  bit palette_hold = 0;
  int stop_after = -1;
  bit descriptor_waiting = 0;
  int first_descriptors = 0;
  int descriptor_gap [int];
  int palette_wait = 0;

  function automatic bit first_descriptor(logic [63:0] data);
    return data[63] && data[8:7] == 2'd0;
  endfunction

  function automatic int unit_key(logic [63:0] data);
    return int'({data[6:0], data[8:7]});
  endfunction

  // a unit 0 descriptor never meets a register transfer, so a commit lands on a known unit
  always @(posedge core_clk) begin
    if (palette_valid && palette_ready) begin
      if (core_rst_n) model.palette_in(palette_data, palette_last);
      if (first_descriptor(palette_data)) begin
        descriptor_waiting = 0;
        first_descriptors++;
      end
      if (palette_data[63] && unit_key(palette_data) == stop_after) begin
        palette_hold = 1;
        stop_after = -1;
      end
    end
    if (palette_queue.size() > 0 && palette_queue[0].data[63] && descriptor_gap.exists(unit_key(palette_queue[0].data))) begin
      palette_wait = descriptor_gap[unit_key(palette_queue[0].data)];
      descriptor_gap.delete(unit_key(palette_queue[0].data));
    end
    if (palette_wait > 0) palette_wait--;
    if (!palette_valid || palette_ready) begin
      if (palette_queue.size() > 0 && !palette_hold && palette_wait == 0 && !palette_rng.chance(palette_gap) &&
          !(first_descriptor(palette_queue[0].data) && reg_busy)) begin
        palette_input_t beat;
        beat = palette_queue.pop_front();
        if (first_descriptor(beat.data)) descriptor_waiting = 1;
        palette_valid <= 1'b1;
        palette_data <= beat.data;
        palette_last <= beat.last;
      end else begin
        palette_valid <= 1'b0;
      end
    end
  end

  // output checkers

  int index_pressure = 0;
  int recon_pressure = 0;
  int summary_pressure = 0;

  pal_unit index_unit, summary_unit;
  int index_position = 0;
  int escape_position = 0;
  int summary_position = 0;
  int recon_position = 0;
  int units_headed = 0;
  int units_summarised = 0;
  int units_done = 0;
  int units_done_total = 0;
  int ctus_done_total = 0;
  bit check_interval = 0;
  longint last_done_cycle = 0;
  longint longest_interval = 0;
  realtime done_time [$];

  function automatic string unit_name(pal_unit u);
    return $sformatf("unit %0d (ctu %0d unit %0d)", u.ordinal, u.ctu, u.unit);
  endfunction

  function automatic string header_text(logic [63:0] h);
    return $sformatf("ctu %0d unit %0d size %0d qp %0d escapes %0d unsuitable %0d sent %0d tag %0d rest %h",
                     h[6:0], h[8:7], h[14:9], h[20:15], h[31:21], h[32], h[41:33], h[63:62], h[61:42]);
  endfunction

  function automatic string index_difference(int beat, logic [63:0] expected, logic [63:0] got);
    for (int i = 0; i < 10; i++) begin
      int p;
      p = 10 * beat + i;
      if (expected[6*i +: 6] != got[6*i +: 6])
        return $sformatf("position %0d (row %0d column %0d) index expected %0d got %0d", p, p / 32,
                         scan_column(p / 32, p % 32), expected[6*i +: 6], got[6*i +: 6]);
    end
    return $sformatf("tag or padding, expected %h got %h", expected, got);
  endfunction

  task automatic unit_finished();
    model.unit_completed();
    if (units_done > 0) begin
      longint interval;
      interval = core_cycle - last_done_cycle;
      if (interval > longest_interval) longest_interval = interval;
      if (check_interval && interval > interval_limit)
        fail($sformatf("unit interval %0d cycles exceeds %0d before unit %0d", interval, interval_limit,
                       units_done));
    end
    last_done_cycle = core_cycle;
    units_done++;
    units_done_total++;
    done_time.push_back($realtime);
  endtask

  task automatic index_beat(logic [63:0] data, logic last);
    bit complete;
    if (index_unit == null) begin
      if (model.expect_index.size() == 0) begin
        fail($sformatf("index: beat %h with no unit expected", data));
        return;
      end
      index_unit = model.expect_index.pop_front();
      index_position = 0;
      escape_position = 0;
      units_headed++;
      if (data != index_unit.header)
        fail($sformatf("index: %s header\n  expected %s\n  got      %s", unit_name(index_unit),
                       header_text(index_unit.header), header_text(data)));
      if (last) begin
        fail($sformatf("index: %s index_last on the header", unit_name(index_unit)));
        index_unit = null;
      end
      return;
    end

    case (data[63:62])
      2'd1: begin
        if (index_position >= INDEX_BEATS) fail($sformatf("index: %s extra index beat", unit_name(index_unit)));
        else begin
          if (data != index_unit.index_beats[index_position])
            fail($sformatf("index: %s index beat %0d: %s", unit_name(index_unit), index_position,
                           index_difference(index_position, index_unit.index_beats[index_position], data)));
          index_position++;
        end
      end
      2'd2: begin
        if (escape_position >= index_unit.escape_beats.size())
          fail($sformatf("index: %s extra escape beat %h", unit_name(index_unit), data));
        else begin
          if (data != index_unit.escape_beats[escape_position])
            fail($sformatf("index: %s escape beat %0d expected %h got %h", unit_name(index_unit), escape_position,
                           index_unit.escape_beats[escape_position], data));
          escape_position++;
        end
      end
      default: fail($sformatf("index: %s beat with tag %0d: %h", unit_name(index_unit), data[63:62], data));
    endcase

    complete = index_position == INDEX_BEATS && escape_position == index_unit.escape_beats.size();
    if (last != complete)
      fail($sformatf("index: %s index_last %0d after %0d index and %0d escape beats", unit_name(index_unit), last,
                     index_position, escape_position));
    if (last || complete) begin
      unit_finished();
      index_unit = null;
    end
  endtask

  task automatic summary_beat(logic [31:0] data);
    if (summary_unit == null) begin
      if (model.expect_summary.size() == 0) begin
        fail($sformatf("summary: beat %h with no unit expected", data));
        return;
      end
      summary_unit = model.expect_summary.pop_front();
      summary_position = 0;
      if (units_headed <= units_summarised)
        fail($sformatf("summary: %s leaves before its header", unit_name(summary_unit)));
    end
    if (data != summary_unit.summary[summary_position])
      fail($sformatf("summary: %s beat %0d expected %h got %h", unit_name(summary_unit), summary_position,
                     summary_unit.summary[summary_position], data));
    summary_position++;
    if (summary_position == 3) begin
      summary_unit = null;
      units_summarised++;
    end
  endtask

  task automatic recon_beat(logic [127:0] data, logic last);
    logic [128:0] expected;
    if (model.expect_recon.size() == 0) begin
      fail($sformatf("recon: beat %h with no CTU expected", data));
      return;
    end
    expected = model.expect_recon.pop_front();
    if ({last, data} != expected) begin
      string detail;
      detail = $sformatf("flags expected last %0d first %0d ctu %0d, got last %0d first %0d ctu %0d", expected[128],
                         expected[127], expected[126:120], last, data[127], data[126:120]);
      for (int p = 3; p >= 0; p--)
        if (expected[30*p +: 30] != data[30*p +: 30])
          detail = $sformatf("row %0d column %0d expected %h got %h", recon_position / 16,
                             4 * (recon_position % 16) + p, expected[30*p +: 30], data[30*p +: 30]);
      fail($sformatf("recon: CTU %0d beat %0d: %s", ctus_done_total, recon_position, detail));
    end
    recon_position++;
    if (expected[128]) begin
      recon_position = 0;
      ctus_done_total++;
    end
  endtask

  // resets and the quiet check

  int core_falls = 0;
  int ctrl_falls = 0;
  int core_edges_after_fall = 0;
  int core_edges_at_rise = 1 << 30;
  int ctrl_edges_after_fall = 0;
  int ctrl_edges_at_rise = 1 << 30;

  bit checking = 0;
  bit index_waiting = 0;
  bit recon_waiting = 0;
  bit summary_waiting = 0;
  logic [64:0] index_held;
  logic [128:0] recon_held;
  logic [31:0] summary_held;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_edges_after_fall < (1 << 30)) core_edges_after_fall++;

    // reset seen by the domain: two edges for the synchronizer, one for the output register
    if (core_edges_after_fall >= 5 && core_edges_after_fall <= core_edges_at_rise + 2 &&
        (pixel_ready || palette_ready || index_valid || recon_valid || summary_valid))
      fail($sformatf("core reset: ready or valid high (pixel_ready %0d palette_ready %0d index_valid %0d recon_valid %0d summary_valid %0d)",
                     pixel_ready, palette_ready, index_valid, recon_valid, summary_valid));

    if (core_rst_n && checking) begin
      if (index_waiting && (!index_valid || {index_last, index_data} != index_held))
        fail("index: valid dropped or data changed before ready");
      if (recon_waiting && (!recon_valid || {recon_last, recon_data} != recon_held))
        fail("recon: valid dropped or data changed before ready");
      if (summary_waiting && (!summary_valid || summary_data != summary_held))
        fail("summary: valid dropped or data changed before ready");
      if (index_valid && index_ready) index_beat(index_data, index_last);
      if (summary_valid && summary_ready) summary_beat(summary_data);
      if (recon_valid && recon_ready) recon_beat(recon_data, recon_last);
    end
    index_waiting = core_rst_n && index_valid && !index_ready;
    recon_waiting = core_rst_n && recon_valid && !recon_ready;
    summary_waiting = core_rst_n && summary_valid && !summary_ready;
    index_held = {index_last, index_data};
    recon_held = {recon_last, recon_data};
    summary_held = summary_data;

    index_ready <= !index_rng.chance(index_pressure);
    recon_ready <= !recon_rng.chance(recon_pressure);
    summary_ready <= !summary_rng.chance(summary_pressure);
  end

  always @(posedge ctrl_clk) begin
    if (ctrl_edges_after_fall < (1 << 30)) ctrl_edges_after_fall++;
    if (ctrl_edges_after_fall >= 5 && ctrl_edges_after_fall <= ctrl_edges_at_rise + 2 && reg_ack)
      fail("control reset: reg_ack high");
  end

  task automatic clear_checkers();
    index_unit = null;
    summary_unit = null;
    index_position = 0;
    escape_position = 0;
    summary_position = 0;
    recon_position = 0;
    units_headed = 0;
    units_summarised = 0;
    units_done = 0;
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_falls++;
    core_edges_after_fall = 0;
    core_edges_at_rise = 1 << 30;
    repeat (cycles) @(negedge core_clk);
    model.core_reset();
    clear_checkers();
    descriptor_waiting = palette_valid && first_descriptor(palette_data);
    first_beat_waiting = pixel_valid && pixel_data[127];
    core_edges_at_rise = core_edges_after_fall;
    core_rst_n = 1'b1;
  endtask

  task automatic ctrl_reset_pulse(int cycles);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b0;
    ctrl_falls++;
    ctrl_edges_after_fall = 0;
    ctrl_edges_at_rise = 1 << 30;
    repeat (cycles) @(negedge ctrl_clk);
    ctrl_edges_at_rise = ctrl_edges_after_fall;
    ctrl_rst_n = 1'b1;
  endtask

  // register port master

  bit reg_uncertain [256];
  int reg_retries = 0;
  int reg_accesses = 0;
  int reg_linger = 0;
  int reg_changes [256];

  // the pending flag and the unit count can move in the access cycle, so their write acknowledge is not checked
  function automatic bit old_value_checked(logic [7:0] addr);
    return addr != ADDR_STATUS && addr != ADDR_COMMIT;
  endfunction

  // a write acknowledges with the value held before it, or with the reset value when a core reset came first
  task automatic check_old_value(logic [7:0] addr, logic [31:0] held, logic [31:0] got, bit overlapped,
                                 bit repeated);
    logic [31:0] stored;
    stored = model.read(addr);
    if (got == held) begin
      if (!overlapped && !repeated && held != stored) reg_changes[addr]++;
    end else if (!(overlapped && got == field_value(reset_values(), addr)) && !(repeated && got == stored)) begin
      fail($sformatf("register: write of %h to address %h acknowledged with %h, the old value is %h", stored, addr,
                     got, held));
    end
  endtask

  // a control reset during the transfer makes the master drop the request and repeat it
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit overlapped);
    int core_mark, ctrl_mark, cycles;
    bit done, known, repeated;
    logic [31:0] held;
    rdata = '0;
    done = 0;
    held = model.read(addr);
    known = !reg_uncertain[addr];
    repeated = 0;
    core_mark = core_falls;
    overlapped = !core_rst_n;
    while (!done) begin
      forever begin
        @(posedge ctrl_clk);
        if (ctrl_rst_n && !descriptor_waiting && !first_beat_waiting) break;
      end
      reg_busy = 1;
      ctrl_mark = ctrl_falls;
      reg_req <= 1'b1;
      reg_write <= write;
      reg_addr <= addr;
      reg_wdata <= wdata;
      cycles = 0;
      do begin
        @(posedge ctrl_clk);
        cycles++;
        if (!core_rst_n) overlapped = 1;
      end while (!reg_ack && ctrl_falls == ctrl_mark && cycles < 300);
      if (ctrl_falls != ctrl_mark) begin
        reg_req <= 1'b0;
        wait (ctrl_rst_n);
        reg_retries++;
        repeated = 1;
        continue;
      end
      if (!reg_ack) begin
        fail($sformatf("register: no reg_ack for %s of address %h", write ? "write" : "read", addr));
        reg_req <= 1'b0;
        break;
      end
      rdata = reg_rdata;
      if (reg_linger > 0)
        repeat (linger_rng.below(reg_linger + 1)) begin
          @(posedge ctrl_clk);
          if (reg_ack && ctrl_falls == ctrl_mark && reg_rdata != rdata)
            fail($sformatf("register: reg_rdata of address %h changed from %h to %h while reg_ack is high", addr,
                           rdata, reg_rdata));
        end
      reg_req <= 1'b0;
      cycles = 0;
      do begin
        @(posedge ctrl_clk);
        cycles++;
      end while (reg_ack && ctrl_falls == ctrl_mark && cycles < 300);
      if (reg_ack && ctrl_falls == ctrl_mark) fail($sformatf("register: reg_ack stays high at address %h", addr));
      if (ctrl_falls != ctrl_mark) wait (ctrl_rst_n);
      done = 1;
    end
    if (core_falls != core_mark || !core_rst_n) overlapped = 1;
    if (write && done) begin
      model.write(addr, wdata);
      if (known && old_value_checked(addr)) check_old_value(addr, held, rdata, overlapped, repeated);
      reg_uncertain[addr] = overlapped;
    end
    reg_accesses++;
    reg_busy = 0;
  endtask

  task automatic reg_set(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit overlapped;
    reg_access(1'b1, addr, data, unused, overlapped);
  endtask

  task automatic reg_expect(logic [7:0] addr);
    logic [31:0] got, previous, current;
    bit overlapped;
    int count_before, count_after, count;
    previous = model.read(addr);
    count_before = model.units_completed;
    reg_access(1'b0, addr, '0, got, overlapped);
    current = model.read(addr);
    count_after = model.units_completed;
    if (reg_uncertain[addr]) return;
    if (addr == ADDR_STATUS) begin
      count = int'(got[31:16]);
      if (got[15:1] != 0 || (got[0] != current[0] && !(overlapped && got[0] == previous[0])))
        fail($sformatf("register: STATUS read %h, pending expected %0d", got, current[0]));
      if (!overlapped && (count < (count_before & 16'hFFFF) || count > (count_after & 16'hFFFF)))
        fail($sformatf("register: STATUS units completed %0d, expected %0d to %0d", count, count_before,
                       count_after));
    end else if (got != current && !(overlapped && got == previous)) begin
      fail($sformatf("register: read of address %h expected %h got %h", addr, current, got));
    end
  endtask

  task automatic read_identity();
    logic [31:0] got;
    bit overlapped;
    reg_access(1'b0, ADDR_IDENTITY, '0, got, overlapped);
    if (got[31:8] != IDENTITY_BASE[31:8] || !(got[7:0] inside {8'd2, 8'd4})) begin
      fail($sformatf("register: IDENTITY reads %h", got));
      lanes = 4;
    end else begin
      lanes = int'(got[7:0]);
    end
    model.lanes = lanes;
    interval_limit = 1120 / lanes;
    $display("FIGURE lanes %0d", lanes);
  endtask

  // traffic

  task automatic queue_pixels(pal_ctu_stimulus s);
    pixel_queue_t q;
    q = s.pixel_input();
    foreach (q[i]) pixel_queue.push_back(q[i]);
  endtask

  task automatic queue_palettes(pal_ctu_stimulus s);
    for (int u = 0; u < 4; u++) begin
      palette_queue_t q;
      q = s.palette_input(u);
      foreach (q[i]) palette_queue.push_back(q[i]);
    end
  endtask

  task automatic queue_ctu(pal_ctu_stimulus s);
    queue_pixels(s);
    queue_palettes(s);
  endtask

  // keep only the rest of the CTU or unit in progress
  task automatic trim_queues();
    pixel_beat_t pixels [$];
    palette_input_t palettes [$];
    bit more;
    more = pixel_valid ? !pixel_last : pixel_queue.size() > 0 && !pixel_queue[0].data[127];
    while (more && pixel_queue.size() > 0) begin
      pixels.push_back(pixel_queue[0]);
      more = !pixel_queue.pop_front().last;
    end
    more = palette_valid ? !palette_last : palette_queue.size() > 0 && !palette_queue[0].data[63];
    while (more && palette_queue.size() > 0) begin
      palettes.push_back(palette_queue[0]);
      more = !palette_queue.pop_front().last;
    end
    pixel_queue = pixels;
    palette_queue = palettes;
  endtask

  function automatic bit quiet();
    return pixel_queue.size() == 0 && palette_queue.size() == 0 && !pixel_valid && !palette_valid &&
           model.idle() && model.expect_index.size() == 0 && model.expect_summary.size() == 0 &&
           model.expect_recon.size() == 0 && index_unit == null && summary_unit == null;
  endfunction

  task automatic drain(int cycles);
    int waited;
    waited = 0;
    while (!quiet() && waited < cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (!quiet())
      fail($sformatf("drain: outputs missing after %0d cycles (pixels left %0d, palette left %0d, units due %0d, summaries due %0d, recon beats due %0d, model idle %0d)",
                     cycles, pixel_queue.size(), palette_queue.size(), model.expect_index.size() + (index_unit != null),
                     model.expect_summary.size() + (summary_unit != null), model.expect_recon.size(), model.idle()));
    repeat (20) @(posedge core_clk);
  endtask

  task automatic expect_units(string what, int units);
    if (units_done_total != units)
      fail($sformatf("%s: %0d units completed, %0d expected", what, units_done_total, units));
  endtask

  task automatic power_up();
    checking = 1;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_falls++;
    ctrl_falls++;
    core_edges_after_fall = 0;
    ctrl_edges_after_fall = 0;
    core_edges_at_rise = 1 << 30;
    ctrl_edges_at_rise = 1 << 30;
    fork
      begin
        repeat (12) @(negedge core_clk);
        model.core_reset();
        clear_checkers();
        core_edges_at_rise = core_edges_after_fall;
        core_rst_n = 1'b1;
      end
      begin
        repeat (6) @(negedge ctrl_clk);
        ctrl_edges_at_rise = ctrl_edges_after_fall;
        ctrl_rst_n = 1'b1;
      end
    join
  endtask

  task automatic report_content(string what);
    $display("%s: %0d units and %0d CTUs checked, longest unit interval %0d cycles", what, units_done_total,
             ctus_done_total, longest_interval);
    $display("%s: %0d escapes, %0d unsuitable units, %0d rewrites (%0d from above, %0d at row turns)", what,
             model.escapes_seen, model.unsuitable_seen, model.rewrites_seen, model.above_rewrites_seen,
             model.turn_rewrites_seen);
    $display("%s: %0d register accesses, %0d repeated", what, reg_accesses, reg_retries);
  endtask

  // runs

  task automatic run_workload();
    realtime start, finish;
    check_interval = 1;
    for (int k = 0; k < 4; k++) queue_ctu(noise_ctu(content_rng, 40 + k));
    drain(12000);
    check_interval = 0;
    expect_units("workload", 16);
    if (model.escapes_seen != 16 * 1024) fail($sformatf("workload: %0d escapes, every position intended", model.escapes_seen));
    if (done_time.size() >= 3) begin
      start = done_time[1];
      finish = done_time[done_time.size() - 1];
      $display("FIGURE workload_start_ns %0d", longint'(start));
      $display("FIGURE workload_end_ns %0d", longint'(finish));
    end
    $display("FIGURE unit_cycles %0d", longest_interval);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  task automatic run_natural();
    pal_ctu_stimulus s;
    check_interval = 1;

    s = new(64);
    natural_unit(content_rng, s, 0, 1, 30, STYLE_FLAT);
    natural_unit(content_rng, s, 1, 32, 22, STYLE_BANDS);
    natural_unit(content_rng, s, 2, 32, 9, STYLE_STRIPES);
    natural_unit(content_rng, s, 3, 6, content_rng.below(4), STYLE_FULL_SCALE);
    queue_ctu(s);

    queue_ctu(random_ctu(content_rng, 65));

    s = random_ctu(content_rng, 66);
    s.entry_beats[0] = 2;
    s.size_field[1] = 0;
    s.entry_beats[1] = 18;
    s.size_field[2] = 45;
    s.qp_field[3] = 63;
    queue_ctu(s);

    drain(12000);
    check_interval = 0;
    expect_units("natural", 12);
    if (model.above_rewrites_seen == 0 || model.turn_rewrites_seen == 0 || model.unsuitable_seen == 0)
      fail("natural: content reached no copy from above, row-turn rewrite or unsuitable unit");
  endtask

  task automatic run_clustered();
    pal_ctu_stimulus s;
    check_interval = 1;
    s = new(3);
    clustered_unit(content_rng, s, 0, 0);
    clustered_unit(content_rng, s, 1, 0);
    clustered_unit(content_rng, s, 2, 1);
    clustered_unit(content_rng, s, 3, 0);
    queue_ctu(s);
    s = new(4);
    clustered_unit(content_rng, s, 0, 1);
    clustered_unit(content_rng, s, 1, 0);
    natural_unit(content_rng, s, 2, 16, 22, STYLE_TEXT);
    clustered_unit(content_rng, s, 3, 0);
    queue_ctu(s);
    drain(12000);
    check_interval = 0;
    expect_units("clustered", 8);
    if (model.unsuitable_seen != 2) fail($sformatf("clustered: %0d unsuitable units, 2 intended", model.unsuitable_seen));
  endtask

  task automatic run_backpressure();
    index_pressure = content_rng.range(30, 60);
    recon_pressure = content_rng.range(30, 60);
    summary_pressure = content_rng.range(30, 80);
    pixel_gap = content_rng.range(10, 40);
    palette_gap = content_rng.range(10, 60);
    $display("ready low %0d/%0d/%0d %%, input gaps %0d/%0d %%", index_pressure, recon_pressure, summary_pressure,
             pixel_gap, palette_gap);
    queue_ctu(random_ctu(content_rng, 100));
    queue_ctu(random_ctu(content_rng, 101));
    drain(30000);
    expect_units("backpressure", 8);
  endtask

  task automatic run_core_reset();
    pal_ctu_stimulus stale;
    int beat, units;
    logic [31:0] got;
    bit overlapped;

    // mid-CTU pixel beat during a register write, palette one CTU ahead afterwards
    reg_set(ADDR_WEIGHTS, 32'h0000_0321);
    queue_ctu(random_ctu(content_rng, 10));
    queue_ctu(random_ctu(content_rng, 11));
    beat = 1024 + content_rng.range(64, 960);
    wait (pixel_transfers >= beat);
    fork
      reg_set(ADDR_LAMBDA, 32'h0000_0040);
      begin
        repeat (content_rng.range(0, 4)) @(posedge ctrl_clk);
        core_reset_pulse(4);
        trim_queues();
        queue_pixels(random_ctu(content_rng, 20));
        queue_ctu(random_ctu(content_rng, 21));
        units = units_done_total + 4;
      end
    join
    reg_expect(ADDR_WEIGHTS);
    reg_set(ADDR_LAMBDA, 32'h0000_0100);
    reg_expect(ADDR_LAMBDA);

    // between a descriptor and its entries, palette two CTUs behind afterwards
    wait (units_done_total >= units - 2);
    stop_after = 22 * 4 + content_rng.below(4);
    queue_ctu(random_ctu(content_rng, 22));
    wait (palette_hold);
    repeat (3) @(posedge core_clk);
    core_reset_pulse(4);
    trim_queues();
    palette_hold = 0;

    // the second stale unit 0 has no entries, so its descriptor ends the drop
    queue_palettes(random_ctu(content_rng, 29));
    stale = random_ctu(content_rng, 30);
    stale.entry_beats[0] = 0;
    queue_palettes(stale);
    queue_ctu(random_ctu(content_rng, 31));
    queue_ctu(random_ctu(content_rng, 32));
    units = units_done_total + 8;
    reg_expect(ADDR_STATUS);

    // both resets together during a register write, across the CTU number wrap
    wait (units_done_total >= units - 3);
    fork
      reg_set(ADDR_THRESHOLD, 32'h0000_0080);
      begin
        repeat (content_rng.range(1, 6)) @(posedge ctrl_clk);
        fork
          core_reset_pulse(4);
          ctrl_reset_pulse(4);
        join
        trim_queues();
        queue_pixels(random_ctu(content_rng, 126));
        queue_ctu(random_ctu(content_rng, 127));
        queue_ctu(random_ctu(content_rng, 0));
        units = units_done_total + 8;
      end
    join
    reg_access(1'b0, ADDR_THRESHOLD, '0, got, overlapped);
    reg_set(ADDR_THRESHOLD, 32'h0000_0040);
    reg_expect(ADDR_THRESHOLD);
    drain(20000);
    expect_units("core reset", units);
    $display("framing: %0d pixel CTUs and %0d palette units dropped", model.pixel_ctus_dropped,
             model.palette_units_dropped);
    if (model.pixel_ctus_dropped < 2 || model.palette_units_dropped < 2)
      fail("core reset: framing did not drop on both sides");
  endtask

  task automatic run_ctrl_reset();
    logic [31:0] got;
    bit overlapped;
    queue_ctu(random_ctu(content_rng, 7));
    queue_ctu(random_ctu(content_rng, 8));

    // a control reset in each cycle of a write and of a read
    for (int k = 0; k < 14; k++) begin
      fork
        reg_set(ADDR_LAMBDA, 32'h0000_0200 + k);
        begin
          wait (reg_req);
          repeat (k) @(posedge ctrl_clk);
          ctrl_reset_pulse(4);
        end
      join
      reg_expect(ADDR_LAMBDA);
      fork
        reg_expect(8'h10 + 8'(k % 6));
        begin
          wait (reg_req);
          repeat (k) @(posedge ctrl_clk);
          ctrl_reset_pulse(4);
        end
      join
    end

    // idle reset, then an access in the first cycle after it
    ctrl_reset_pulse(4);
    reg_expect(ADDR_IDENTITY);
    reg_set(ADDR_LAMBDA, 32'h0000_0100);
    reg_expect(ADDR_LAMBDA);
    drain(20000);
    expect_units("control reset", 8);
    if (reg_retries < 8) fail($sformatf("control reset: only %0d transfers repeated", reg_retries));
  endtask

  task automatic run_registers();
    logic [7:0] addresses [$];
    logic [31:0] values [$];
    int units;
    pal_ctu_stimulus s;
    int descriptors;
    longint transfers;

    // reset values and unlisted addresses
    for (int a = 0; a < 8'h18; a++) reg_expect(8'(a));
    reg_expect(8'h1F);
    reg_expect(8'h80);
    reg_expect(8'hFF);

    // read-back of every read-write register, first with every bit inverted
    addresses = '{8'h03, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D,
                  8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15};
    foreach (addresses[i]) reg_set(addresses[i], ~model.read(addresses[i]));
    foreach (addresses[i]) reg_expect(addresses[i]);
    foreach (addresses[i]) reg_set(addresses[i], content_rng.next());
    foreach (addresses[i]) reg_expect(addresses[i]);
    reg_set(ADDR_IDENTITY, 32'hFFFF_FFFF);
    reg_set(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_set(8'h07, 32'hFFFF_FFFF);
    reg_set(8'hFF, 32'hFFFF_FFFF);
    reg_set(ADDR_COMMIT, 32'h0000_0000);
    reg_expect(ADDR_IDENTITY);
    reg_expect(ADDR_STATUS);
    reg_expect(ADDR_COMMIT);
    reg_expect(8'h07);
    reg_expect(8'hFF);

    // CTU 40 runs on the reset values while new ones are written and committed
    queue_pixels(random_ctu(content_rng, 40));
    queue_palettes(random_ctu(content_rng, 40));
    wait (first_descriptors >= 1);
    values = '{32'h0000_0213, 32'h0000_0090, 32'h0000_0040, 32'h2006_0503,
               26000, 23000, 20000, 18000, 16000, 14000, 41, 46, 50, 58, 63, 70};
    foreach (addresses[i]) reg_set(addresses[i], values[i]);
    reg_set(ADDR_COMMIT, 32'h0000_0001);
    reg_expect(ADDR_COMMIT);
    reg_expect(ADDR_STATUS);

    // CTU 41 takes them, CTU 42 keeps them while others are written
    queue_ctu(random_ctu(content_rng, 41));
    wait (first_descriptors >= 2);
    reg_expect(ADDR_COMMIT);
    queue_ctu(random_ctu(content_rng, 42));
    reg_set(ADDR_LAMBDA, 32'h0000_0000);
    reg_set(ADDR_RUN_BITS, 32'h1806_0005);
    reg_set(ADDR_WEIGHTS, 32'h0000_0F01);
    reg_set(ADDR_THRESHOLD, 32'h0000_0010);
    wait (first_descriptors >= 3);

    // CTU 43 takes the second set, committed while CTU 42 is in flight
    reg_set(ADDR_COMMIT, 32'h0000_0001);
    queue_ctu(random_ctu(content_rng, 43));
    reg_expect(ADDR_STATUS);
    drain(30000);
    reg_expect(ADDR_STATUS);
    reg_expect(ADDR_COMMIT);

    // after a core reset, CTU 45's descriptor is held while CTU 44's pixels are dropped, and a commit
    // requested meanwhile lands at the lock
    core_reset_pulse(4);
    pixel_hold = 1;
    descriptors = first_descriptors;
    s = random_ctu(content_rng, 45);
    queue_pixels(random_ctu(content_rng, 44));
    queue_ctu(s);
    wait (first_descriptors > descriptors);
    foreach (addresses[i]) reg_set(addresses[i], values[i]);
    reg_set(ADDR_COMMIT, 32'h0000_0001);
    reg_expect(ADDR_COMMIT);
    if (model.locked || !model.palette_held || model.palette_raw[0].data != s.descriptor(0))
      fail("registers: the commit was requested without CTU 45's unit 0 descriptor held for framing");
    pixel_hold = 0;
    while (!model.locked) @(posedge core_clk);
    reg_expect(ADDR_COMMIT);
    drain(20000);

    // after another, CTU 46's unit 0 is dropped behind CTU 47's pixels, so the commit stays pending for
    // CTU 47 and takes what is written until then
    core_reset_pulse(4);
    reg_set(ADDR_WEIGHTS, 32'h0000_0F01);
    reg_set(ADDR_THRESHOLD, 32'h0000_0010);
    reg_set(ADDR_LAMBDA, 32'h0000_0000);
    reg_set(ADDR_COMMIT, 32'h0000_0001);
    s = random_ctu(content_rng, 47);
    transfers = pixel_transfers;
    queue_pixels(s);
    wait (pixel_transfers > transfers);
    queue_palettes(random_ctu(content_rng, 46));
    wait (palette_queue.size() == 0 && !palette_valid);
    reg_expect(ADDR_COMMIT);
    reg_expect(ADDR_STATUS);
    reg_set(ADDR_WEIGHTS, 32'h0000_0135);
    queue_palettes(s);
    while (!model.locked) @(posedge core_clk);
    reg_expect(ADDR_COMMIT);
    drain(20000);
    reg_expect(ADDR_STATUS);
    expect_units("registers", 24);
    foreach (addresses[i])
      if (reg_changes[addresses[i]] == 0)
        fail($sformatf("registers: no write changed address %h with its old value checked", addresses[i]));
    if (model.pixel_ctus_dropped != 1 || model.palette_units_dropped != 1)
      fail($sformatf("registers: framing dropped %0d pixel CTUs and %0d palette units, 1 and 1 intended",
                     model.pixel_ctus_dropped, model.palette_units_dropped));
  endtask

  task automatic run_limits();
    int lambdas [7] = '{3, 77, 1000, 65535, 3, 0, 1};
    int left_bits [7] = '{1, 7, 200, 200, 200, 5, 255};
    int above_bits [7] = '{7, 200, 1, 7, 0, 255, 1};
    logic [11:0] weights [7] = '{12'h112, 12'h1F2, 12'h1A3, 12'h112, 12'h1F2, 12'hF1F, 12'h131};
    logic [15:0] thresholds [7] = '{16'h0040, 16'h0100, 16'h0040, 16'h2000, 16'h0080, 16'hFFFF, 16'h0040};

    // late palettes starve the lanes and the refinement between units
    descriptor_gap[51 * 4 + 1] = 1500;
    descriptor_gap[53 * 4 + 2] = 700;
    descriptor_gap[55 * 4 + 3] = 400;
    descriptor_gap[56 * 4 + 1] = 1200;
    index_pressure = 20;
    reg_linger = 3;

    for (int k = 0; k < 7; k++) begin
      pal_ctu_stimulus s;
      int limit_left, limit_above;
      logic [31:0] run_bits;
      run_bits = {8'(content_rng.range(0, 40)), 8'(content_rng.range(0, 40)), 8'(above_bits[k]), 8'(left_bits[k])};
      reg_set(ADDR_LAMBDA, 32'(lambdas[k]));
      reg_set(ADDR_RUN_BITS, run_bits);
      reg_set(ADDR_WEIGHTS, 32'(weights[k]));
      reg_set(ADDR_THRESHOLD, 32'(thresholds[k]));
      reg_set(ADDR_COMMIT, 32'h0000_0001);

      limit_left = copy_limit(lambdas[k], left_bits[k]);
      limit_above = copy_limit(lambdas[k], above_bits[k]);
      s = new(50 + k);
      for (int u = 0; u < 4; u++)
        limit_unit(content_rng, s, u, content_rng.range(0, 51), weights[k], limit_left, limit_above);

      // descriptor-only palettes, held for framing and on their own
      if (k == 0) s.entry_beats[0] = 0;
      if (k == 2) s.entry_beats[2] = 0;

      // escapes in the last rows fill the escape queue as the unit ends
      if (thresholds[k] < 16'h0200) band_unit(content_rng, s, 3, 24, 0);

      // saturated escape threshold
      if (k == 5) s.qp_field[1] = 51;

      queue_ctu(s);
      wait (first_descriptors >= k + 1);
    end
    reg_expect(ADDR_RUN_BITS);
    drain(60000);
    expect_units("limits", 28);
    if (model.rewrites_seen == 0 || model.above_rewrites_seen == 0)
      fail("limits: content reached no copy from the left or from above");
  endtask

  task automatic run_shift();
    realtime start, finish;
    core_edges_at_rise = 0;
    ctrl_edges_at_rise = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (4) @(posedge scan_clk);
    start = $realtime;
    repeat (400) begin
      logic [31:0] fill;
      fill = content_rng.next();
      @(posedge scan_clk);
      #1.25 scan_in = fill[15:0];
      @(negedge scan_clk);
      #1.25 scan_in = fill[31:16];
    end
    @(posedge scan_clk);
    finish = $realtime;
    $display("FIGURE shift_start_ns %0d", longint'(start));
    $display("FIGURE shift_end_ns %0d", longint'(finish));
    #1.25;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (2) @(posedge scan_clk);
    test_mode = 1'b0;
  endtask

  // main

  initial begin
    int watchdog_us;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    content_rng = new(seed);
    pixel_rng = new(seed + 1);
    palette_rng = new(seed + 2);
    index_rng = new(seed + 3);
    recon_rng = new(seed + 4);
    summary_rng = new(seed + 5);
    linger_rng = new(seed + 6);
    model = new();
    foreach (reg_uncertain[a]) reg_uncertain[a] = 0;
    foreach (reg_changes[a]) reg_changes[a] = 0;
    $display("test %s seed %0d core period %0.3f ns", test, seed, core_period);

    if (self_check() != 0) fail("model self-check");

    watchdog_us = 60;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %0d us passed", watchdog_us));
        finish_run();
      end
    join_none

    if (test == "shift_random") run_shift();
    power_up();
    read_identity();

    case (test)
      "workload": run_workload();
      "natural": run_natural();
      "clustered": run_clustered();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ctrl_reset": run_ctrl_reset();
      "registers": run_registers();
      "limits": run_limits();
      "shift_random": begin
        check_interval = 1;
        queue_ctu(random_ctu(content_rng, 90));
        drain(12000);
        check_interval = 0;
        expect_units("shift", 4);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    report_content(test);
    finish_run();
  end

endmodule
