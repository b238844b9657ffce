module register_bank
  import platypus_pal_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic access,
  input  logic access_write,
  input  logic [7:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  input  logic commit_point,
  input  logic unit_completed,

  output logic [11:0] active_weights,
  output logic [15:0] active_threshold,
  output logic [15:0] active_lambda,
  output logic [31:0] active_run_bits,
  output logic [5:0][15:0] active_quant_scale,
  output logic [5:0][7:0] active_level_scale
);

  localparam logic [31:0] IDENTITY = 32'h5041_4C00 + LANES;

  localparam logic [11:0] WEIGHTS_RESET = 12'h112;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0040;
  localparam logic [15:0] LAMBDA_RESET = 16'h0100;
  localparam logic [31:0] RUN_BITS_RESET = 32'h1E08_0404;
  localparam logic [5:0][15:0] QUANT_SCALE_RESET = {16'd14564, 16'd16384, 16'd18396, 16'd20560, 16'd23302, 16'd26214};
  localparam logic [5:0][7:0] LEVEL_SCALE_RESET = {8'd72, 8'd64, 8'd57, 8'd51, 8'd45, 8'd40};

  logic write_commit;
  logic write_weights;
  logic write_threshold;
  logic write_lambda;
  logic write_run_bits;
  logic [5:0] write_quant_scale;
  logic [5:0] write_level_scale;

  logic pending;
  logic commit;
  logic [15:0] completed;

  logic [11:0] weights;
  logic [15:0] threshold;
  logic [15:0] lambda;
  logic [31:0] run_bits;
  logic [5:0][15:0] quant_scale;
  logic [5:0][7:0] level_scale;

  logic [15:0] word_clk;
  logic active_clk;

  // decode
  always_comb begin
    write_commit = access & access_write & (access_addr == 8'h02);
    write_weights = access & access_write & (access_addr == 8'h03);
    write_threshold = access & access_write & (access_addr == 8'h04);
    write_lambda = access & access_write & (access_addr == 8'h05);
    write_run_bits = access & access_write & (access_addr == 8'h06);
    for (int i = 0; i < 6; i++) begin
      write_quant_scale[i] = access & access_write & (access_addr == 8'h08 + 8'(i));
      write_level_scale[i] = access & access_write & (access_addr == 8'h10 + 8'(i));
    end
  end

  // commit and status
  assign commit = commit_point & pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (write_commit && access_wdata[0]) begin
      pending <= 1'b1;
    end else if (commit_point) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      completed <= '0;
    end else if (unit_completed) begin
      completed <= completed + 16'd1;
    end
  end

  // written copies, one gated clock a word
  clock_gate u_weights_gate (.clk(clk), .enable(rst | write_weights), .test_enable(scan_en), .gated_clk(word_clk[0]));
  clock_gate u_threshold_gate (.clk(clk), .enable(rst | write_threshold), .test_enable(scan_en), .gated_clk(word_clk[1]));
  clock_gate u_lambda_gate (.clk(clk), .enable(rst | write_lambda), .test_enable(scan_en), .gated_clk(word_clk[2]));
  clock_gate u_run_bits_gate (.clk(clk), .enable(rst | write_run_bits), .test_enable(scan_en), .gated_clk(word_clk[3]));

  always_ff @(posedge word_clk[0]) begin
    weights <= rst ? WEIGHTS_RESET : access_wdata[11:0];
  end

  always_ff @(posedge word_clk[1]) begin
    threshold <= rst ? THRESHOLD_RESET : access_wdata[15:0];
  end

  always_ff @(posedge word_clk[2]) begin
    lambda <= rst ? LAMBDA_RESET : access_wdata[15:0];
  end

  always_ff @(posedge word_clk[3]) begin
    run_bits <= rst ? RUN_BITS_RESET : access_wdata;
  end

  for (genvar i = 0; i < 6; i++) begin : g_scale
    clock_gate u_quant_gate (.clk(clk), .enable(rst | write_quant_scale[i]), .test_enable(scan_en), .gated_clk(word_clk[4 + i]));
    clock_gate u_level_gate (.clk(clk), .enable(rst | write_level_scale[i]), .test_enable(scan_en), .gated_clk(word_clk[10 + i]));

    logic [15:0] quant;
    logic [7:0] level;

    always_ff @(posedge word_clk[4 + i]) begin
      quant <= rst ? QUANT_SCALE_RESET[i] : access_wdata[15:0];
    end

    always_ff @(posedge word_clk[10 + i]) begin
      level <= rst ? LEVEL_SCALE_RESET[i] : access_wdata[7:0];
    end

    assign quant_scale[i] = quant;
    assign level_scale[i] = level;
  end

  // active copy
  clock_gate u_active_gate (.clk(clk), .enable(rst | commit), .test_enable(scan_en), .gated_clk(active_clk));

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_weights <= WEIGHTS_RESET;
      active_threshold <= THRESHOLD_RESET;
      active_lambda <= LAMBDA_RESET;
      active_run_bits <= RUN_BITS_RESET;
      active_quant_scale <= QUANT_SCALE_RESET;
      active_level_scale <= LEVEL_SCALE_RESET;
    end else begin
      active_weights <= weights;
      active_threshold <= threshold;
      active_lambda <= lambda;
      active_run_bits <= run_bits;
      active_quant_scale <= quant_scale;
      active_level_scale <= level_scale;
    end
  end

  // read
  always_comb begin
    access_rdata = '0;
    case (access_addr)
      8'h00: access_rdata = IDENTITY;
      8'h01: access_rdata = {completed, 15'd0, pending};
      8'h02: access_rdata = {31'd0, pending};
      8'h03: access_rdata = {20'd0, weights};
      8'h04: access_rdata = {16'd0, threshold};
      8'h05: access_rdata = {16'd0, lambda};
      8'h06: access_rdata = run_bits;
      8'h08: access_rdata = {16'd0, quant_scale[0]};
      8'h09: access_rdata = {16'd0, quant_scale[1]};
      8'h0A: access_rdata = {16'd0, quant_scale[2]};
      8'h0B: access_rdata = {16'd0, quant_scale[3]};
      8'h0C: access_rdata = {16'd0, quant_scale[4]};
      8'h0D: access_rdata = {16'd0, quant_scale[5]};
      8'h10: access_rdata = {24'd0, level_scale[0]};
      8'h11: access_rdata = {24'd0, level_scale[1]};
      8'h12: access_rdata = {24'd0, level_scale[2]};
      8'h13: access_rdata = {24'd0, level_scale[3]};
      8'h14: access_rdata = {24'd0, level_scale[4]};
      8'h15: access_rdata = {24'd0, level_scale[5]};
      default: access_rdata = '0;
    endcase
  end

endmodule
