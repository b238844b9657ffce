`timescale 1ns/1ps

module reset_order_tb #(
  parameter int RELEASE_ORDER = 0
);

  localparam int CORE_FIRST = 0;
  localparam int CONTROL_FIRST = 1;
  localparam int TOGETHER = 2;

  localparam real CORE_PERIOD = 0.952;
  localparam real CONTROL_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int LEAVE_CYCLES = 3;
  localparam int CORE_LATER_CYCLES = 5;
  localparam int TIMEOUT_CYCLES = 40;
  localparam int WRITES = 6;
  localparam int SHOWN_MISSES = 20;

  `include "platypus_pal_harness.svh"
  `include "platypus_pal_registers.svh"

  logic [31:0] expected [logic [7:0]];
  int failures = 0;
  int checks = 0;
  int misses [string];

  initial $timeformat(-9, 3, " ns", 12);

  function automatic string order_name();
    case (RELEASE_ORDER)
      CORE_FIRST: return "core first";
      CONTROL_FIRST: return "control first";
      TOGETHER: return "together";
      default: return "unknown order";
    endcase
  endfunction

  function automatic void miss(string kind, string detail);
    failures++;
    if (!misses.exists(kind))
      misses[kind] = 0;
    misses[kind]++;
    if (misses[kind] <= SHOWN_MISSES)
      $display("FAIL %s: %s at %t", kind, detail, $realtime);
  endfunction

  bit control_released = 1'b0;
  bit core_released = 1'b0;

  // both pins are low from time zero, and each is released after exactly its minimum length,
  // on a falling edge of its clock
  initial begin
    case (RELEASE_ORDER)
      CORE_FIRST:
        fork
          #(RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
          #(RESET_CYCLES * CONTROL_PERIOD) ctrl_rst_n = 1'b1;
        join
      CONTROL_FIRST: begin
        #(RESET_CYCLES * CONTROL_PERIOD) ctrl_rst_n = 1'b1;
        #(CORE_LATER_CYCLES * CONTROL_PERIOD) core_rst_n = 1'b1;
      end
      TOGETHER: begin
        #(RESET_CYCLES * CONTROL_PERIOD);
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
      end
      default: begin
        $display("FAIL RELEASE_ORDER %0d is not 0, 1 or 2", RELEASE_ORDER);
        failures++;
      end
    endcase
  end

  // domains out of reset
  initial begin
    wait (ctrl_rst_n);
    repeat (LEAVE_CYCLES) @(posedge ctrl_clk);
    control_released = 1'b1;
  end

  initial begin
    wait (core_rst_n);
    repeat (LEAVE_CYCLES) @(posedge core_clk);
    core_released = 1'b1;
  end

  // control outputs, sampled between edges; reg_rdata is checked only while reg_ack is high,
  // because it keeps its power-up value until the first acknowledge
  int control_edges = 0;
  int release_edge = -1;
  bit request_open = 1'b0;
  logic request_seen = 1'b0;
  logic ack_seen = 1'b0;

  always @(posedge ctrl_clk) begin
    control_edges++;
    if (ctrl_rst_n && release_edge < 0)
      release_edge = control_edges;
  end

  always @(negedge ctrl_clk) begin
    if (control_edges >= RESET_CYCLES && (release_edge < 0 || control_edges <= release_edge + 1)) begin
      checks++;
      if (reg_ack !== 1'b0)
        miss("reg_ack in the control reset", $sformatf("reg_ack is %b", reg_ack));
    end
    if (control_released) begin
      checks++;
      if ($isunknown(reg_ack))
        miss("reg_ack unknown", $sformatf("reg_ack is %b", reg_ack));
      else if (reg_ack && $isunknown(reg_rdata))
        miss("reg_rdata unknown", $sformatf("reg_rdata is 0x%08h with reg_ack high", reg_rdata));
      if (reg_req && !request_seen)
        request_open = 1'b1;
      if (reg_ack === 1'b1 && ack_seen !== 1'b1) begin
        if (!request_open)
          miss("reg_ack without a request", $sformatf("reg_req is %b", reg_req));
        request_open = 1'b0;
      end
    end
    request_seen = reg_req;
    ack_seen = reg_ack;
  end

  // one four-phase access, driven and sampled a quarter cycle after the edge
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(posedge ctrl_clk);
    #(CONTROL_PERIOD / 4);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge ctrl_clk);
      #(CONTROL_PERIOD / 4);
      if (++waited > TIMEOUT_CYCLES) begin
        miss("handshake", $sformatf("no reg_ack for a %s of 0x%02h", write ? "write" : "read", address));
        finish();
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge ctrl_clk);
      #(CONTROL_PERIOD / 4);
      if (++waited > TIMEOUT_CYCLES) begin
        miss("handshake", $sformatf("reg_ack stays high after reg_req fell, 0x%02h", address));
        finish();
      end
    end while (reg_ack !== 1'b0);
  endtask

  function automatic void expect_data(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted)
      miss(what, $sformatf("0x%08h, expected 0x%08h", seen, wanted));
  endfunction

  task automatic read_all(string when);
    logic [31:0] rdata;
    foreach (expected[address]) begin
      access(1'b0, address, '0, rdata);
      expect_data($sformatf("register 0x%02h %s", address, when), rdata, expected[address]);
    end
    foreach (UNLISTED[i]) begin
      access(1'b0, UNLISTED[i], '0, rdata);
      expect_data($sformatf("unlisted address 0x%02h %s", UNLISTED[i], when), rdata, '0);
    end
  endtask

  task automatic finish();
    foreach (misses[kind])
      if (misses[kind] > SHOWN_MISSES)
        $display("FAIL %s: %0d more", kind, misses[kind] - SHOWN_MISSES);
    if (failures == 0) begin
      $display("reset_order: PASS, %0d checks", checks);
    end else begin
      $error("reset_order: %0d misses in the %s order", failures, order_name());
      $display("reset_order: FAIL, %0d of %0d checks missed in the %s order", failures, checks, order_name());
    end
    $finish;
  endtask

  initial begin
    logic [7:0] writable [$];
    logic [7:0] address;
    logic [31:0] rdata;
    logic [31:0] data;

    foreach (RESET_VALUES[address])
      expected[address] = RESET_VALUES[address];
    foreach (FIELDS[address])
      writable.push_back(address);

    wait (control_released && core_released);
    read_all("after reset");

    // writes and read-backs
    writable.shuffle();
    for (int i = 0; i < WRITES; i++) begin
      address = writable[i];
      do
        data = $urandom & FIELDS[address];
      while (data == expected[address]);
      access(1'b1, address, data, rdata);
      expect_data($sformatf("write acknowledge of register 0x%02h", address), rdata, expected[address]);
      expected[address] = data;
      access(1'b0, address, '0, rdata);
      expect_data($sformatf("register 0x%02h after its write", address), rdata, data);
    end

    foreach (UNLISTED[i]) begin
      access(1'b1, UNLISTED[i], $urandom, rdata);
      expect_data($sformatf("write acknowledge of unlisted address 0x%02h", UNLISTED[i]), rdata, '0);
    end

    // no register moves without a write
    read_all("at the end");
    finish();
  end

endmodule
