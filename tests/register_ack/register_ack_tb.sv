`timescale 1ns/1ps

module register_ack_tb #(
  parameter bit RESETS_TOGETHER = 1'b0
);

  localparam real CORE_PERIOD = 0.952;
  localparam real CONTROL_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 40;

  `include "platypus_pal_harness.svh"

  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] COMMIT = 8'h02;
  localparam logic [7:0] WEIGHTS = 8'h03;

  // the reset column of the register table, at two lanes
  localparam logic [31:0] RESET_VALUES [logic [7:0]] = '{
    8'h00: 32'h5041_4C02, 8'h01: 32'h0000_0000, 8'h02: 32'h0000_0000, 8'h03: 32'h0000_0112,
    8'h04: 32'h0000_0040, 8'h05: 32'h0000_0100, 8'h06: 32'h1E08_0404,
    8'h08: 32'd26214, 8'h09: 32'd23302, 8'h0A: 32'd20560, 8'h0B: 32'd18396, 8'h0C: 32'd16384,
    8'h0D: 32'd14564,
    8'h10: 32'd40, 8'h11: 32'd45, 8'h12: 32'd51, 8'h13: 32'd57, 8'h14: 32'd64, 8'h15: 32'd72
  };

  int failures = 0;
  int checks = 0;

  initial $timeformat(-9, 3, " ns", 12);

  // both resets start together; the core reset is released with the control reset, or
  // after its own minimum length
  initial begin
    if (RESETS_TOGETHER)
      repeat (RESET_CYCLES) @(posedge core_clk);
    else
      wait (ctrl_rst_n);
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
  end

  // one four-phase access; the data seen while reg_ack is high is returned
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
    while (reg_ack !== 1'b1) begin
      @(posedge ctrl_clk);
      if (++waited > TIMEOUT_CYCLES) begin
        $error("register_ack: FAIL, no acknowledge of address 0x%02h", address);
        $finish;
      end
    end
    #(CONTROL_PERIOD / 4);
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(posedge ctrl_clk);
  endtask

  task automatic expect_data(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      $display("FAIL %s: 0x%08h, expected 0x%08h", what, seen, wanted);
    end
  endtask

  // with no stream traffic no unit completes and no descriptor of unit 0 arrives, so a
  // requested commit stays pending
  initial begin
    logic [31:0] rdata;
    repeat (RESET_CYCLES) @(posedge ctrl_clk);
    #(CONTROL_PERIOD / 4) ctrl_rst_n = 1'b1;
    repeat (2) @(posedge ctrl_clk);

    foreach (RESET_VALUES[address]) begin
      access(1'b0, address, '0, rdata);
      expect_data($sformatf("register 0x%02h after reset", address), rdata, RESET_VALUES[address]);
    end

    access(1'b1, STATUS, 32'hffff_ffff, rdata);
    expect_data("write acknowledge of STATUS", rdata, 32'h0000_0000);
    access(1'b0, STATUS, '0, rdata);
    expect_data("STATUS after a write to it", rdata, 32'h0000_0000);

    access(1'b1, COMMIT, 32'h0000_0001, rdata);
    expect_data("write acknowledge of the first COMMIT", rdata, 32'h0000_0000);
    access(1'b0, COMMIT, '0, rdata);
    expect_data("COMMIT with a commit pending", rdata, 32'h0000_0001);
    access(1'b0, STATUS, '0, rdata);
    expect_data("STATUS with a commit pending", rdata, 32'h0000_0001);
    access(1'b1, COMMIT, 32'h0000_0001, rdata);
    expect_data("write acknowledge of a second COMMIT", rdata, 32'h0000_0001);
    access(1'b1, STATUS, 32'h0000_0000, rdata);
    expect_data("write acknowledge of STATUS with a commit pending", rdata, 32'h0000_0001);
    access(1'b0, COMMIT, '0, rdata);
    expect_data("COMMIT after a write of 0 to STATUS", rdata, 32'h0000_0001);

    // a read-write register beside them
    access(1'b1, WEIGHTS, 32'h0000_0345, rdata);
    expect_data("write acknowledge of WEIGHTS", rdata, 32'h0000_0112);
    access(1'b0, WEIGHTS, '0, rdata);
    expect_data("WEIGHTS after the write", rdata, 32'h0000_0345);

    if (failures == 0)
      $display("register_ack: PASS, %0d acknowledges checked", checks);
    else
      $error("register_ack: FAIL, %0d of %0d acknowledges wrong", failures, checks);
    $finish;
  end
endmodule
