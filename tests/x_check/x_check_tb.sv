`timescale 1ns/1ps

module x_check_tb;

  localparam real CORE_PERIOD = 0.952;
  localparam real CONTROL_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 150;
  localparam int CORE_CYCLES = 1000;

  `include "platypus_pal_harness.svh"

  int failures = 0;
  int core_checks = 0;
  int control_checks = 0;
  int accesses = 0;
  bit core_checking = 1'b0;
  bit control_checking = 1'b0;
  realtime first_unknown [string];

  initial $timeformat(-9, 3, " ns", 12);

  // resets for their minimum length
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
    core_checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ctrl_clk);
    #(CONTROL_PERIOD / 4) ctrl_rst_n = 1'b1;
    control_checking = 1'b1;
  end

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      failures++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $realtime;
        $display("FAIL %s is %b at %t", name, value, $realtime);
      end
    end
  endfunction

  // outputs are sampled just before each edge of their clock
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      check("pixel_ready", pixel_ready);
      check("palette_ready", palette_ready);
      check("index_valid", index_valid);
      check("index_last", index_last);
      check("recon_valid", recon_valid);
      check("recon_last", recon_last);
      check("summary_valid", summary_valid);
    end
  end

  always @(negedge ctrl_clk) begin
    if (control_checking) begin
      control_checks++;
      check("reg_ack", reg_ack);
    end
  end

  // stream traffic after the idle stretch
  initial begin
    wait (core_checking);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    forever begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4);
      if (!pixel_valid || pixel_ready) begin
        pixel_valid = $urandom_range(3) != 0;
        pixel_last = $urandom_range(63) == 0;
        pixel_data = {$urandom, $urandom, $urandom, $urandom};
      end
      if (!palette_valid || palette_ready) begin
        palette_valid = $urandom_range(1);
        palette_last = $urandom_range(15) == 0;
        palette_data = {$urandom, $urandom};
      end
      index_ready = $urandom_range(3) != 0;
      recon_ready = $urandom_range(3) != 0;
      summary_ready = $urandom_range(1);
    end
  end

  // register reads, then a write to an unlisted address
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge ctrl_clk);
    #(CONTROL_PERIOD / 4);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(posedge ctrl_clk);
    #(CONTROL_PERIOD / 4) reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(posedge ctrl_clk);
    accesses++;
  endtask

  initial begin
    wait (control_checking);
    repeat (2) @(posedge ctrl_clk);
    for (int address = 0; address < 3; address++)
      access(1'b0, address, '0);
    access(1'b1, 8'hff, 32'h1234_5678);
  end

  initial begin
    wait (core_checking);
    repeat (CORE_CYCLES) @(posedge core_clk);
    if (accesses < 4) begin
      failures++;
      $display("FAIL only %0d of 4 register accesses completed", accesses);
    end
    if (failures == 0) begin
      $display("x_check: PASS, %0d core and %0d control cycles and %0d register accesses without an unknown control output",
               core_checks, control_checks, accesses);
    end else begin
      string names = "";
      foreach (first_unknown[name])
        names = {names, " ", name};
      $error("x_check: FAIL, %0d unknown samples in %0d core and %0d control cycles, outputs:%s",
             failures, core_checks, control_checks, names);
    end
    $finish;
  end

endmodule
