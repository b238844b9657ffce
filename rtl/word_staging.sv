module word_staging
  import platypus_pal_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [5:0] position_index,
  input  pixel_t position_level,
  input  logic complete,
  input  logic odd_row,
  input  logic [7:0] address,
  input  logic last,

  output logic word_valid,
  output logic [7:0] word_addr,
  output logic word_last,
  output logic [31:0] word_index,
  output logic [127:0] word_levels,
  output logic [3:0] word_escape,
  input  logic word_taken
);

  localparam int DEPTH = 24;

  typedef struct packed {
    pixel_t level;
    logic [5:0] index;
  } position_t;

  position_t fresh;
  position_t [DEPTH-1:0] delayed;
  position_t [3:0] slot;
  logic odd;

  // rows interleave one a cycle, so the previous position of a row is eight cycles older
  always_ff @(posedge clk) begin
    fresh <= '{level: position_level, index: position_index};
    delayed <= {delayed[DEPTH-2:0], fresh};
  end

  always_ff @(posedge clk)
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= complete;

  always_ff @(posedge clk) begin
    word_addr <= address;
    word_last <= last;
    odd <= odd_row;
  end

  // odd rows run right to left
  always_comb
    if (odd)
      slot = {delayed[23], delayed[15], delayed[7], fresh};
    else
      slot = {fresh, delayed[7], delayed[15], delayed[23]};

  always_comb
    for (int p = 0; p < 4; p++) begin
      word_index[8*p +: 8] = {2'b00, slot[p].index};
      word_levels[32*p +: 32] = {2'b00, slot[p].level};
      word_escape[p] = slot[p].index[5];
    end

  // the next cycle shifts the oldest position of this word out
  always_ff @(posedge clk)
    if (!rst && word_valid)
      assert (word_taken);

endmodule
