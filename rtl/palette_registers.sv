module palette_registers
  import platypus_pal_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [63:0] palette_data,
  input  logic descriptor_load,
  input  logic descriptor_taken,
  input  logic entry_load,
  input  logic unit_filled,
  output logic incoming_free,
  output logic commit_point,

  input  logic [11:0] active_weights,
  input  logic [15:0] active_threshold,
  input  logic [15:0] active_lambda,
  input  logic [31:0] active_run_bits,
  input  logic [5:0][15:0] active_quant_scale,
  input  logic [5:0][7:0] active_level_scale,

  input  logic unit_start,
  input  logic incoming_taken,
  output logic incoming_ready,
  output unit_params_t incoming,

  input  logic refine_start,
  output logic searched_full,
  output unit_params_t refined
);

  // incoming set state
  logic filled;
  logic computed;
  logic started;
  logic copied;
  logic move;

  // descriptor fields
  logic [5:0] size;
  logic [6:0] ctu;
  logic [1:0] unit;
  logic [5:0] qp_eff;
  logic [5:0] qp_clamped;
  logic [5:0] size_field;
  logic [4:0] beat;

  // entries, gated a beat pair at a time
  logic [15:0][59:0] entry_pair;
  logic [15:0] pair_clk;
  logic [59:0] pair_data;

  // register copy
  logic snapshot;
  logic [3:0] qp_div6;
  logic [2:0] qp_mod6;
  logic [3:0] qp_shift;
  logic [15:0] selected_quant_scale;
  logic [7:0] selected_level_scale;
  logic [15:0] quant_scale;
  logic [7:0] level_scale;
  logic [3:0] weight_y;
  logic [3:0] weight_cb;
  logic [3:0] weight_cr;
  logic [7:0] run_start_bits;
  logic [7:0] escape_bits;
  logic [15:0] lambda;
  logic [7:0] left_bits;
  logic [7:0] above_bits;
  logic [15:0] escape_threshold;

  // threshold and limit engine
  logic busy;
  logic [5:0] step;
  logic load_phase;
  logic multiply_phase;
  logic reload_phase;
  logic finish_phase;
  logic [23:0] product;
  logic [16:0] partial;
  logic [7:0] multiplier;
  logic [3:0] shift_left;
  logic saturated;
  logic [15:0] threshold;
  logic [15:0] remainder;
  logic [15:0] quotient;
  logic [16:0] dividend;
  logic [8:0] trial_low;
  logic [9:0] trial_high;
  logic [9:0] trial_high_borrow;
  logic [17:0] trial;
  logic [7:0] divide_bits;
  logic [16:0] limit;
  logic [16:0] limit_left;
  logic [16:0] limit_above;

  // later sets
  unit_params_t searched;
  logic searched_clk;
  logic refined_clk;

  // incoming set state
  assign move = copied & ~searched_full;
  assign incoming_ready = filled & computed & ~started;

  always_ff @(posedge clk) begin
    if (rst) begin
      incoming_free <= 1'b1;
      filled <= 1'b0;
      started <= 1'b0;
      copied <= 1'b0;
    end else if (move) begin
      incoming_free <= 1'b1;
      filled <= 1'b0;
      started <= 1'b0;
      copied <= 1'b0;
    end else begin
      if (descriptor_taken) begin
        incoming_free <= 1'b0;
      end
      if (unit_filled) begin
        filled <= 1'b1;
      end
      if (unit_start) begin
        started <= 1'b1;
      end
      if (incoming_taken) begin
        copied <= 1'b1;
      end
    end
  end

  assign commit_point = descriptor_taken & (descriptor_load ? (palette_data[8:7] == 2'd0) : (unit == 2'd0));

  // descriptor capture
  assign size_field = palette_data[14:9];
  assign qp_clamped = (palette_data[20:15] > 6'd51) ? 6'd51 : palette_data[20:15];

  always_ff @(posedge clk) begin
    if (descriptor_load) begin
      ctu <= palette_data[6:0];
      unit <= palette_data[8:7];
      size <= (size_field == 6'd0 || size_field > 6'd32) ? 6'd32 : size_field;
      qp_eff <= (qp_clamped < 6'd4) ? 6'd4 : qp_clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else if (descriptor_load) begin
      beat <= '0;
    end else if (entry_load && !beat[4]) begin
      beat <= beat + 5'd1;
    end
  end

  // entries that never arrive stay zero
  assign pair_data = descriptor_load ? '0 : {palette_data[61:32], palette_data[29:0]};

  for (genvar j = 0; j < 16; j++) begin : g_pair
    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (descriptor_load | (entry_load & (beat == 5'(j)))),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[j])
    );

    logic [59:0] pair;

    always_ff @(posedge pair_clk[j]) begin
      pair <= pair_data;
    end

    assign entry_pair[j] = pair;
  end

  // register copy, one cycle after the descriptor so that a commit has landed
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot <= 1'b0;
    end else begin
      snapshot <= descriptor_taken;
    end
  end

  always_comb begin
    qp_div6 = 4'd0;
    qp_mod6 = 3'd0;
    for (int q = 0; q < 52; q++) begin
      if (qp_eff == 6'(q)) begin
        qp_div6 = 4'(q / 6);
        qp_mod6 = 3'(q % 6);
      end
    end
    selected_quant_scale = active_quant_scale[0];
    selected_level_scale = active_level_scale[0];
    for (int m = 1; m < 6; m++) begin
      if (qp_mod6 == 3'(m)) begin
        selected_quant_scale = active_quant_scale[m];
        selected_level_scale = active_level_scale[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      qp_shift <= qp_div6;
      quant_scale <= selected_quant_scale;
      level_scale <= selected_level_scale;
      weight_y <= active_weights[3:0];
      weight_cb <= active_weights[7:4];
      weight_cr <= active_weights[11:8];
      run_start_bits <= active_run_bits[23:16];
      escape_bits <= active_run_bits[31:24];
      lambda <= active_lambda;
      left_bits <= active_run_bits[7:0];
      above_bits <= active_run_bits[15:8];
      escape_threshold <= active_threshold;
    end
  end

  // engine steps: 0 loads, 1 to 16 divide for the left limit (1 to 8 also
  // multiply), 17 reloads, 18 to 33 divide for the above limit, 34 finishes
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      computed <= 1'b0;
      step <= '0;
      load_phase <= 1'b0;
      multiply_phase <= 1'b0;
      reload_phase <= 1'b0;
      finish_phase <= 1'b0;
    end else begin
      load_phase <= snapshot;
      multiply_phase <= ~snapshot & busy & (step <= 6'd7);
      reload_phase <= ~snapshot & busy & (step == 6'd16);
      finish_phase <= ~snapshot & busy & (step == 6'd33);
      if (move) begin
        computed <= 1'b0;
      end else if (snapshot) begin
        busy <= 1'b1;
        computed <= 1'b0;
        step <= '0;
      end else if (busy) begin
        step <= step + 6'd1;
        if (finish_phase) begin
          busy <= 1'b0;
          computed <= 1'b1;
        end
      end
    end
  end

  // threshold: add and shift right over the level scale bits, then shift
  // left by qp_shift, keeping any bit that passes 2^22 as saturation
  assign partial = {1'b0, product[23:8]} + (multiplier[0] ? {1'b0, escape_threshold} : 17'd0);

  always_ff @(posedge clk) begin
    if (load_phase) begin
      product <= '0;
      multiplier <= level_scale;
      shift_left <= qp_shift;
      saturated <= 1'b0;
    end else if (multiply_phase) begin
      product <= {partial, product[7:1]};
      multiplier <= {1'b0, multiplier[7:1]};
    end else if (busy && shift_left != 4'd0) begin
      product <= {product[22:0], 1'b0};
      shift_left <= shift_left - 4'd1;
      saturated <= saturated | (product[23:22] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (finish_phase) begin
      threshold <= (saturated || product[23:22] != 2'd0) ? 16'hFFFF : product[21:6];
    end
  end

  // limits: restoring division of 256 bits - 1 by lambda, {bits - 1, ff}
  assign divide_bits = reload_phase ? left_bits : above_bits;
  // carry select on the upper byte keeps the subtract within a cycle
  assign dividend = {remainder, quotient[15]};
  assign trial_low = {1'b0, dividend[7:0]} - {1'b0, lambda[7:0]};
  assign trial_high = {1'b0, dividend[16:8]} - {2'd0, lambda[15:8]};
  assign trial_high_borrow = {1'b0, dividend[16:8]} - {2'd0, lambda[15:8]} - 10'd1;
  assign trial = {trial_low[8] ? trial_high_borrow : trial_high, trial_low[7:0]};

  always_ff @(posedge clk) begin
    if (load_phase) begin
      remainder <= '0;
      quotient <= {left_bits - 8'd1, 8'hFF};
    end else if (reload_phase) begin
      remainder <= '0;
      quotient <= {above_bits - 8'd1, 8'hFF};
    end else if (busy && !finish_phase) begin
      if (!trial[17]) begin
        remainder <= trial[15:0];
        quotient <= {quotient[14:0], 1'b1};
      end else begin
        remainder <= {remainder[14:0], quotient[15]};
        quotient <= {quotient[14:0], 1'b0};
      end
    end
  end

  always_comb begin
    if (divide_bits == 8'd0) begin
      limit = '0;
    end else if (lambda == 16'd0) begin
      limit = 17'h1FFFF;
    end else begin
      limit = {1'b0, quotient} + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reload_phase) begin
      limit_left <= limit;
    end
    if (finish_phase) begin
      limit_above <= limit;
    end
  end

  // incoming set as the lanes see it
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      incoming.entry[2 * j] = entry_pair[j][29:0];
      incoming.entry[2 * j + 1] = entry_pair[j][59:30];
    end
    incoming.size = size;
    incoming.ctu = ctu;
    incoming.unit = unit;
    incoming.qp_eff = qp_eff;
    incoming.quant_scale = quant_scale;
    incoming.level_scale = level_scale;
    incoming.qp_shift = qp_shift;
    incoming.threshold = threshold;
    incoming.weight_y = weight_y;
    incoming.weight_cb = weight_cb;
    incoming.weight_cr = weight_cr;
    incoming.limit_left = limit_left;
    incoming.limit_above = limit_above;
    incoming.run_start_bits = run_start_bits;
    incoming.escape_bits = escape_bits;
  end

  // searched and refined sets
  always_ff @(posedge clk) begin
    if (rst) begin
      searched_full <= 1'b0;
    end else if (move) begin
      searched_full <= 1'b1;
    end else if (refine_start) begin
      searched_full <= 1'b0;
    end
  end

  clock_gate u_searched_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (searched_clk)
  );

  clock_gate u_refined_gate (
    .clk         (clk),
    .enable      (refine_start),
    .test_enable (scan_en),
    .gated_clk   (refined_clk)
  );

  always_ff @(posedge searched_clk) begin
    searched <= incoming;
  end

  always_ff @(posedge refined_clk) begin
    refined <= searched;
  end

endmodule
