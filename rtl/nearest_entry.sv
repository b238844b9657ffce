module nearest_entry
  import platypus_pal_pkg::*;
(
  input  logic clk,
  input  pixel_t value,
  input  pixel_t [ENTRIES-1:0] entry,
  input  logic [5:0] size,
  input  logic [7:0][2:0][3:0] weight,
  input  logic [15:0] threshold,
  output logic [4:0] index,
  output logic escape
);

  logic [ENTRIES-1:0][2:0][9:0] difference;
  logic [ENTRIES-1:0][2:0] negative;
  logic [ENTRIES-1:0][15:0] distance;
  logic [15:0][15:0] pair_distance;
  logic [15:0] pair_index;
  logic [3:0][15:0] quarter_distance;
  logic [3:0][2:0] quarter_index;

  // a negative difference is kept inverted, and its missing one is added with the weights
  always_ff @(posedge clk)
    for (int i = 0; i < ENTRIES; i++)
      for (int c = 0; c < 3; c++) begin
        logic [10:0] forward;
        forward = {1'b0, value[10*c +: 10]} - {1'b0, entry[i][10*c +: 10]};
        difference[i][c] <= forward[9:0] ^ {10{forward[10]}};
        negative[i][c] <= forward[10];
      end

  // weighted sum, entries past the palette size never win
  always_ff @(posedge clk)
    for (int i = 0; i < ENTRIES; i++) begin
      logic [15:0] sum;
      sum = '0;
      for (int c = 0; c < 3; c++) begin
        logic [13:0] term;
        term = weight[i/4][c] * difference[i][c];
        sum = sum + 16'(term) + (negative[i][c] ? 16'(weight[i/4][c]) : 16'd0);
      end
      if (i < int'(size))
        distance[i] <= sum;
      else
        distance[i] <= '1;
    end

  // minimum search, the lower index on a tie
  always_ff @(posedge clk)
    for (int p = 0; p < 16; p++) begin
      pair_index[p] <= distance[2*p+1] < distance[2*p];
      pair_distance[p] <= (distance[2*p+1] < distance[2*p]) ? distance[2*p+1] : distance[2*p];
    end

  always_ff @(posedge clk)
    for (int q = 0; q < 4; q++) begin
      logic right_first;
      logic right_second;
      logic [15:0] first;
      logic [15:0] second;
      logic [1:0] first_index;
      logic [1:0] second_index;
      right_first = pair_distance[4*q+1] < pair_distance[4*q];
      right_second = pair_distance[4*q+3] < pair_distance[4*q+2];
      first = right_first ? pair_distance[4*q+1] : pair_distance[4*q];
      second = right_second ? pair_distance[4*q+3] : pair_distance[4*q+2];
      first_index = right_first ? {1'b1, pair_index[4*q+1]} : {1'b0, pair_index[4*q]};
      second_index = right_second ? {1'b1, pair_index[4*q+3]} : {1'b0, pair_index[4*q+2]};
      if (second < first) begin
        quarter_distance[q] <= second;
        quarter_index[q] <= {1'b1, second_index};
      end else begin
        quarter_distance[q] <= first;
        quarter_index[q] <= {1'b0, first_index};
      end
    end

  // escape when every quarter exceeds the threshold
  always_ff @(posedge clk) begin
    logic right_first;
    logic right_second;
    logic [15:0] first;
    logic [15:0] second;
    logic [3:0] first_index;
    logic [3:0] second_index;
    right_first = quarter_distance[1] < quarter_distance[0];
    right_second = quarter_distance[3] < quarter_distance[2];
    first = right_first ? quarter_distance[1] : quarter_distance[0];
    second = right_second ? quarter_distance[3] : quarter_distance[2];
    first_index = right_first ? {1'b1, quarter_index[1]} : {1'b0, quarter_index[0]};
    second_index = right_second ? {1'b1, quarter_index[3]} : {1'b0, quarter_index[2]};
    index <= (second < first) ? {1'b1, second_index} : {1'b0, first_index};
    escape <= (quarter_distance[0] > threshold) && (quarter_distance[1] > threshold) && (quarter_distance[2] > threshold) && (quarter_distance[3] > threshold);
  end

endmodule
