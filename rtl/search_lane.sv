module search_lane
  import platypus_pal_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4,
  localparam int GROUPS = 4 / LANES
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic start,
  input  logic ctu_set,
  input  logic [1:0] unit_number,
  input  logic parity,
  input  unit_params_t incoming,
  output logic ready,

  output logic [GROUPS-1:0] bank_ce,
  output logic bank_set,
  output logic [7:0] bank_addr,
  input  logic [GROUPS-1:0][127:0] bank_rdata,

  output logic word_valid,
  output logic word_last,
  output logic word_parity,
  output logic [7:0] word_addr,
  output logic [31:0] word_index,
  output logic [127:0] word_levels,
  output logic [3:0] word_escape,
  output logic [25:0] distortion,
  input  logic word_taken
);

  localparam int POSITIONS = 256 * GROUPS;
  localparam int COUNT_WIDTH = $clog2(POSITIONS);
  localparam int SUM_WIDTH = 16 + COUNT_WIDTH;

  // cycles after the read: 2 pixel plus carry, 3 to 7 search and quantizer,
  // 8 rebuilt value, 9 error and carry, 10 distortion, 11 sum and staging
  localparam int LAST_STAGE = 11;

  logic palette_clock;
  pixel_t [ENTRIES-1:0] entry;
  logic [5:0] size;
  logic [7:0][2:0][3:0] weight;
  logic [15:0] threshold;
  logic [15:0] quant_scale;
  logic [7:0] level_scale;
  logic [2:0][3:0] qp_shift;
  logic unit_set;
  logic [1:0] unit;
  logic unit_parity;

  logic issuing;
  logic [COUNT_WIDTH-1:0] issue_count;
  logic [2:0] issue_row;
  logic [4:0] issue_position;
  logic [1:0] issue_pixel;
  logic issue_group;
  logic [LAST_STAGE:1] valid;
  logic [LAST_STAGE:1] first;
  logic [2:1][1:0] pixel_select;
  logic [2:1] group_select;
  logic [2:1] row_start;

  logic [GROUPS-1:0][119:0] read_word;
  pixel_t source_pixel;
  logic [2:0][7:0] carry;
  logic [2:0][7:0] carry_in;
  pixel_t x_next;
  pixel_t [6:0] x;
  pixel_t [6:0] source;

  logic [4:0] match_index;
  logic match_escape;
  pixel_t level;
  pixel_t quantized;
  pixel_t [4:0] level_delay;
  logic [2:0][5:0] index_delay;
  pixel_t rebuilt;
  logic [2:0][10:0] error;
  logic [2:0][9:0] tail_difference;
  logic [3:0] tail_weight_y;
  logic [3:0] tail_weight_cb;
  logic [3:0] tail_weight_cr;
  logic [15:0] tail_distance;
  logic [SUM_WIDTH-1:0] sum;

  logic [COUNT_WIDTH-1:0] output_count;
  logic [2:0] output_row;
  logic [4:0] output_position;
  logic [1:0] output_group;
  logic output_odd;

  // palette copy, loaded once per unit; weights and shift are held in several
  // copies to split their fan-out, and must not be merged
  clock_gate u_palette_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (palette_clock)
  );

  always_ff @(posedge palette_clock) begin
    entry <= incoming.entry;
    size <= incoming.size;
    weight <= {8{incoming.weight_cr, incoming.weight_cb, incoming.weight_y}};
    threshold <= incoming.threshold;
    quant_scale <= incoming.quant_scale;
    level_scale <= incoming.level_scale;
    qp_shift <= {3{incoming.qp_shift}};
    unit_set <= ctu_set;
    unit <= unit_number;
    unit_parity <= parity;
  end

  // read sequence
  always_ff @(posedge clk)
    if (rst)
      issuing <= 1'b0;
    else if (start)
      issuing <= 1'b1;
    else if (issue_count == COUNT_WIDTH'(POSITIONS - 1))
      issuing <= 1'b0;

  always_ff @(posedge clk)
    if (rst || start)
      issue_count <= '0;
    else if (issuing)
      issue_count <= issue_count + 1'b1;

  assign issue_row = issue_count[2:0];
  assign issue_position = issue_count[7:3];
  assign issue_group = (GROUPS > 1) && issue_count[COUNT_WIDTH-1];
  assign issue_pixel = issue_position[1:0] ^ {2{issue_row[0]}};

  always_comb
    for (int j = 0; j < GROUPS; j++)
      bank_ce[j] = issuing && (int'(issue_group) == j);

  assign bank_set = unit_set;
  assign bank_addr = {unit, issue_row, issue_position[4:2] ^ {3{issue_row[0]}}};

  // pipeline valid and unit start flags
  always_ff @(posedge clk)
    if (rst) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[LAST_STAGE-1:1], issuing};
      first <= {first[LAST_STAGE-1:1], issuing && (issue_count == '0)};
    end

  // the copy may load once no pixel in flight reaches the palette after the next cycle
  assign ready = !issuing && !(|valid[6:1]) && !start;

  always_ff @(posedge clk) begin
    pixel_select <= {pixel_select[1], issue_pixel};
    group_select <= {group_select[1], issue_group};
    row_start <= {row_start[1], issue_position == 5'd0};
  end

  // read data
  always_ff @(posedge clk)
    for (int j = 0; j < GROUPS; j++)
      read_word[j] <= bank_rdata[j][119:0];

  // pixel plus carried error
  assign source_pixel = read_word[GROUPS > 1 ? int'(group_select[2]) : 0][30*pixel_select[2] +: 30];
  assign carry_in = row_start[2] ? '0 : carry;

  always_comb
    for (int c = 0; c < 3; c++) begin
      logic signed [11:0] total;
      total = $signed({2'b00, source_pixel[10*c +: 10]}) + $signed({{4{carry_in[c][7]}}, carry_in[c]});
      if (total < 0)
        x_next[10*c +: 10] = 10'd0;
      else if (total > 12'sd1023)
        x_next[10*c +: 10] = 10'd1023;
      else
        x_next[10*c +: 10] = total[9:0];
    end

  always_ff @(posedge clk) begin
    x <= {x[5:0], x_next};
    source <= {source[5:0], source_pixel};
  end

  // search and quantizer, both on x
  nearest_entry u_search (
    .clk       (clk),
    .value     (x[0]),
    .entry     (entry),
    .size      (size),
    .weight    (weight),
    .threshold (threshold),
    .index     (match_index),
    .escape    (match_escape)
  );

  for (genvar c = 0; c < 3; c++) begin : g_quantizer
    escape_quantizer u_quantizer (
      .clk         (clk),
      .value       (x[0][10*c +: 10]),
      .quant_scale (quant_scale),
      .level_scale (level_scale),
      .qp_shift    (qp_shift[c]),
      .level       (level[10*c +: 10]),
      .rebuilt     (quantized[10*c +: 10])
    );
  end

  // rebuilt value
  always_ff @(posedge clk)
    rebuilt <= match_escape ? quantized : entry[match_index];

  always_ff @(posedge clk) begin
    level_delay <= {level_delay[3:0], level};
    index_delay <= {index_delay[1:0], match_escape ? 6'(ESCAPE_INDEX) : {1'b0, match_index}};
  end

  // error and carry clip
  always_comb
    for (int c = 0; c < 3; c++)
      error[c] = {1'b0, x[6][10*c +: 10]} - {1'b0, rebuilt[10*c +: 10]};

  always_ff @(posedge clk)
    for (int c = 0; c < 3; c++)
      if ($signed(error[c]) < -11'sd128)
        carry[c] <= 8'h80;
      else if ($signed(error[c]) > 11'sd127)
        carry[c] <= 8'h7f;
      else
        carry[c] <= error[c][7:0];

  // distortion against the source pixel
  always_ff @(posedge clk)
    for (int c = 0; c < 3; c++)
      tail_difference[c] <= (source[6][10*c +: 10] > rebuilt[10*c +: 10]) ? source[6][10*c +: 10] - rebuilt[10*c +: 10] : rebuilt[10*c +: 10] - source[6][10*c +: 10];

  // the palette copy moves on before the last pixels leave the tail
  always_ff @(posedge clk)
    if (first[9]) begin
      tail_weight_y <= weight[0][0];
      tail_weight_cb <= weight[0][1];
      tail_weight_cr <= weight[0][2];
    end

  always_ff @(posedge clk) begin
    logic [13:0] y;
    logic [13:0] cb;
    logic [13:0] cr;
    y = tail_weight_y * tail_difference[0];
    cb = tail_weight_cb * tail_difference[1];
    cr = tail_weight_cr * tail_difference[2];
    tail_distance <= 16'(y) + 16'(cb) + 16'(cr);
  end

  always_ff @(posedge clk)
    if (first[LAST_STAGE])
      sum <= SUM_WIDTH'(tail_distance);
    else if (valid[LAST_STAGE])
      sum <= sum + SUM_WIDTH'(tail_distance);

  assign distortion = 26'(sum);

  // staging position, counted from the unit start
  always_ff @(posedge clk)
    if (rst || first[LAST_STAGE-1])
      output_count <= '0;
    else
      output_count <= output_count + 1'b1;

  always_ff @(posedge clk)
    if (first[LAST_STAGE-1])
      word_parity <= unit_parity;

  assign output_row = output_count[2:0];
  assign output_position = output_count[7:3];
  assign output_group = 2'(LANE + LANES * (int'(output_count) >> 8));
  assign output_odd = output_row[0];

  word_staging u_staging (
    .clk            (clk),
    .rst            (rst),
    .position_index (index_delay[2]),
    .position_level (index_delay[2][5] ? level_delay[4] : '0),
    .complete       (valid[LAST_STAGE] && (output_position[1:0] == 2'b11)),
    .odd_row        (output_odd),
    .address        ({output_group, output_row, output_position[4:2] ^ {3{output_odd}}}),
    .last           (output_count == COUNT_WIDTH'(POSITIONS - 1)),
    .word_valid     (word_valid),
    .word_addr      (word_addr),
    .word_last      (word_last),
    .word_index     (word_index),
    .word_levels    (word_levels),
    .word_escape    (word_escape),
    .word_taken     (word_taken)
  );

endmodule
