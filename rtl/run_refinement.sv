module run_refinement
  import platypus_pal_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic unit_start,
  output logic start_ready,
  input  unit_params_t params,
  input  logic [255:0] escape_bitmap,

  output logic map_ce,
  output logic [7:0] map_addr,
  input  logic [31:0] map_rdata,

  output logic final_valid,
  input  logic final_ready,
  output logic [7:0] final_addr,
  output logic [3:0][5:0] final_index,
  output logic final_has_escape,
  output logic final_last,
  output logic [10:0] run_count,
  output logic [29:0] rewrite_distortion
);

  // Positions of a word are kept in scan order (k) from the map read to the
  // output register, where they return to column order.
  typedef logic [41:0] weighted_t;
  typedef logic [3:0][5:0] indices_t;

  localparam logic [7:0] LAST_ADDRESS = 8'hf8;

  function automatic weighted_t weigh(input pixel_t value, input logic [2:0][3:0] weight);
    weighted_t result;
    for (int c = 0; c < 3; c++) begin
      result[14*c +: 14] = 14'(weight[c]) * 14'(value[10*c +: 10]);
    end
    return result;
  endfunction

  function automatic logic [7:0] scan_address(input logic [7:0] word);
    return {word[7:3], word[3] ? ~word[2:0] : word[2:0]};
  endfunction

  function automatic indices_t reverse(input indices_t value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic logic [3:0] reverse_flags(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  logic go;
  logic active;

  // unit control
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (unit_start) begin
      active <= 1'b1;
    end else if (final_valid && final_ready && final_last) begin
      active <= 1'b0;
    end
  end

  assign start_ready = !active;

  // The weights are copied at the start, which takes the port and its wide
  // fanout off the lookup path.
  logic [2:0][3:0] weight;

  always_ff @(posedge clk) begin
    if (unit_start) begin
      weight <= {params.weight_cr, params.weight_cb, params.weight_y};
    end
  end

  // map reads, at most three words ahead
  logic [8:0] read_count;
  logic read_pending;
  logic [1:0] fifo_count;
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  indices_t [2:0] fifo_word;
  logic pop;
  logic [7:0] pop_word;
  logic [7:0] pop_address;
  indices_t head;

  assign map_ce = !read_count[8] && (3'(fifo_count) + 3'(read_pending) < 3'd3);
  assign map_addr = scan_address(read_count[7:0]);
  assign pop = go && fifo_count != 2'd0;
  assign pop_address = scan_address(pop_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= 9'h100;
      read_pending <= 1'b0;
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      pop_word <= '0;
    end else begin
      if (unit_start) begin
        read_count <= '0;
        pop_word <= '0;
      end else begin
        if (map_ce) begin
          read_count <= read_count + 9'd1;
        end
        if (pop) begin
          pop_word <= pop_word + 8'd1;
        end
      end
      read_pending <= map_ce;
      fifo_count <= fifo_count + 2'(read_pending) - 2'(pop);
      if (read_pending) begin
        fifo_write <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      fifo_word[fifo_write] <= {map_rdata[29:24], map_rdata[21:16], map_rdata[13:8], map_rdata[5:0]};
    end
  end

  assign head = pop_address[3] ? reverse(fifo_word[fifo_read]) : fifo_word[fifo_read];

  // own and candidate indices
  logic index_valid;
  logic [7:0] index_address;
  indices_t index_own;
  indices_t index_above;
  logic [5:0] index_before;
  indices_t [7:0] index_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
    end else if (go) begin
      index_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      index_address <= pop_address;
      index_own <= head;
      index_above <= reverse(index_line[pop_address[2:0]]);
      index_before <= index_own[3];
      index_line[pop_address[2:0]] <= head;
    end
  end

  // entry lookup and candidate checks
  logic lookup_valid;
  logic [7:0] lookup_address;
  indices_t lookup_own;
  indices_t lookup_left;
  indices_t lookup_above;
  weighted_t [3:0] own_lookup;
  weighted_t [3:0] own_entry;
  weighted_t [3:0] above_entry;
  weighted_t before_entry;
  logic [3:0] lookup_escape;
  logic [3:0] lookup_left_open;
  logic [3:0] lookup_above_open;
  indices_t left_index;
  logic load_lookup;

  assign load_lookup = go && index_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      own_lookup[k] = weigh(params.entry[index_own[k][4:0]], weight);
    end
  end

  // Line buffer of the previous row's weighted own entries, by word. A word
  // reads its entry before it overwrites it, and at a row turn the entry read
  // is the previous word, written in the cycle before.
  logic [7:0] line_clock;
  weighted_t [7:0][3:0] line_entry;

  for (genvar w = 0; w < 8; w++) begin : g_line
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_lookup && index_address[2:0] == 3'(w)),
      .test_enable (scan_en),
      .gated_clk   (line_clock[w])
    );

    weighted_t [3:0] value;

    always_ff @(posedge line_clock[w]) begin
      value <= own_lookup;
    end

    assign line_entry[w] = value;
  end

  always_comb begin
    left_index[0] = index_before;
    for (int k = 1; k < 4; k++) begin
      left_index[k] = index_own[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (go) begin
      lookup_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_lookup) begin
      lookup_address <= index_address;
      lookup_own <= index_own;
      lookup_left <= left_index;
      lookup_above <= index_above;
      before_entry <= own_entry[3];
      own_entry <= own_lookup;
      for (int k = 0; k < 4; k++) begin
        above_entry[k] <= line_entry[index_address[2:0]][3 - k];
        lookup_escape[k] <= index_own[k] == 6'(ESCAPE_INDEX);
        lookup_left_open[k] <= (k != 0 || index_address != 8'd0) && left_index[k] != 6'(ESCAPE_INDEX)
                               && left_index[k] != index_own[k];
        lookup_above_open[k] <= index_address[7:3] != 5'd0 && index_above[k] != 6'(ESCAPE_INDEX)
                                && index_above[k] != index_own[k];
      end
    end
  end

  // entry distances, two a position
  weighted_t [3:0] left_entry;
  logic [3:0][15:0] left_distance;
  logic [3:0][15:0] above_distance;

  always_comb begin
    left_entry[0] = before_entry;
    for (int k = 1; k < 4; k++) begin
      left_entry[k] = own_entry[k - 1];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_distance
    entry_distance u_left (
      .first    (own_entry[k]),
      .second   (left_entry[k]),
      .distance (left_distance[k])
    );

    entry_distance u_above (
      .first    (own_entry[k]),
      .second   (above_entry[k]),
      .distance (above_distance[k])
    );
  end

  logic distance_valid;
  logic [7:0] distance_address;
  indices_t distance_own;
  indices_t distance_left;
  indices_t distance_above;
  logic [3:0] distance_escape;
  logic [3:0] distance_left_open;
  logic [3:0] distance_above_open;
  logic [3:0][15:0] distance_to_left;
  logic [3:0][15:0] distance_to_above;

  always_ff @(posedge clk) begin
    if (rst) begin
      distance_valid <= 1'b0;
    end else if (go) begin
      distance_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go && lookup_valid) begin
      distance_address <= lookup_address;
      distance_own <= lookup_own;
      distance_left <= lookup_left;
      distance_above <= lookup_above;
      distance_escape <= lookup_escape;
      distance_left_open <= lookup_left_open;
      distance_above_open <= lookup_above_open;
      distance_to_left <= left_distance;
      distance_to_above <= above_distance;
    end
  end

  // decide
  indices_t decided;
  logic [3:0][15:0] decided_rewrite;
  logic [3:0] run_start;
  logic [3:0] decided_kept;
  logic [3:0] above_kept;
  logic kept_left;
  logic [3:0] decide_kept;
  logic [7:0][3:0] kept_line;

  logic decide_valid;
  logic [7:0] decide_address;
  indices_t decide_final;
  logic [3:0][15:0] decide_rewrite;
  logic [2:0] decide_runs;
  logic decide_escape;

  // a candidate counts only where its neighbour kept its own index, so only
  // the kept flags chain through the word
  always_comb begin
    above_kept = distance_address[3] ? reverse_flags(kept_line[distance_address[2:0]])
                                     : kept_line[distance_address[2:0]];
    kept_left = decide_kept[3];
    for (int k = 0; k < 4; k++) begin
      logic take_left;
      logic take_above;
      take_left = distance_left_open[k] && kept_left && 17'(distance_to_left[k]) < params.limit_left;
      take_above = distance_above_open[k] && above_kept[k] && 17'(distance_to_above[k]) < params.limit_above;
      decided[k] = distance_own[k];
      decided_rewrite[k] = '0;
      decided_kept[k] = 1'b1;
      if (!distance_escape[k]) begin
        if (take_left && (!take_above || distance_to_left[k] <= distance_to_above[k])) begin
          decided[k] = distance_left[k];
          decided_rewrite[k] = distance_to_left[k];
          decided_kept[k] = 1'b0;
        end else if (take_above) begin
          decided[k] = distance_above[k];
          decided_rewrite[k] = distance_to_above[k];
          decided_kept[k] = 1'b0;
        end
      end
      kept_left = decided_kept[k];
    end
    run_start[0] = distance_address == 8'd0 || decided[0] != decide_final[3];
    for (int k = 1; k < 4; k++) begin
      run_start[k] = decided[k] != decided[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else if (go) begin
      decide_valid <= distance_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go && distance_valid) begin
      decide_address <= distance_address;
      decide_final <= decided;
      decide_kept <= decided_kept;
      kept_line[distance_address[2:0]] <= distance_address[3] ? reverse_flags(decided_kept) : decided_kept;
      decide_rewrite <= decided_rewrite;
      decide_runs <= 3'(run_start[0]) + 3'(run_start[1]) + 3'(run_start[2]) + 3'(run_start[3]);
      decide_escape <= escape_bitmap[distance_address];
    end
  end

  // Totals of the unit. A rewrite costs at most 46035, so 1024 of them fit in
  // 26 bits and the 30-bit saturation cannot be reached.
  logic [25:0] rewrite_total;

  always_ff @(posedge clk) begin
    if (go && decide_valid) begin
      if (decide_address == 8'd0) begin
        run_count <= 11'(decide_runs);
        rewrite_total <= 26'(decide_rewrite[0]) + 26'(decide_rewrite[1]) + 26'(decide_rewrite[2])
                         + 26'(decide_rewrite[3]);
      end else begin
        run_count <= run_count + 11'(decide_runs);
        rewrite_total <= rewrite_total + 26'(decide_rewrite[0]) + 26'(decide_rewrite[1])
                         + 26'(decide_rewrite[2]) + 26'(decide_rewrite[3]);
      end
    end
  end

  assign rewrite_distortion = 30'(rewrite_total);

  // output register with a skid entry, so that final_ready only loads these
  logic skid_valid;
  logic [7:0] skid_addr;
  logic [3:0][5:0] skid_index;
  logic skid_has_escape;
  logic output_load;
  indices_t decide_column;

  assign go = !skid_valid;
  assign output_load = !final_valid || final_ready;
  assign decide_column = decide_address[3] ? reverse(decide_final) : decide_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      final_valid <= skid_valid || decide_valid;
      skid_valid <= 1'b0;
    end else if (decide_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (skid_valid) begin
        final_addr <= skid_addr;
        final_index <= skid_index;
        final_has_escape <= skid_has_escape;
        final_last <= skid_addr == LAST_ADDRESS;
      end else begin
        final_addr <= decide_address;
        final_index <= decide_column;
        final_has_escape <= decide_escape;
        final_last <= decide_valid && decide_address == LAST_ADDRESS;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      skid_addr <= decide_address;
      skid_index <= decide_column;
      skid_has_escape <= decide_escape;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!unit_start || start_ready);
      assert (!(read_pending && fifo_count == 2'd3));
      assert (!(skid_valid && !final_valid));
    end
  end

endmodule
