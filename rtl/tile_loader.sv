module tile_loader
  import platypus_pal_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic pixel_valid,
  input  logic pixel_last,
  input  logic [127:0] pixel_data,
  output logic pixel_ready,

  input  logic palette_valid,
  input  logic palette_last,
  input  logic [63:0] palette_data,
  output logic palette_ready,

  output logic descriptor_load,
  output logic descriptor_taken,
  output logic entry_load,
  output logic unit_filled,
  input  logic incoming_free,
  input  logic incoming_ready,
  input  logic searched_full,

  output logic load_we,
  output logic load_set,
  output logic [1:0] load_bank,
  output logic [7:0] load_addr,
  output logic [119:0] load_data,

  input  logic issue_ready,
  output logic unit_start,
  output logic unit_ctu_set,
  output logic [1:0] unit_number,
  output logic unit_parity,

  input  logic unit_done,
  input  logic done_parity,

  input  logic refine_ready,
  output logic refine_start,
  output logic refined_parity,
  output logic escape_parity,
  input  logic unit_free,

  input  logic recon_unit_written,
  output logic write_set,
  output logic hand_over,
  input  logic [1:0] recon_busy,
  output logic [1:0][6:0] recon_ctu,
  output logic [1:0] recon_first
);

  typedef enum logic [1:0] {
    PIXEL_SEEK,
    PIXEL_HOLD,
    PIXEL_LOAD,
    PIXEL_DROP
  } pixel_state_t;

  typedef enum logic [2:0] {
    PALETTE_SEEK,
    PALETTE_HOLD,
    PALETTE_IDLE,
    PALETTE_FILL,
    PALETTE_DROP
  } palette_state_t;

  pixel_state_t pixel_state;
  pixel_state_t pixel_next;
  palette_state_t palette_state;
  palette_state_t palette_next;

  logic pixel_take;
  logic palette_take;
  logic both_held;
  logic [6:0] ctu_lead;
  logic lock;
  logic pixel_behind;
  logic palette_behind;

  logic [9:0] pixel_beat;
  logic [6:0] pixel_ctu;
  logic [6:0] palette_ctu;
  logic held_last;
  logic pixel_write;

  logic [1:0] loaded;
  logic [1:0] loaded_next;
  logic pixel_set;
  logic pixel_set_next;
  logic [1:0][6:0] set_ctu;
  logic [1:0] set_first;

  logic [1:0] search_unit;
  logic search_set;
  logic [1:0] map_busy;
  logic [1:0] done_unit;
  logic done_set;
  logic [1:0] done_valid;
  logic [1:0] refine_unit;
  logic refine_set;
  logic [1:0] written_unit;
  logic ctu_loaded;

  assign pixel_take = pixel_valid & pixel_ready;
  assign palette_take = palette_valid & palette_ready;

  // framing
  assign both_held = (pixel_state == PIXEL_HOLD) & (palette_state == PALETTE_HOLD);
  assign ctu_lead = palette_ctu - pixel_ctu;
  assign lock = both_held & (ctu_lead == 7'd0);
  assign pixel_behind = both_held & (ctu_lead != 7'd0) & ~ctu_lead[6];
  assign palette_behind = both_held & ctu_lead[6];

  always_comb begin
    pixel_next = pixel_state;
    pixel_write = 1'b0;
    case (pixel_state)
      PIXEL_SEEK: begin
        if (pixel_take && pixel_data[127]) begin
          pixel_write = 1'b1;
          pixel_next = PIXEL_HOLD;
        end
      end
      PIXEL_HOLD: begin
        if (lock) begin
          pixel_next = PIXEL_LOAD;
        end else if (pixel_behind) begin
          pixel_next = PIXEL_DROP;
        end
      end
      PIXEL_LOAD: begin
        pixel_write = pixel_take;
      end
      default: begin
        if (pixel_take && pixel_last) begin
          pixel_next = PIXEL_SEEK;
        end
      end
    endcase
  end

  always_comb begin
    palette_next = palette_state;
    descriptor_load = 1'b0;
    descriptor_taken = 1'b0;
    entry_load = 1'b0;
    unit_filled = 1'b0;
    case (palette_state)
      PALETTE_SEEK: begin
        if (palette_take && palette_data[63] && palette_data[8:7] == 2'd0) begin
          descriptor_load = 1'b1;
          palette_next = PALETTE_HOLD;
        end
      end
      PALETTE_HOLD: begin
        if (lock) begin
          descriptor_taken = 1'b1;
          unit_filled = held_last;
          palette_next = held_last ? PALETTE_IDLE : PALETTE_FILL;
        end else if (palette_behind) begin
          palette_next = held_last ? PALETTE_SEEK : PALETTE_DROP;
        end
      end
      PALETTE_IDLE: begin
        if (palette_take) begin
          descriptor_load = 1'b1;
          descriptor_taken = 1'b1;
          unit_filled = palette_last;
          palette_next = palette_last ? PALETTE_IDLE : PALETTE_FILL;
        end
      end
      PALETTE_FILL: begin
        if (palette_take) begin
          entry_load = 1'b1;
          unit_filled = palette_last;
          palette_next = palette_last ? PALETTE_IDLE : PALETTE_FILL;
        end
      end
      default: begin
        if (palette_take && palette_last) begin
          palette_next = PALETTE_SEEK;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_state <= PIXEL_SEEK;
      palette_state <= PALETTE_SEEK;
    end else begin
      pixel_state <= pixel_next;
      palette_state <= palette_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_state == PIXEL_SEEK && pixel_take) begin
      pixel_ctu <= pixel_data[126:120];
    end
    if (descriptor_load && palette_state == PALETTE_SEEK) begin
      palette_ctu <= palette_data[6:0];
      held_last <= palette_last;
    end
  end

  // pixel beats into the free set
  assign ctu_loaded = pixel_take & pixel_last & (pixel_state == PIXEL_LOAD);

  always_comb begin
    loaded_next = loaded;
    pixel_set_next = pixel_set;
    if (ctu_loaded) begin
      loaded_next[pixel_set] = 1'b1;
      pixel_set_next = ~pixel_set;
    end
    if (unit_done && done_unit == 2'd3) begin
      loaded_next[done_set] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_ready <= 1'b0;
      palette_ready <= 1'b0;
      loaded <= '0;
      pixel_set <= 1'b0;
      pixel_beat <= '0;
    end else begin
      pixel_ready <= (pixel_next == PIXEL_SEEK) | (pixel_next == PIXEL_DROP)
                   | ((pixel_next == PIXEL_LOAD) & ~loaded_next[pixel_set_next]);
      palette_ready <= (palette_next == PALETTE_SEEK) | (palette_next == PALETTE_DROP)
                     | (palette_next == PALETTE_FILL)
                     | ((palette_next == PALETTE_IDLE) & incoming_free & ~descriptor_taken);
      loaded <= loaded_next;
      pixel_set <= pixel_set_next;
      if (pixel_behind) begin
        pixel_beat <= '0;
      end else if (pixel_write) begin
        pixel_beat <= pixel_last ? 10'd0 : pixel_beat + 10'd1;
      end
    end
  end

  // beat b holds row b/16, columns 4 (b mod 16) to 4 (b mod 16) + 3
  // the beat is sampled every cycle to keep the valid input off the data enables
  always_ff @(posedge clk) begin
    load_data <= pixel_data[119:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_we <= 1'b0;
    end else begin
      load_we <= pixel_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_write) begin
      load_set <= pixel_set;
      load_bank <= pixel_beat[8:7];
      load_addr <= {pixel_beat[9], pixel_beat[3], pixel_beat[6:4], pixel_beat[2:0]};
    end
    if (pixel_write && pixel_beat == 10'd0) begin
      set_ctu[pixel_set] <= pixel_data[126:120];
      set_first[pixel_set] <= pixel_data[127];
    end
  end

  // unit search
  assign unit_start = issue_ready & incoming_ready & loaded[search_set] & ~map_busy[unit_parity];
  assign unit_ctu_set = search_set;
  assign unit_number = search_unit;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_unit <= '0;
      search_set <= 1'b0;
      unit_parity <= 1'b0;
    end else if (unit_start) begin
      search_unit <= search_unit + 2'd1;
      unit_parity <= ~unit_parity;
      if (search_unit == 2'd3) begin
        search_set <= ~search_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_unit <= '0;
      done_set <= 1'b0;
    end else if (unit_done) begin
      done_unit <= done_unit + 2'd1;
      if (done_unit == 2'd3) begin
        done_set <= ~done_set;
      end
    end
  end

  // the set is reloaded before its reconstruction leaves, so keep its framing
  always_ff @(posedge clk) begin
    if (unit_done && done_unit == 2'd3) begin
      recon_ctu[done_set] <= set_ctu[done_set];
      recon_first[done_set] <= set_first[done_set];
    end
  end

  // refinement and packer
  assign refine_start = refine_ready & searched_full & done_valid[~refined_parity] & ~recon_busy[refine_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      refine_unit <= '0;
      refine_set <= 1'b0;
      refined_parity <= 1'b1;
    end else if (refine_start) begin
      refine_unit <= refine_unit + 2'd1;
      refined_parity <= ~refined_parity;
      if (refine_unit == 2'd3) begin
        refine_set <= ~refine_set;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    always_ff @(posedge clk) begin
      if (rst) begin
        done_valid[p] <= 1'b0;
      end else if (unit_done && done_parity == 1'(p)) begin
        done_valid[p] <= 1'b1;
      end else if (refine_start && refined_parity != 1'(p)) begin
        done_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        map_busy[p] <= 1'b0;
      end else if (unit_start && unit_parity == 1'(p)) begin
        map_busy[p] <= 1'b1;
      end else if (unit_free && escape_parity == 1'(p)) begin
        map_busy[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      escape_parity <= 1'b0;
    end else if (unit_free) begin
      escape_parity <= ~escape_parity;
    end
  end

  // reconstruction sets
  assign hand_over = recon_unit_written & (written_unit == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      written_unit <= '0;
      write_set <= 1'b0;
    end else if (recon_unit_written) begin
      written_unit <= written_unit + 2'd1;
      if (written_unit == 2'd3) begin
        write_set <= ~write_set;
      end
    end
  end

endmodule
