`timescale 1ns/1ps

module reset_cases_tb;

  localparam real CORE_PERIOD = 0.952;
  localparam real CONTROL_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int LEAVE_CYCLES = 3;
  localparam int TIMEOUT_CYCLES = 60;
  localparam int SHOWN_MISSES = 10;
  localparam int FAR = 1 << 20;

  `include "platypus_pal_harness.svh"
  `include "platypus_pal_registers.svh"

  string case_name = "power-up";
  int failures = 0;
  int checks = 0;
  int misses [string];
  int outcomes [string];

  initial $timeformat(-9, 3, " ns", 12);

  function automatic void miss(string what);
    string kind = {case_name, ": ", what};
    failures++;
    if (!misses.exists(kind))
      misses[kind] = 0;
    misses[kind]++;
    if (misses[kind] <= SHOWN_MISSES)
      $display("FAIL %s: %s at %t", case_name, what, $realtime);
  endfunction

  function automatic void expect_data(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted)
      miss($sformatf("%s: 0x%08h, expected 0x%08h", what, seen, wanted));
  endfunction

  function automatic void count(string outcome);
    string key = {case_name, ": ", outcome};
    if (!outcomes.exists(key))
      outcomes[key] = 0;
    outcomes[key]++;
  endfunction

  // register model, as the port reads the registers

  logic [31:0] model [logic [7:0]];

  function automatic void reset_model();
    foreach (RESET_VALUES[address])
      model[address] = RESET_VALUES[address];
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    return RESET_VALUES.exists(address) ? RESET_VALUES[address] : '0;
  endfunction

  function automatic logic [31:0] value_of(logic [7:0] address);
    return model.exists(address) ? model[address] : '0;
  endfunction

  // what an address reads after a write to it
  function automatic logic [31:0] written(logic [7:0] address, logic [31:0] data, logic [31:0] old);
    if (FIELDS.exists(address))
      return data & FIELDS[address];
    if (address == COMMIT)
      return old | data[0];
    return old;
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data);
    if (FIELDS.exists(address)) begin
      model[address] = data & FIELDS[address];
    end else if (address == COMMIT && data[0]) begin
      model[COMMIT] = 32'h1;
      model[STATUS][0] = 1'b1;
    end
  endfunction

  function automatic logic [31:0] other_value(logic [7:0] address, logic [31:0] avoid [$]);
    logic [31:0] value;
    do
      value = $urandom & FIELDS[address];
    while (value inside {avoid});
    return value;
  endfunction

  // resets

  int core_resets = 0;
  int control_resets = 0;
  realtime core_fall = 0.0;
  realtime control_fall = 0.0;
  int core_since_fall = 0;
  int core_since_rise = FAR;
  int control_since_fall = 0;
  int control_since_rise = FAR;
  bit in_flight = 1'b0;
  bit model_reset_due = 1'b0;

  always @(posedge core_clk) begin
    if (core_since_fall < FAR) core_since_fall++;
    if (core_since_rise < FAR) core_since_rise++;
  end

  always @(posedge ctrl_clk) begin
    if (control_since_fall < FAR) control_since_fall++;
    if (control_since_rise < FAR) control_since_rise++;
  end

  // the model returns to the reset values at the fall, or at the end of an access in flight,
  // which is then settled by its own rule
  task automatic core_reset(int cycles);
    core_rst_n = 1'b0;
    core_resets++;
    core_fall = $realtime;
    core_since_fall = 0;
    if (in_flight)
      model_reset_due = 1'b1;
    else
      reset_model();
    #(cycles * CORE_PERIOD);
    core_rst_n = 1'b1;
    core_since_rise = 0;
  endtask

  task automatic control_reset(int cycles);
    ctrl_rst_n = 1'b0;
    control_resets++;
    control_fall = $realtime;
    control_since_fall = 0;
    #(cycles * CONTROL_PERIOD);
    ctrl_rst_n = 1'b1;
    control_since_rise = 0;
  endtask

  task automatic both_resets();
    fork
      core_reset(RESET_CYCLES);
      control_reset(RESET_CYCLES);
    join
  endtask

  // a random point of a cycle away from both edges
  task automatic core_phase();
    @(posedge core_clk);
    #(CORE_PERIOD * (0.1 + 0.8 * $urandom_range(1000) / 1000.0));
  endtask

  task automatic control_phase();
    @(posedge ctrl_clk);
    #(CONTROL_PERIOD * (0.1 + 0.8 * $urandom_range(1000) / 1000.0));
  endtask

  task automatic wait_core_out();
    wait (core_rst_n);
    while (core_since_rise < LEAVE_CYCLES) @(posedge core_clk);
  endtask

  // a domain sees the fall 2 or 3 edges after it and the rise no earlier than 2 edges after it,
  // so its registered outputs are low from the 4th edge after the fall to the 2nd edge after the
  // rise, sampled between edges
  function automatic bit core_held();
    return core_since_fall >= RESET_CYCLES && (!core_rst_n || core_since_rise <= 2);
  endfunction

  function automatic bit control_held();
    return control_since_fall >= RESET_CYCLES && (!ctrl_rst_n || control_since_rise <= 2);
  endfunction

  function automatic bit control_quiet();
    return ctrl_rst_n && control_since_rise > LEAVE_CYCLES;
  endfunction

  // stream outputs

  int held_samples = 0;
  int ready_samples = 0;
  int ready_high = 0;

  always @(negedge core_clk) begin
    if (core_held()) begin
      held_samples++;
      checks++;
      if ({pixel_ready, palette_ready, index_valid, recon_valid, summary_valid} !== 5'b0)
        miss($sformatf("core reset: pixel_ready %b palette_ready %b index_valid %b recon_valid %b summary_valid %b",
                       pixel_ready, palette_ready, index_valid, recon_valid, summary_valid));
    end else if (core_rst_n && core_since_rise > 2 * LEAVE_CYCLES) begin
      ready_samples++;
      if (pixel_ready === 1'b1 && palette_ready === 1'b1)
        ready_high++;
    end
  end

  // stream beats carry neither a first-beat flag nor a descriptor flag, so both inputs keep
  // dropping beats with their readies high, and no unit starts or takes a commit
  bit pixel_taken;
  bit palette_taken;

  always @(posedge core_clk) begin
    pixel_taken = pixel_valid && pixel_ready === 1'b1;
    palette_taken = palette_valid && palette_ready === 1'b1;
    #(CORE_PERIOD / 4);
    if (!pixel_valid || pixel_taken) begin
      pixel_valid = $urandom_range(3) != 0;
      pixel_last = $urandom_range(1);
      pixel_data = {1'b0, 31'($urandom), $urandom, $urandom, $urandom};
    end
    if (!palette_valid || palette_taken) begin
      palette_valid = $urandom_range(3) != 0;
      palette_last = $urandom_range(1);
      palette_data = {1'b0, 31'($urandom), $urandom};
    end
    index_ready = $urandom_range(1);
    recon_ready = $urandom_range(1);
    summary_ready = $urandom_range(1);
  end

  // register port outputs

  bit request_open = 1'b0;
  logic request_before = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_before;

  always @(negedge ctrl_clk) begin
    // a request still high when the domain leaves reset is a new one
    if (control_held()) begin
      checks++;
      if (reg_ack !== 1'b0)
        miss($sformatf("control reset: reg_ack is %b", reg_ack));
      request_open = reg_req === 1'b1;
    end else if (reg_req === 1'b1 && request_before !== 1'b1) begin
      request_open = 1'b1;
    end
    if (control_quiet()) begin
      checks++;
      if ($isunknown(reg_ack))
        miss($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        miss($sformatf("reg_rdata is 0x%08h with reg_ack high", reg_rdata));
      if (reg_ack === 1'b1 && ack_before !== 1'b1 && !request_open)
        miss("reg_ack without a request");
      if (reg_ack === 1'b1 && ack_before === 1'b1 && reg_rdata !== rdata_before)
        miss($sformatf("reg_rdata moved from 0x%08h to 0x%08h with reg_ack high", rdata_before, reg_rdata));
      if (reg_ack === 1'b0 && ack_before === 1'b1 && reg_req === 1'b1 && request_before === 1'b1)
        miss("reg_ack fell while reg_req was high");
    end
    if (reg_ack === 1'b1 && ack_before !== 1'b1)
      request_open = 1'b0;
    request_before = reg_req;
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // register port master

  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] rdata;
    bit interrupted;
    bit hit;
    realtime raised;
    realtime acknowledged;
    realtime finished;
  } access_t;

  int request_gate = LEAVE_CYCLES;
  int accesses_done = 0;
  access_t hits [$];

  // requests are raised a quarter cycle after an edge, at the earliest in the cycle after the
  // control side has left reset, and dropped when the master sees a control reset
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output access_t a,
                        input bit checked = 1'b1);
    int waited;
    int control_mark;
    int core_mark;
    forever begin
      @(posedge ctrl_clk);
      #(CONTROL_PERIOD / 4);
      if (ctrl_rst_n && control_since_rise >= request_gate) break;
    end

    a.write = write;
    a.address = address;
    a.data = data;
    a.old = value_of(address);
    a.interrupted = 1'b0;
    a.hit = 1'b0;
    in_flight = 1'b1;
    control_mark = control_resets;
    core_mark = core_resets;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    a.raised = $realtime;

    waited = 0;
    forever begin
      @(posedge ctrl_clk);
      #(CONTROL_PERIOD / 4);
      if (control_resets != control_mark) begin
        a.interrupted = 1'b1;
        break;
      end
      if (reg_ack === 1'b1) break;
      if (++waited > TIMEOUT_CYCLES) begin
        miss($sformatf("no reg_ack within %0d control cycles for a %s of 0x%02h", TIMEOUT_CYCLES,
                       write ? "write" : "read", address));
        finish();
      end
    end
    a.rdata = reg_rdata;
    a.acknowledged = $realtime;
    reg_req = 1'b0;

    waited = 0;
    while (!a.interrupted && control_resets == control_mark && reg_ack !== 1'b0) begin
      @(posedge ctrl_clk);
      #(CONTROL_PERIOD / 4);
      if (++waited > TIMEOUT_CYCLES) begin
        miss($sformatf("reg_ack still high %0d control cycles after reg_req fell, 0x%02h", TIMEOUT_CYCLES,
                       address));
        finish();
      end
    end
    a.finished = $realtime;
    in_flight = 1'b0;
    accesses_done++;

    if (core_resets != core_mark) begin
      a.hit = 1'b1;
      if (model_reset_due)
        reset_model();
      model_reset_due = 1'b0;
      hits.push_back(a);
    end else if (!a.interrupted && checked) begin
      expect_data($sformatf("%s of 0x%02h", write ? "write acknowledge" : "read", address), a.rdata, a.old);
      if (write)
        apply_write(address, data);
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] rdata, input bit checked = 1'b1);
    access_t a;
    access(1'b0, address, '0, a, checked);
    rdata = a.rdata;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    access_t a;
    access(1'b1, address, data, a);
  endtask

  task automatic read_all();
    logic [31:0] rdata;
    foreach (RESET_VALUES[address])
      read_register(address, rdata);
    foreach (UNLISTED[i])
      read_register(UNLISTED[i], rdata);
  endtask

  // an access that the core performed before a core reset took effect is not performed again,
  // so it acknowledges with the old value and the reset clears what it wrote, and one that the
  // core had not performed is performed after the reset on the reset values; once the master
  // has seen reg_ack only the first can happen
  task automatic settle_core_hits();
    access_t a;
    logic [31:0] after;
    logic [31:0] cleared;
    logic [31:0] kept;
    string when;
    string outcome;
    bit allowed;
    while (hits.size() > 0) begin
      a = hits.pop_front();
      read_register(a.address, after, 1'b0);
      cleared = reset_value(a.address);
      kept = a.write ? written(a.address, a.data, cleared) : cleared;
      if (a.rdata === a.old && after === cleared)
        outcome = "done before the reset";
      else if (a.rdata === cleared && after === kept)
        outcome = "done after the reset";
      else if (a.rdata === a.old && after === kept)
        outcome = "done again after the reset";
      else
        outcome = "wrong";
      if (core_fall > a.acknowledged) begin
        when = "after the master saw reg_ack";
        allowed = outcome == "done before the reset";
      end else begin
        when = "between the request and reg_ack";
        allowed = outcome inside {"done before the reset", "done after the reset"};
      end
      checks++;
      count($sformatf("%s %s: %s", a.write ? "write" : "read", when, outcome));
      if (!allowed)
        miss($sformatf({"%s of 0x%02h, core reset %.1f core cycles after the request, %s: ",
                        "reg_rdata 0x%08h, then 0x%08h (old 0x%08h, reset 0x%08h%s)"},
                       a.write ? "write" : "read", a.address, (core_fall - a.raised) / CORE_PERIOD, when, a.rdata,
                       after, a.old, cleared, a.write ? $sformatf(", written 0x%08h", kept) : ""));
      if (a.write && after === kept)
        apply_write(a.address, a.data);
    end
  endtask

  // an access that a control reset interrupted is performed once or not at all, and never after
  // the master has gone on, so the master either writes a new value to the address first, which
  // a late landing would overwrite, or reads it twice and then repeats the access
  task automatic settle_interrupted(access_t a, bit overwrite);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] done;
    logic [31:0] fresh;
    access_t next;
    done = a.write ? written(a.address, a.data, a.old) : a.old;
    if (a.write && overwrite) begin
      fresh = other_value(a.address, '{a.old, done, reset_value(a.address)});
      access(1'b1, a.address, fresh, next, 1'b0);
      first = next.rdata;
      apply_write(a.address, fresh);
    end else begin
      read_register(a.address, first, 1'b0);
      repeat ($urandom_range(2, 6)) @(posedge ctrl_clk);
      read_register(a.address, second, 1'b0);
      expect_data($sformatf("0x%02h read again after the interrupted access", a.address), second, first);
      access(a.write, a.address, a.data, next, 1'b0);
      expect_data($sformatf("acknowledge of the repeated %s of 0x%02h", a.write ? "write" : "read", a.address),
                  next.rdata, first);
      if (a.write)
        apply_write(a.address, a.data);
    end
    checks++;
    if (first !== a.old && first !== done)
      miss($sformatf("interrupted %s of 0x%02h left 0x%08h (old 0x%08h, written 0x%08h)", a.write ? "write" : "read",
                     a.address, first, a.old, done));
    count($sformatf("interrupted %s: %s", a.write ? "write" : "read",
                    first === a.old && first !== done ? "not done" : first === done ? "done" : "wrong"));
    read_register(a.address, second);
    repeat ($urandom_range(2, 6)) @(posedge ctrl_clk);
    read_register(a.address, second);
  endtask

  // cases

  task automatic pick_addresses(int number, output logic [7:0] addresses [$]);
    logic [7:0] all [$];
    foreach (RESET_VALUES[address])
      all.push_back(address);
    foreach (UNLISTED[i])
      all.push_back(UNLISTED[i]);
    all.shuffle();
    addresses = all[0:number - 1];
  endtask

  task automatic random_writes(int number);
    logic [7:0] writable [$];
    foreach (FIELDS[address])
      writable.push_back(address);
    writable.shuffle();
    for (int i = 0; i < number; i++)
      write_register(writable[i], other_value(writable[i], '{value_of(writable[i]), reset_value(writable[i])}));
  endtask

  // back to back accesses, COMMIT read only, each address once
  task automatic burst(int number, output access_t interrupted [$]);
    logic [7:0] addresses [$];
    access_t a;
    pick_addresses(number, addresses);
    foreach (addresses[i]) begin
      bit write = FIELDS.exists(addresses[i]) ? $urandom_range(1) : addresses[i] inside {UNLISTED} && $urandom_range(1);
      logic [31:0] data = write && FIELDS.exists(addresses[i]) ?
        other_value(addresses[i], '{value_of(addresses[i]), reset_value(addresses[i])}) : $urandom;
      access(write, addresses[i], data, a);
      if (a.interrupted)
        interrupted.push_back(a);
    end
  endtask

  task automatic core_traffic(int resets);
    access_t interrupted [$];
    case_name = "core reset in traffic";
    for (int n = 0; n < resets; n++) begin
      random_writes(6);
      write_register(COMMIT, 32'h1);
      fork
        burst(5, interrupted);
        begin
          repeat ($urandom_range(0, 24)) @(posedge ctrl_clk);
          core_phase();
          core_reset(RESET_CYCLES + ($urandom_range(3) == 0 ? $urandom_range(1, 8) : 0));
        end
      join
      wait_core_out();
      settle_core_hits();
      read_all();
    end
  endtask

  // one core reset for each core cycle from 12 before the request to the end of the handshake
  task automatic core_sweep(bit write, int reset_cycles);
    access_t a;
    logic [7:0] writable [$];
    logic [7:0] target;
    logic [7:0] witness;
    logic [31:0] rdata;
    bit after_end;
    int done_mark;
    int transfers = 0;
    case_name = $sformatf("core reset in each core cycle of a %s", write ? "write" : "read");
    foreach (FIELDS[address])
      writable.push_back(address);
    for (int step = 1; step < 400; step++) begin
      writable.shuffle();
      target = writable[0];
      witness = writable[1];
      write_register(target, other_value(target, '{value_of(target), reset_value(target)}));
      write_register(witness, other_value(witness, '{value_of(witness), reset_value(witness)}));
      @(posedge ctrl_clk);
      done_mark = accesses_done;
      fork
        access(write, target, other_value(target, '{value_of(target), reset_value(target)}), a);
        begin
          repeat (step) @(posedge core_clk);
          #(CORE_PERIOD / 4);
          after_end = accesses_done != done_mark;
          core_reset(reset_cycles);
        end
      join
      transfers++;
      if (!a.hit)
        count(after_end ? "reset after the handshake" : "request raised after the reset fell");
      wait_core_out();
      settle_core_hits();
      read_register(witness, rdata);
      expect_data($sformatf("witness 0x%02h after the reset", witness), rdata, reset_value(witness));
      if (step % 16 == 0)
        read_all();
      if (after_end) break;
    end
    $display("%s: %0d transfers, reset lengths %0d core cycles", case_name, transfers, reset_cycles);
  endtask

  task automatic control_traffic(int resets);
    access_t interrupted [$];
    case_name = "control reset in traffic";
    for (int n = 0; n < resets; n++) begin
      interrupted.delete();
      random_writes(3);
      fork
        burst(5, interrupted);
        begin
          repeat ($urandom_range(0, 24)) @(posedge ctrl_clk);
          control_phase();
          control_reset(RESET_CYCLES + ($urandom_range(3) == 0 ? $urandom_range(1, 4) : 0));
        end
      join
      foreach (interrupted[i])
        settle_interrupted(interrupted[i], 1'b0);
      read_all();
    end
  endtask

  // a control reset, alone or with a core reset, in each half control cycle from the request
  // to the end of the handshake
  task automatic control_sweep(bit write, bit with_core);
    access_t a;
    logic [7:0] writable [$];
    logic [7:0] target;
    bit after_end;
    int done_mark;
    int transfers = 0;
    case_name = $sformatf("%s in each half control cycle of a %s", with_core ? "both resets" : "control reset",
                          write ? "write" : "read");
    foreach (FIELDS[address])
      writable.push_back(address);
    for (int step = 0; step < 80; step++) begin
      writable.shuffle();
      target = writable[0];
      write_register(target, other_value(target, '{value_of(target), reset_value(target)}));
      done_mark = accesses_done;
      fork
        access(write, target, other_value(target, '{value_of(target), reset_value(target)}), a);
        begin
          wait (reg_req);
          #(step * CONTROL_PERIOD / 2 + CONTROL_PERIOD * 0.35);
          after_end = accesses_done != done_mark;
          if (with_core)
            both_resets();
          else
            control_reset(RESET_CYCLES);
        end
      join
      transfers++;
      if (with_core)
        wait_core_out();

      // with both resets the interrupted access is judged against the reset values
      if (a.interrupted) begin
        if (a.hit) begin
          hits.delete();
          a.old = reset_value(target);
        end
        settle_interrupted(a, 1'b1);
      end else begin
        settle_core_hits();
        read_register(target, a.rdata);
      end
      if (with_core)
        read_all();
      if (after_end) break;
    end
    $display("%s: %0d transfers", case_name, transfers);
  endtask

  // the control side leaves reset within 3 cycles of the rise, so a request raised after the 3rd
  // edge is the first that must be taken, and earlier ones are held until then
  task automatic control_first_access();
    logic [7:0] writable [$];
    logic [7:0] target;
    logic [31:0] data;
    logic [31:0] rdata;
    foreach (FIELDS[address])
      writable.push_back(address);
    for (int gate = LEAVE_CYCLES; gate >= 1; gate--) begin
      case_name = $sformatf("access raised %0d control cycles after the control reset", gate);
      writable.shuffle();
      target = writable[0];
      data = other_value(target, '{value_of(target), reset_value(target)});
      @(posedge ctrl_clk);
      #(CONTROL_PERIOD / 10);
      control_reset(RESET_CYCLES);
      request_gate = gate;
      write_register(target, data);
      request_gate = LEAVE_CYCLES;
      read_register(target, rdata);
      @(posedge ctrl_clk);
      #(CONTROL_PERIOD / 10);
      control_reset(RESET_CYCLES);
      request_gate = gate;
      read_register(target, rdata);
      request_gate = LEAVE_CYCLES;
    end
  endtask

  // resets at their minimum length, alone and together, at a quiet point after traffic
  task automatic minimum_resets();
    case_name = "core reset alone at its minimum length";
    random_writes(8);
    write_register(COMMIT, 32'h1);
    control_phase();
    core_reset(RESET_CYCLES);
    wait_core_out();
    read_all();

    case_name = "control reset alone at its minimum length";
    random_writes(8);
    write_register(COMMIT, 32'h1);
    control_phase();
    control_reset(RESET_CYCLES);
    read_all();

    case_name = "both resets together at their minimum lengths";
    random_writes(8);
    write_register(COMMIT, 32'h1);
    control_phase();
    both_resets();
    wait_core_out();
    read_all();
  endtask

  task automatic finish();
    foreach (misses[kind])
      if (misses[kind] > SHOWN_MISSES)
        $display("FAIL %s: %0d more", kind, misses[kind] - SHOWN_MISSES);
    foreach (outcomes[key])
      $display("outcome %s: %0d", key, outcomes[key]);
    $display("stream readies high in %0d of %0d core samples outside resets, %0d samples in core resets",
             ready_high, ready_samples, held_samples);
    if (failures == 0) begin
      $display("reset_cases: PASS, %0d checks", checks);
    end else begin
      $error("reset_cases: %0d misses", failures);
      $display("reset_cases: FAIL, %0d of %0d checks missed", failures, checks);
    end
    $finish;
  endtask

  // both pins are low from time zero and are released together, or for the minimum case each
  // after its own minimum length
  initial begin
    string name;
    if (!$value$plusargs("case=%s", name))
      name = "all";
    reset_model();
    if (name == "minimum") begin
      fork
        #(RESET_CYCLES * CORE_PERIOD) begin core_rst_n = 1'b1; core_since_rise = 0; end
        #(RESET_CYCLES * CONTROL_PERIOD) begin ctrl_rst_n = 1'b1; control_since_rise = 0; end
      join
    end else begin
      #(RESET_CYCLES * CONTROL_PERIOD);
      core_rst_n = 1'b1;
      ctrl_rst_n = 1'b1;
      core_since_rise = 0;
      control_since_rise = 0;
    end
    wait_core_out();
    read_all();

    case (name)
      "control_first_access": control_first_access();
      "control_sweep": begin control_sweep(1'b1, 1'b0); control_sweep(1'b0, 1'b0); end
      "both_sweep": begin control_sweep(1'b1, 1'b1); control_sweep(1'b0, 1'b1); end
      "control_traffic": control_traffic(20);
      "core_sweep": begin core_sweep(1'b1, RESET_CYCLES); core_sweep(1'b0, RESET_CYCLES); end
      "core_traffic": core_traffic(20);
      "minimum": minimum_resets();
      "all": begin
        control_first_access();
        control_sweep(1'b1, 1'b0);
        control_sweep(1'b0, 1'b0);
        control_sweep(1'b1, 1'b1);
        control_sweep(1'b0, 1'b1);
        control_traffic(20);
        core_sweep(1'b1, RESET_CYCLES);
        core_sweep(1'b0, RESET_CYCLES);
        core_traffic(20);
        minimum_resets();
      end
      default: miss($sformatf("no case %s", name));
    endcase
    finish();
  end

endmodule
