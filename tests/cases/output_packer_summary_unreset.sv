module output_packer
  import platypus_pal_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic unit_start,
  output logic start_ready,
  input  unit_params_t params,
  input  logic [10:0] escape_count,
  input  logic [31:0] lane_distortion,

  input  logic final_valid,
  output logic final_ready,
  input  logic [7:0] final_addr,
  input  logic [3:0][5:0] final_index,
  input  logic final_has_escape,
  input  logic final_last,
  input  logic [10:0] run_count,
  input  logic [29:0] rewrite_distortion,

  output logic escape_ce,
  output logic [7:0] escape_addr,
  input  logic [127:0] escape_rdata,

  output logic recon_we,
  output logic [1:0] recon_bank,
  output logic [7:0] recon_addr,
  output logic [127:0] recon_wdata,
  output logic recon_unit_written,

  output logic unit_free,

  output logic index_valid,
  input  logic index_ready,
  output logic index_last,
  output logic [63:0] index_data,

  output logic summary_valid,
  input  logic summary_ready,
  output logic [31:0] summary_data
);

  localparam int INDEX_BEATS = 103;
  localparam int QUEUE_BEATS = 100;
  localparam int INDEX_QUEUE_BEATS = 4;

  typedef struct packed {
    logic [7:0] level_scale;
    logic [5:0] round;
    logic [8:0] window;
    logic [1:0] unit;
  } rebuild_t;

  // The rounding term is added ahead of the shift: 32 >> s for s up to 5, and
  // none above, where the shifted product has six low zeros. The shift then
  // only picks a 10-bit window, one-hot by s.
  function automatic rebuild_t rebuild_of(input unit_params_t unit);
    rebuild_t result;
    result.level_scale = unit.level_scale;
    result.round = (unit.qp_shift > 4'd5) ? 6'd0 : 6'(6'd32 >> unit.qp_shift);
    result.window = 9'(9'd1 << unit.qp_shift);
    result.unit = unit.unit;
    return result;
  endfunction

  logic take;
  assign take = final_valid && final_ready;

  // take a word and read its escapes
  logic word_valid;
  logic [7:0] word_addr;
  logic [3:0][5:0] word_index;
  logic word_escape;
  logic word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word_addr <= final_addr;
      word_index <= final_index;
      word_escape <= final_has_escape;
      word_last <= final_last;
    end
  end

  // unit on the input side
  logic active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (unit_start) begin
      active <= 1'b1;
    end else if (word_valid && word_last) begin
      active <= 1'b0;
    end
  end

  assign escape_ce = word_valid && word_escape;
  assign escape_addr = word_addr;

  // The previous unit's parameters are gone once the next unit starts, so
  // entries and scales go down the pipeline with the word.
  logic [3:0] stage_valid;
  logic [3:0][7:0] stage_addr;
  logic [3:0][3:0][5:0] stage_index;
  logic [3:0] stage_last;
  logic [3:0][3:0] stage_escapes;
  pixel_t [3:0][3:0] stage_entry;
  rebuild_t [3:0] stage_rebuild;
  logic [3:0][29:0] stage_levels;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_addr <= {stage_addr[2:0], word_addr};
    stage_index <= {stage_index[2:0], word_index};
    stage_last <= {stage_last[2:0], word_last};
    for (int p = 0; p < 4; p++) begin
      stage_entry[0][p] <= params.entry[word_index[p][4:0]];
    end
    stage_entry[3:1] <= stage_entry[2:0];
    stage_rebuild[0] <= rebuild_of(params);
    stage_rebuild[3:1] <= stage_rebuild[2:0];
    for (int p = 0; p < 4; p++) begin
      stage_levels[p] <= escape_rdata[32 * p +: 30];
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        stage_escapes[s][p] = stage_index[s][p] == 6'(ESCAPE_INDEX);
      end
    end
  end

  // Rebuild escapes: level times scale in two halves, their sum with the
  // rounding term, then the window and the clip. Each pixel keeps its own copy
  // of the scale and the window, cleared when it is no escape, to keep the
  // fanout of a copy to its own multipliers.
  logic [3:0][7:0] pixel_scale;
  logic [3:0][5:0] pixel_round;
  logic [3:0][8:0] pixel_window;
  logic [3:0][2:0][13:0] product_low;
  logic [3:0][2:0][13:0] product_high;
  logic [3:0][2:0][18:0] product;
  logic [3:0][2:0][9:0] rebuilt;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pixel_scale[p] <= stage_escapes[0][p] ? stage_rebuild[0].level_scale : 8'd0;
      pixel_round[p] <= stage_escapes[1][p] ? stage_rebuild[1].round : 6'd0;
      pixel_window[p] <= stage_escapes[2][p] ? stage_rebuild[2].window : 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        product_low[p][c] <= 14'(stage_levels[p][10 * c +: 10]) * 14'(pixel_scale[p][3:0]);
        product_high[p][c] <= 14'(stage_levels[p][10 * c +: 10]) * 14'(pixel_scale[p][7:4]);
        product[p][c] <= 19'(product_low[p][c]) + {1'b0, product_high[p][c], 4'd0} + 19'(pixel_round[p]);
      end
    end
  end

  // rebuilt = min(1023, product << s >> 6), product already rounded
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        logic [20:0] extended;
        logic over;
        extended = {product[p][c], 2'b00};
        rebuilt[p][c] = '0;
        over = 1'b0;
        for (int s = 0; s < 9; s++) begin
          rebuilt[p][c] = rebuilt[p][c] | ({10{pixel_window[p][s]}} & extended[8 - s +: 10]);
          over = over | (pixel_window[p][s] && (extended >> (18 - s)) != 21'd0);
        end
        if (over) begin
          rebuilt[p][c] = 10'h3ff;
        end
      end
    end
  end

  // reconstruction write
  logic recon_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      recon_we <= 1'b0;
      recon_last <= 1'b0;
      recon_unit_written <= 1'b0;
    end else begin
      recon_we <= stage_valid[3];
      recon_last <= stage_valid[3] && stage_last[3];
      recon_unit_written <= recon_last;
    end
  end

  always_ff @(posedge clk) begin
    recon_bank <= stage_addr[3][7:6];
    recon_addr <= {stage_rebuild[3].unit, stage_addr[3][5:0]};
    recon_wdata[127:120] <= '0;
    for (int p = 0; p < 4; p++) begin
      recon_wdata[30 * p +: 30] <= stage_escapes[3][p] ? {rebuilt[p][2], rebuilt[p][1], rebuilt[p][0]}
                                                       : stage_entry[3][p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_free <= 1'b0;
    end else begin
      unit_free <= word_valid && word_last;
    end
  end

  // index beats, ten indices each, five words to two beats
  logic [2:0] phase;
  logic [7:0][5:0] index_hold;
  logic [3:0][5:0] scan_index;
  logic index_push;
  logic [59:0] index_beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scan_index[k] = word_index[word_addr[3] ? 3 - k : k];
    end
    index_push = 1'b0;
    index_beat = '0;
    if (word_valid) begin
      if (word_last) begin
        index_push = 1'b1;
        index_beat = {36'd0, scan_index[3], scan_index[2], scan_index[1], scan_index[0]};
      end else if (phase == 3'd2) begin
        index_push = 1'b1;
        index_beat = {scan_index[1], scan_index[0], index_hold[7], index_hold[6], index_hold[5], index_hold[4],
                      index_hold[3], index_hold[2], index_hold[1], index_hold[0]};
      end else if (phase == 3'd4) begin
        index_push = 1'b1;
        index_beat = {scan_index[3], scan_index[2], scan_index[1], scan_index[0], index_hold[5], index_hold[4],
                      index_hold[3], index_hold[2], index_hold[1], index_hold[0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (take) begin
      phase <= (final_addr == 8'd0 || phase == 3'd4) ? 3'd0 : phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      case (phase)
        3'd0: index_hold[3:0] <= scan_index;
        3'd1: index_hold[7:4] <= scan_index;
        3'd2: index_hold[1:0] <= scan_index[3:2];
        3'd3: index_hold[5:2] <= scan_index;
        default: ;
      endcase
    end
  end

  logic [INDEX_QUEUE_BEATS-1:0][59:0] index_queue;
  logic [1:0] index_write;
  logic [1:0] index_read;
  logic [2:0] index_used;
  logic index_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_write <= '0;
      index_read <= '0;
      index_used <= '0;
    end else begin
      if (index_push) begin
        index_write <= index_write + 2'd1;
      end
      if (index_pop) begin
        index_read <= index_read + 2'd1;
      end
      index_used <= index_used + 3'(index_push) - 3'(index_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (index_push) begin
      index_queue[index_write] <= index_beat;
    end
  end

  // escape beats, two levels each, for the first 256 escapes of a unit
  logic [8:0] escapes_taken;
  logic half_full;
  logic flush;
  logic [29:0] half_level;
  logic [4:0][29:0] line;
  logic [2:0] line_count;
  logic [8:0] line_taken;
  logic [1:0] escape_push;
  logic [1:0][59:0] escape_beat;
  logic escape_pop;
  logic [59:0] escape_head;
  logic [6:0] escape_used;

  always_comb begin
    line = '0;
    line[0] = half_level;
    line_count = 3'(half_full);
    line_taken = (stage_addr[1] == 8'd0) ? 9'd0 : escapes_taken;
    for (int k = 0; k < 4; k++) begin
      if (stage_escapes[1][stage_addr[1][3] ? 3 - k : k] && !line_taken[8]) begin
        line[line_count] = stage_levels[stage_addr[1][3] ? 3 - k : k];
        line_count = line_count + 3'd1;
        line_taken = line_taken + 9'd1;
      end
    end
  end

  // The last word of a unit can leave one level over with no partner; it goes
  // out alone in the next cycle, which no other word can use.
  always_comb begin
    if (flush) begin
      escape_push = 2'd1;
      escape_beat[0] = {30'd0, half_level};
      escape_beat[1] = '0;
    end else begin
      escape_push = stage_valid[1] ? line_count[2:1] : 2'd0;
      escape_beat[0] = {line[1], line[0]};
      escape_beat[1] = {line[3], line[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_full <= 1'b0;
      flush <= 1'b0;
      escapes_taken <= '0;
    end else if (flush) begin
      half_full <= 1'b0;
      flush <= 1'b0;
    end else if (stage_valid[1]) begin
      half_full <= line_count[0];
      flush <= line_count[0] && stage_last[1];
      escapes_taken <= line_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1] && !flush) begin
      half_level <= line[{line_count[2:1], 1'b0}];
    end
  end

  escape_beat_queue #(
    .DEPTH (QUEUE_BEATS)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_count (escape_push),
    .push_beat  (escape_beat),
    .pop        (escape_pop),
    .head_beat  (escape_head),
    .used       (escape_used)
  );

  // header waits until the previous unit's stream has ended
  logic header_pending;
  logic [41:0] header;
  logic [7:0] header_escape_beats;
  logic [8:0] escapes_sent;

  assign escapes_sent = (escape_count > 11'(MAX_SENT_ESCAPES)) ? 9'(MAX_SENT_ESCAPES) : escape_count[8:0];

  // stream port
  logic stream_active;
  logic [6:0] index_sent;
  logic [7:0] escape_sent;
  logic [7:0] escape_total;
  logic port_load;
  logic index_more;
  logic escape_more;
  logic header_load;

  assign port_load = !index_valid || index_ready;
  assign index_more = index_sent != 7'(INDEX_BEATS);
  assign escape_more = escape_sent != escape_total;
  assign header_load = port_load && !stream_active && header_pending;
  assign index_pop = port_load && stream_active && index_more && index_used != 3'd0;
  assign escape_pop = port_load && stream_active && !index_pop && escape_more && escape_used != 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pending <= 1'b0;
    end else if (unit_start) begin
      header_pending <= 1'b1;
    end else if (header_load) begin
      header_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_start) begin
      header <= {escapes_sent, escape_count > 11'(MAX_SENT_ESCAPES), escape_count, params.qp_eff, params.size, params.unit,
                 params.ctu};
      header_escape_beats <= (escape_count > 11'(MAX_SENT_ESCAPES)) ? 8'(MAX_SENT_ESCAPES / 2)
                                                                     : 8'((10'(escape_count[8:0]) + 10'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
      index_last <= 1'b0;
      stream_active <= 1'b0;
      index_sent <= '0;
      escape_sent <= '0;
      escape_total <= '0;
    end else if (port_load) begin
      index_valid <= header_load || index_pop || escape_pop;
      index_last <= 1'b0;
      if (header_load) begin
        stream_active <= 1'b1;
        index_sent <= '0;
        escape_sent <= '0;
        escape_total <= header_escape_beats;
      end else if (index_pop) begin
        index_sent <= index_sent + 7'd1;
        if (index_sent == 7'(INDEX_BEATS - 1) && !escape_more) begin
          index_last <= 1'b1;
          stream_active <= 1'b0;
        end
      end else if (escape_pop) begin
        escape_sent <= escape_sent + 8'd1;
        if (escape_sent + 8'd1 == escape_total && !index_more) begin
          index_last <= 1'b1;
          stream_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      if (header_load) begin
        index_data <= {22'd0, header};
      end else if (index_pop) begin
        index_data <= {2'd1, 2'd0, index_queue[index_read]};
      end else begin
        index_data <= {2'd2, 2'd0, escape_head};
      end
    end
  end

  // summary: snapshot at the last word, then rate and distortion
  logic summary_busy;
  logic [1:0] summary_step;
  logic [1:0] summary_sent;
  logic summary_load;
  logic [29:0] summary_identity;
  logic [10:0] summary_runs;
  logic [8:0] summary_escapes;
  logic [7:0] summary_run_bits;
  logic [7:0] summary_escape_bits;
  logic [31:0] summary_lane;
  logic [29:0] summary_rewrite;
  logic [14:0] rate_runs_low;
  logic [14:0] rate_runs_high;
  logic [16:0] rate_escapes;
  logic [19:0] rate_sum;
  logic [16:0] distortion_low;
  logic [16:0] distortion_high;
  logic distortion_over;

  // Rate and distortion settle in the two cycles before the first beat loads.
  // The distortion sum is split at bit 16 and carries between the cycles.
  always_ff @(posedge clk) begin
    if (take && final_last) begin
      summary_identity <= {params.ctu, params.unit, escape_count > 11'(MAX_SENT_ESCAPES), 9'd0, escape_count};
      summary_runs <= run_count;
      summary_escapes <= escapes_sent;
      summary_run_bits <= params.run_start_bits;
      summary_escape_bits <= params.escape_bits;
      summary_lane <= lane_distortion;
      summary_rewrite <= rewrite_distortion;
    end
    rate_runs_low <= 15'(summary_runs) * 15'(summary_run_bits[3:0]);
    rate_runs_high <= 15'(summary_runs) * 15'(summary_run_bits[7:4]);
    rate_escapes <= 17'(summary_escapes) * 17'(summary_escape_bits);
    rate_sum <= 20'(rate_runs_low) + {1'b0, rate_runs_high, 4'd0} + 20'(rate_escapes);
    distortion_low <= 17'(summary_lane[15:0]) + 17'(summary_rewrite[15:0]);
    distortion_high <= 17'(summary_lane[31:16]) + 17'(summary_rewrite[29:16]) + 17'(distortion_low[16]);
    distortion_over <= distortion_high[16:14] != 3'd0;
  end

  assign summary_load = summary_busy && summary_step == 2'd3 && (!summary_valid || summary_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      summary_busy <= 1'b0;
      summary_step <= '0;
      summary_sent <= '0;
    end else begin
      if (take && final_last) begin
        summary_busy <= 1'b1;
        summary_step <= '0;
        summary_sent <= '0;
      end else begin
        if (summary_busy && summary_step != 2'd3) begin
          summary_step <= summary_step + 2'd1;
        end
        if (summary_load) begin
          summary_sent <= summary_sent + 2'd1;
          if (summary_sent == 2'd2) begin
            summary_busy <= 1'b0;
          end
        end
      end
      if (!summary_valid || summary_ready) begin
        summary_valid <= summary_load;
      end
    end
  end

  // next beat, ready ahead of the load
  logic [31:0] summary_next;

  always_ff @(posedge clk) begin
    if (summary_load) begin
      if (summary_sent == 2'd0) begin
        summary_next <= {2'd1, 10'd0, rate_sum};
      end else begin
        summary_next <= {2'd2, distortion_over ? 30'h3fffffff : {distortion_high[13:0], distortion_low[15:0]}};
      end
    end else if (summary_step == 2'd2) begin
      summary_next <= {2'd0, summary_identity};
    end
  end

  always_ff @(posedge clk) begin
    if (summary_load) begin
      summary_data <= summary_next;
    end
  end

  // accept a word only with room for all beats in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      final_ready <= 1'b0;
    end else begin
      final_ready <= escape_used <= 7'(QUEUE_BEATS - 10) && index_used <= 3'(INDEX_QUEUE_BEATS - 3)
                     && !summary_busy && !(take && final_last);
    end
  end

  assign start_ready = !active && !header_pending;

endmodule
