module platypus_pal
  import platypus_pal_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ctrl_clk,
  input  logic ctrl_rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic pixel_valid,
  input  logic pixel_last,
  input  logic [127:0] pixel_data,
  output logic pixel_ready,

  input  logic palette_valid,
  input  logic palette_last,
  input  logic [63:0] palette_data,
  output logic palette_ready,

  output logic index_valid,
  output logic index_last,
  output logic [63:0] index_data,
  input  logic index_ready,

  output logic recon_valid,
  output logic recon_last,
  output logic [127:0] recon_data,
  input  logic recon_ready,

  output logic summary_valid,
  output logic [31:0] summary_data,
  input  logic summary_ready,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata
);

  logic clk_rise;
  logic clk_fall;
  logic clk_control;
  logic rst;
  logic control_rst;

  // register access
  logic access;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic commit_point;
  logic unit_completed;
  logic [11:0] active_weights;
  logic [15:0] active_threshold;
  logic [15:0] active_lambda;
  logic [31:0] active_run_bits;
  logic [5:0][15:0] active_quant_scale;
  logic [5:0][7:0] active_level_scale;

  // palette chain
  logic descriptor_load;
  logic descriptor_taken;
  logic entry_load;
  logic unit_filled;
  logic incoming_free;
  logic incoming_ready;
  logic searched_full;
  unit_params_t incoming;
  unit_params_t refined;

  // loader writes
  logic load_we;
  logic load_set;
  logic [1:0] load_bank;
  logic [7:0] load_addr;
  logic [119:0] load_data;

  // search
  logic unit_start;
  logic issue_ready;
  logic unit_ctu_set;
  logic [1:0] unit_number;
  logic unit_parity;
  logic incoming_taken;
  logic [3:0] bank_ce;
  logic [3:0] bank_set;
  logic [3:0][7:0] bank_addr;
  logic [3:0][127:0] bank_rdata;
  logic [3:0] bank_read_set;
  logic map_we;
  logic map_parity;
  logic [7:0] map_addr;
  logic [31:0] map_wdata;
  logic escape_we;
  logic [127:0] escape_wdata;
  logic unit_done;
  logic unit_done_parity;
  logic [255:0] unit_done_bitmap;
  logic [10:0] unit_done_escapes;
  logic [31:0] unit_done_distortion;

  // finished searches, one slot a parity
  logic [1:0] slot_clk;
  logic [1:0][255:0] slot_bitmap;
  logic [1:0][10:0] slot_escapes;
  logic [1:0][31:0] slot_distortion;
  logic refined_clk;
  logic [10:0] refined_escapes;
  logic [31:0] refined_distortion;

  // refinement and packer
  logic refine_ready;
  logic refine_start;
  logic refine_go;
  logic refined_parity;
  logic escape_parity;
  logic unit_free;
  logic refine_start_ready;
  logic refine_map_ce;
  logic [7:0] refine_map_addr;
  logic [31:0] refine_map_rdata;
  logic map_read_parity;
  logic final_valid;
  logic final_ready;
  logic [7:0] final_addr;
  logic [3:0][5:0] final_index;
  logic final_has_escape;
  logic final_last;
  logic [10:0] run_count;
  logic [29:0] rewrite_distortion;
  logic packer_start_ready;
  logic packer_escape_ce;
  logic [7:0] packer_escape_addr;
  logic [127:0] packer_escape_rdata;
  logic escape_read_parity;
  logic packer_recon_we;
  logic [1:0] packer_recon_bank;
  logic [7:0] packer_recon_addr;
  logic [127:0] packer_recon_wdata;
  logic recon_unit_written;

  // reconstruction sets
  logic write_set;
  logic hand_over;
  logic [1:0] recon_busy;
  logic [1:0][6:0] recon_ctu;
  logic [1:0] recon_first;
  logic recon_read_ce;
  logic recon_read_set;
  logic [1:0] recon_read_bank;
  logic [7:0] recon_read_addr;

  // memory ports
  logic [1:0][3:0] original_ce;
  logic [1:0][3:0] original_we;
  logic [1:0][3:0][7:0] original_addr;
  logic [1:0][3:0][127:0] original_rdata;
  logic [1:0][3:0] recon_ce;
  logic [1:0][3:0] recon_we;
  logic [1:0][3:0][7:0] recon_addr;
  logic [1:0][3:0][127:0] recon_rdata;
  logic [1:0] index_ce;
  logic [1:0] index_we;
  logic [1:0][7:0] index_addr;
  logic [1:0][31:0] index_rdata;
  logic [1:0] escape_ce;
  logic [1:0] escape_mem_we;
  logic [1:0][7:0] escape_addr;
  logic [1:0][127:0] escape_rdata;

  assign scan_out = '0;

  // clocks and resets
  clock_control u_clock_control (
    .core_clk        (core_clk),
    .ctrl_clk        (ctrl_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_clock_rise (clk_rise),
    .core_clock_fall (clk_fall),
    .control_clock   (clk_control)
  );

  reset_sync u_core_reset (
    .clk   (clk_rise),
    .rst_n (core_rst_n),
    .rst   (rst)
  );

  reset_sync u_control_reset (
    .clk   (clk_control),
    .rst_n (ctrl_rst_n),
    .rst   (control_rst)
  );

  // registers
  register_port u_register_port (
    .control_clk  (clk_control),
    .control_rst  (control_rst),
    .core_clk     (clk_rise),
    .core_rst     (rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  assign unit_completed = index_valid & index_ready & index_last;

  register_bank #(
    .LANES (LANES)
  ) u_register_bank (
    .clk                (clk_rise),
    .rst                (rst),
    .scan_en            (scan_en),
    .access             (access),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .commit_point       (commit_point),
    .unit_completed     (unit_completed),
    .active_weights     (active_weights),
    .active_threshold   (active_threshold),
    .active_lambda      (active_lambda),
    .active_run_bits    (active_run_bits),
    .active_quant_scale (active_quant_scale),
    .active_level_scale (active_level_scale)
  );

  // input framing, loading and unit order
  tile_loader u_tile_loader (
    .clk                (clk_rise),
    .rst                (rst),
    .pixel_valid        (pixel_valid),
    .pixel_last         (pixel_last),
    .pixel_data         (pixel_data),
    .pixel_ready        (pixel_ready),
    .palette_valid      (palette_valid),
    .palette_last       (palette_last),
    .palette_data       (palette_data),
    .palette_ready      (palette_ready),
    .descriptor_load    (descriptor_load),
    .descriptor_taken   (descriptor_taken),
    .entry_load         (entry_load),
    .unit_filled        (unit_filled),
    .incoming_free      (incoming_free),
    .incoming_ready     (incoming_ready),
    .searched_full      (searched_full),
    .load_we            (load_we),
    .load_set           (load_set),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .issue_ready        (issue_ready),
    .unit_start         (unit_start),
    .unit_ctu_set       (unit_ctu_set),
    .unit_number        (unit_number),
    .unit_parity        (unit_parity),
    .unit_done          (unit_done),
    .done_parity        (unit_done_parity),
    .refine_ready       (refine_ready),
    .refine_start       (refine_start),
    .refined_parity     (refined_parity),
    .escape_parity      (escape_parity),
    .unit_free          (unit_free),
    .recon_unit_written (recon_unit_written),
    .write_set          (write_set),
    .hand_over          (hand_over),
    .recon_busy         (recon_busy),
    .recon_ctu          (recon_ctu),
    .recon_first        (recon_first)
  );

  palette_registers u_palette_registers (
    .clk                (clk_rise),
    .rst                (rst),
    .scan_en            (scan_en),
    .palette_data       (palette_data),
    .descriptor_load    (descriptor_load),
    .descriptor_taken   (descriptor_taken),
    .entry_load         (entry_load),
    .unit_filled        (unit_filled),
    .incoming_free      (incoming_free),
    .commit_point       (commit_point),
    .active_weights     (active_weights),
    .active_threshold   (active_threshold),
    .active_lambda      (active_lambda),
    .active_run_bits    (active_run_bits),
    .active_quant_scale (active_quant_scale),
    .active_level_scale (active_level_scale),
    .unit_start         (unit_start),
    .incoming_taken     (incoming_taken),
    .incoming_ready     (incoming_ready),
    .incoming           (incoming),
    .refine_start       (refine_start),
    .searched_full      (searched_full),
    .refined            (refined)
  );

  // search lanes
  search_array #(
    .LANES (LANES)
  ) u_search (
    .clk_rise             (clk_rise),
    .clk_fall             (clk_fall),
    .rst                  (rst),
    .scan_en              (scan_en),
    .unit_start           (unit_start),
    .issue_ready          (issue_ready),
    .unit_ctu_set         (unit_ctu_set),
    .unit_number          (unit_number),
    .unit_parity          (unit_parity),
    .incoming             (incoming),
    .incoming_taken       (incoming_taken),
    .bank_ce              (bank_ce),
    .bank_set             (bank_set),
    .bank_addr            (bank_addr),
    .bank_rdata           (bank_rdata),
    .map_we               (map_we),
    .map_parity           (map_parity),
    .map_addr             (map_addr),
    .map_wdata            (map_wdata),
    .escape_we            (escape_we),
    .escape_wdata         (escape_wdata),
    .unit_done            (unit_done),
    .unit_done_parity     (unit_done_parity),
    .unit_done_bitmap     (unit_done_bitmap),
    .unit_done_escapes    (unit_done_escapes),
    .unit_done_distortion (unit_done_distortion)
  );

  // search results wait here until the refinement takes the unit
  for (genvar p = 0; p < 2; p++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk_rise),
      .enable      (unit_done & (unit_done_parity == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[p])
    );

    logic [255:0] bitmap;
    logic [10:0] escapes;
    logic [31:0] distortion;

    always_ff @(posedge slot_clk[p]) begin
      bitmap <= unit_done_bitmap;
      escapes <= unit_done_escapes;
      distortion <= unit_done_distortion;
    end

    assign slot_bitmap[p] = bitmap;
    assign slot_escapes[p] = escapes;
    assign slot_distortion[p] = distortion;
  end

  clock_gate u_refined_gate (
    .clk         (clk_rise),
    .enable      (refine_start),
    .test_enable (scan_en),
    .gated_clk   (refined_clk)
  );

  always_ff @(posedge refined_clk) begin
    refined_escapes <= slot_escapes[~refined_parity];
    refined_distortion <= slot_distortion[~refined_parity];
  end

  // refinement and packing
  // the refined set and the unit's totals load on refine_start, so both units
  // start a cycle later, when their inputs already hold the new unit
  always_ff @(posedge clk_fall) begin
    if (rst) begin
      refine_go <= 1'b0;
    end else begin
      refine_go <= refine_start;
    end
  end

  assign refine_ready = refine_start_ready & packer_start_ready & ~refine_go;

  run_refinement u_refinement (
    .clk                (clk_fall),
    .rst                (rst),
    .scan_en            (scan_en),
    .unit_start         (refine_go),
    .start_ready        (refine_start_ready),
    .params             (refined),
    .escape_bitmap      (slot_bitmap[refined_parity]),
    .map_ce             (refine_map_ce),
    .map_addr           (refine_map_addr),
    .map_rdata          (refine_map_rdata),
    .final_valid        (final_valid),
    .final_ready        (final_ready),
    .final_addr         (final_addr),
    .final_index        (final_index),
    .final_has_escape   (final_has_escape),
    .final_last         (final_last),
    .run_count          (run_count),
    .rewrite_distortion (rewrite_distortion)
  );

  output_packer u_packer (
    .clk                (clk_fall),
    .rst                (rst),
    .scan_en            (scan_en),
    .unit_start         (refine_go),
    .start_ready        (packer_start_ready),
    .params             (refined),
    .escape_count       (refined_escapes),
    .lane_distortion    (refined_distortion),
    .final_valid        (final_valid),
    .final_ready        (final_ready),
    .final_addr         (final_addr),
    .final_index        (final_index),
    .final_has_escape   (final_has_escape),
    .final_last         (final_last),
    .run_count          (run_count),
    .rewrite_distortion (rewrite_distortion),
    .escape_ce          (packer_escape_ce),
    .escape_addr        (packer_escape_addr),
    .escape_rdata       (packer_escape_rdata),
    .recon_we           (packer_recon_we),
    .recon_bank         (packer_recon_bank),
    .recon_addr         (packer_recon_addr),
    .recon_wdata        (packer_recon_wdata),
    .recon_unit_written (recon_unit_written),
    .unit_free          (unit_free),
    .index_valid        (index_valid),
    .index_ready        (index_ready),
    .index_last         (index_last),
    .index_data         (index_data),
    .summary_valid      (summary_valid),
    .summary_ready      (summary_ready),
    .summary_data       (summary_data)
  );

  recon_output u_recon_output (
    .clk         (clk_fall),
    .rst         (rst),
    .hand_over   (hand_over),
    .hand_set    (write_set),
    .set_busy    (recon_busy),
    .set_ctu     (recon_ctu),
    .set_first   (recon_first),
    .read_ce     (recon_read_ce),
    .read_set    (recon_read_set),
    .read_bank   (recon_read_bank),
    .read_addr   (recon_read_addr),
    .read_data   (recon_rdata),
    .recon_valid (recon_valid),
    .recon_last  (recon_last),
    .recon_data  (recon_data),
    .recon_ready (recon_ready)
  );

  // original CTU: the loader writes one set while the lanes read the other
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        original_we[s][b] = load_we & (load_set == 1'(s)) & (load_bank == 2'(b));
        original_ce[s][b] = original_we[s][b] | (bank_ce[b] & (bank_set[b] == 1'(s)));
        original_addr[s][b] = original_we[s][b] ? load_addr : bank_addr[b];
      end
    end
  end

  always_ff @(posedge clk_rise) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_ce[b]) begin
        bank_read_set[b] <= bank_set[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_rdata[b] = original_rdata[bank_read_set[b]][b];
    end
  end

  // reconstructed CTU: the packer writes one set while the output reads the other
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        recon_we[s][b] = packer_recon_we & (write_set == 1'(s)) & (packer_recon_bank == 2'(b));
        recon_ce[s][b] = recon_we[s][b] | (recon_read_ce & (recon_read_set == 1'(s)) & (recon_read_bank == 2'(b)));
        recon_addr[s][b] = recon_we[s][b] ? packer_recon_addr : recon_read_addr;
      end
    end
  end

  // index maps and escape memories by unit parity
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      index_we[p] = map_we & (map_parity == 1'(p));
      index_ce[p] = index_we[p] | (refine_map_ce & (refined_parity == 1'(p)));
      index_addr[p] = index_we[p] ? map_addr : refine_map_addr;
      escape_mem_we[p] = escape_we & (map_parity == 1'(p));
      escape_ce[p] = escape_mem_we[p] | (packer_escape_ce & (escape_parity == 1'(p)));
      escape_addr[p] = escape_mem_we[p] ? map_addr : packer_escape_addr;
    end
  end

  always_ff @(posedge clk_fall) begin
    if (refine_map_ce) begin
      map_read_parity <= refined_parity;
    end
    if (packer_escape_ce) begin
      escape_read_parity <= escape_parity;
    end
  end

  assign refine_map_rdata = index_rdata[map_read_parity];
  assign packer_escape_rdata = escape_rdata[escape_read_parity];

  // memories
  sram_256x128 u_original_s0_b0 (.clk(clk_rise), .scan_en(scan_en), .ce(original_ce[0][0]), .we(original_we[0][0]), .addr(original_addr[0][0]), .wdata({8'd0, load_data}), .rdata(original_rdata[0][0]));
  sram_256x128 u_original_s0_b1 (.clk(clk_rise), .scan_en(scan_en), .ce(original_ce[0][1]), .we(original_we[0][1]), .addr(original_addr[0][1]), .wdata({8'd0, load_data}), .rdata(original_rdata[0][1]));
  sram_256x128 u_original_s0_b2 (.clk(clk_rise), .scan_en(scan_en), .ce(original_ce[0][2]), .we(original_we[0][2]), .addr(original_addr[0][2]), .wdata({8'd0, load_data}), .rdata(original_rdata[0][2]));
  sram_256x128 u_original_s0_b3 (.clk(clk_rise), .scan_en(scan_en), .ce(original_ce[0][3]), .we(original_we[0][3]), .addr(original_addr[0][3]), .wdata({8'd0, load_data}), .rdata(original_rdata[0][3]));
  sram_256x128 u_original_s1_b0 (.clk(clk_rise), .scan_en(scan_en), .ce(original_ce[1][0]), .we(original_we[1][0]), .addr(original_addr[1][0]), .wdata({8'd0, load_data}), .rdata(original_rdata[1][0]));
  sram_256x128 u_original_s1_b1 (.clk(clk_rise), .scan_en(scan_en), .ce(original_ce[1][1]), .we(original_we[1][1]), .addr(original_addr[1][1]), .wdata({8'd0, load_data}), .rdata(original_rdata[1][1]));
  sram_256x128 u_original_s1_b2 (.clk(clk_rise), .scan_en(scan_en), .ce(original_ce[1][2]), .we(original_we[1][2]), .addr(original_addr[1][2]), .wdata({8'd0, load_data}), .rdata(original_rdata[1][2]));
  sram_256x128 u_original_s1_b3 (.clk(clk_rise), .scan_en(scan_en), .ce(original_ce[1][3]), .we(original_we[1][3]), .addr(original_addr[1][3]), .wdata({8'd0, load_data}), .rdata(original_rdata[1][3]));

  sram_256x128 u_recon_s0_b0 (.clk(clk_fall), .scan_en(scan_en), .ce(recon_ce[0][0]), .we(recon_we[0][0]), .addr(recon_addr[0][0]), .wdata(packer_recon_wdata), .rdata(recon_rdata[0][0]));
  sram_256x128 u_recon_s0_b1 (.clk(clk_fall), .scan_en(scan_en), .ce(recon_ce[0][1]), .we(recon_we[0][1]), .addr(recon_addr[0][1]), .wdata(packer_recon_wdata), .rdata(recon_rdata[0][1]));
  sram_256x128 u_recon_s0_b2 (.clk(clk_fall), .scan_en(scan_en), .ce(recon_ce[0][2]), .we(recon_we[0][2]), .addr(recon_addr[0][2]), .wdata(packer_recon_wdata), .rdata(recon_rdata[0][2]));
  sram_256x128 u_recon_s0_b3 (.clk(clk_fall), .scan_en(scan_en), .ce(recon_ce[0][3]), .we(recon_we[0][3]), .addr(recon_addr[0][3]), .wdata(packer_recon_wdata), .rdata(recon_rdata[0][3]));
  sram_256x128 u_recon_s1_b0 (.clk(clk_fall), .scan_en(scan_en), .ce(recon_ce[1][0]), .we(recon_we[1][0]), .addr(recon_addr[1][0]), .wdata(packer_recon_wdata), .rdata(recon_rdata[1][0]));
  sram_256x128 u_recon_s1_b1 (.clk(clk_fall), .scan_en(scan_en), .ce(recon_ce[1][1]), .we(recon_we[1][1]), .addr(recon_addr[1][1]), .wdata(packer_recon_wdata), .rdata(recon_rdata[1][1]));
  sram_256x128 u_recon_s1_b2 (.clk(clk_fall), .scan_en(scan_en), .ce(recon_ce[1][2]), .we(recon_we[1][2]), .addr(recon_addr[1][2]), .wdata(packer_recon_wdata), .rdata(recon_rdata[1][2]));
  sram_256x128 u_recon_s1_b3 (.clk(clk_fall), .scan_en(scan_en), .ce(recon_ce[1][3]), .we(recon_we[1][3]), .addr(recon_addr[1][3]), .wdata(packer_recon_wdata), .rdata(recon_rdata[1][3]));

  sram_256x128 u_escape_0 (.clk(clk_rise), .scan_en(scan_en), .ce(escape_ce[0]), .we(escape_mem_we[0]), .addr(escape_addr[0]), .wdata(escape_wdata), .rdata(escape_rdata[0]));
  sram_256x128 u_escape_1 (.clk(clk_rise), .scan_en(scan_en), .ce(escape_ce[1]), .we(escape_mem_we[1]), .addr(escape_addr[1]), .wdata(escape_wdata), .rdata(escape_rdata[1]));

  sram_256x32 u_index_0 (.clk(clk_rise), .scan_en(scan_en), .ce(index_ce[0]), .we(index_we[0]), .addr(index_addr[0]), .wdata(map_wdata), .rdata(index_rdata[0]));
  sram_256x32 u_index_1 (.clk(clk_rise), .scan_en(scan_en), .ce(index_ce[1]), .we(index_we[1]), .addr(index_addr[1]), .wdata(map_wdata), .rdata(index_rdata[1]));

  // shared ports never meet
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      assert (!(load_we && load_bank == 2'(b) && bank_ce[b] && bank_set[b] == load_set));
    end
    assert (!(map_we && refine_map_ce && map_parity == refined_parity));
    assert (!(escape_we && packer_escape_ce && map_parity == escape_parity));
    assert (!(packer_recon_we && recon_read_ce && write_set == recon_read_set && packer_recon_bank == recon_read_bank));
  end

endmodule
