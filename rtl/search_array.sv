module search_array
  import platypus_pal_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk_rise,
  input  logic clk_fall,
  input  logic rst,
  input  logic scan_en,

  input  logic unit_start,
  output logic issue_ready,
  input  logic unit_ctu_set,
  input  logic [1:0] unit_number,
  input  logic unit_parity,
  input  unit_params_t incoming,
  output logic incoming_taken,

  output logic [3:0] bank_ce,
  output logic [3:0] bank_set,
  output logic [3:0][7:0] bank_addr,
  input  logic [3:0][127:0] bank_rdata,

  output logic map_we,
  output logic map_parity,
  output logic [7:0] map_addr,
  output logic [31:0] map_wdata,
  output logic escape_we,
  output logic [127:0] escape_wdata,

  output logic unit_done,
  output logic unit_done_parity,
  output logic [255:0] unit_done_bitmap,
  output logic [10:0] unit_done_escapes,
  output logic [31:0] unit_done_distortion
);

  localparam int GROUPS = 4 / LANES;
  localparam int STAGGER = 8;
  localparam int START_DEPTH = STAGGER * (LANES - 1) + 1;

  logic ctu_set;
  logic [1:0] number;
  logic parity;
  logic [START_DEPTH-1:0] start_delay;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_ready;

  logic [LANES-1:0] word_valid;
  logic [LANES-1:0] word_last;
  logic [LANES-1:0] word_parity;
  logic [LANES-1:0][7:0] word_addr;
  logic [LANES-1:0][31:0] word_index;
  logic [LANES-1:0][127:0] word_levels;
  logic [LANES-1:0][3:0] word_escape;
  logic [LANES-1:0][25:0] lane_distortion;
  logic [LANES-1:0] word_taken;

  logic [3:0] escape_flags;
  logic [2:0] word_escapes;
  logic [25:0] distortion;
  logic [25:0] selected_distortion;
  logic unit_end;
  logic [255:0] bitmap;
  logic [10:0] escapes;
  logic result_clock;

  // unit fields, held for the lanes that start later
  always_ff @(posedge clk_rise)
    if (unit_start) begin
      ctu_set <= unit_ctu_set;
      number <= unit_number;
      parity <= unit_parity;
    end

  // lane starts, eight cycles apart
  always_ff @(posedge clk_rise)
    if (rst)
      start_delay <= '0;
    else
      start_delay <= {start_delay[START_DEPTH-2:0], unit_start};

  always_comb
    for (int l = 0; l < LANES; l++)
      lane_start[l] = start_delay[STAGGER * l];

  always_ff @(posedge clk_rise)
    if (rst)
      incoming_taken <= 1'b0;
    else
      incoming_taken <= lane_start[LANES-1];

  assign issue_ready = lane_ready[0];

  // lanes, even ones on the rise root and odd ones on the fall root
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [GROUPS-1:0] lane_ce;
    logic lane_set;
    logic [7:0] lane_addr;
    logic [GROUPS-1:0][127:0] lane_rdata;

    for (genvar j = 0; j < GROUPS; j++) begin : g_bank
      assign bank_ce[l + LANES * j] = lane_ce[j];
      assign bank_set[l + LANES * j] = lane_set;
      assign bank_addr[l + LANES * j] = lane_addr;
      assign lane_rdata[j] = bank_rdata[l + LANES * j];
    end

    search_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk         ((l % 2 == 0) ? clk_rise : clk_fall),
      .rst         (rst),
      .scan_en     (scan_en),
      .start       (lane_start[l]),
      .ctu_set     (ctu_set),
      .unit_number (number),
      .parity      (parity),
      .incoming    (incoming),
      .ready       (lane_ready[l]),
      .bank_ce     (lane_ce),
      .bank_set    (lane_set),
      .bank_addr   (lane_addr),
      .bank_rdata  (lane_rdata),
      .word_valid  (word_valid[l]),
      .word_last   (word_last[l]),
      .word_parity (word_parity[l]),
      .word_addr   (word_addr[l]),
      .word_index  (word_index[l]),
      .word_levels (word_levels[l]),
      .word_escape (word_escape[l]),
      .distortion  (lane_distortion[l]),
      .word_taken  (word_taken[l])
    );
  end

  // write port, lowest lane first
  always_comb begin
    word_taken = '0;
    for (int l = 0; l < LANES; l++)
      if (word_valid[l] && word_taken == '0)
        word_taken[l] = 1'b1;
  end

  always_comb begin
    map_parity = 1'b0;
    map_addr = '0;
    map_wdata = '0;
    escape_wdata = '0;
    escape_flags = '0;
    selected_distortion = '0;
    for (int l = 0; l < LANES; l++)
      if (word_taken[l]) begin
        map_parity = word_parity[l];
        map_addr = word_addr[l];
        map_wdata = word_index[l];
        escape_wdata = word_levels[l];
        escape_flags = word_escape[l];
        selected_distortion = lane_distortion[l];
      end
  end

  assign map_we = |word_valid;
  assign escape_we = |escape_flags;
  assign word_escapes = 3'(escape_flags[0]) + 3'(escape_flags[1]) + 3'(escape_flags[2]) + 3'(escape_flags[3]);

  // unit results
  assign unit_end = word_taken[LANES-1] && word_last[LANES-1];

  always_ff @(posedge clk_rise)
    if (rst || unit_end)
      bitmap <= '0;
    else if (escape_we)
      bitmap[map_addr] <= 1'b1;

  always_ff @(posedge clk_rise)
    if (rst || unit_end)
      escapes <= '0;
    else if (map_we)
      escapes <= escapes + 11'(word_escapes);

  always_ff @(posedge clk_rise)
    if (word_taken[0] && word_last[0])
      distortion <= lane_distortion[0];
    else if (|(word_taken & word_last))
      distortion <= distortion + selected_distortion;

  clock_gate u_result_gate (
    .clk         (clk_rise),
    .enable      (unit_end),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    unit_done_parity <= map_parity;
    unit_done_bitmap <= bitmap | (256'(escape_we) << map_addr);
    unit_done_escapes <= escapes + 11'(word_escapes);
    unit_done_distortion <= 32'(distortion + selected_distortion);
  end

  always_ff @(posedge clk_rise)
    if (rst)
      unit_done <= 1'b0;
    else
      unit_done <= unit_end;

  // the lane stagger keeps completed words one a cycle
  always_ff @(posedge clk_rise)
    if (!rst)
      assert ($onehot0(word_valid));

endmodule
