module escape_quantizer
  import platypus_pal_pkg::*;
(
  input  logic clk,
  input  logic [9:0] value,
  input  logic [15:0] quant_scale,
  input  logic [7:0] level_scale,
  input  logic [3:0] qp_shift,
  output logic [9:0] level,
  output logic [9:0] rebuilt
);

  logic [1:0][17:0] partial;
  logic [26:0] rounding;
  logic [26:0] product;
  logic [13:0] scaled;
  logic [13:0] shifted;
  logic [9:0] clipped;
  logic [1:0][13:0] level_partial;
  logic [5:0] level_rounding;
  logic [17:0] level_product;
  logic [25:0] level_shifted;

  // rounding terms of both steps, constant over a unit
  assign rounding = 27'(1) << (13 + qp_shift);
  assign level_rounding = (qp_shift < 4'd6) ? 6'(6'd32 >> qp_shift) : 6'd0;

  // value times scale, split in two bytes of the scale
  always_ff @(posedge clk)
    for (int j = 0; j < 2; j++)
      partial[j] <= value * quant_scale[8*j +: 8];

  assign product = 27'(partial[0]) + (27'(partial[1]) << 8) + rounding;
  assign scaled = product[26:13];

  always_ff @(posedge clk)
    shifted <= scaled >> (qp_shift + 4'd1);

  assign clipped = (shifted[13:10] != '0) ? 10'd1023 : shifted[9:0];

  always_ff @(posedge clk)
    level <= clipped;

  // dequantize, with the rounding added ahead of the shift
  always_ff @(posedge clk)
    for (int j = 0; j < 2; j++)
      level_partial[j] <= clipped * level_scale[4*j +: 4];

  always_ff @(posedge clk)
    level_product <= 18'(level_partial[0]) + (18'(level_partial[1]) << 4) + 18'(level_rounding);

  assign level_shifted = 26'(level_product) << qp_shift;

  always_ff @(posedge clk)
    rebuilt <= (level_shifted[25:16] != '0) ? 10'd1023 : level_shifted[15:6];

endmodule
