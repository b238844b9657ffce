package platypus_pal_pkg;

  localparam int ENTRIES = 32;
  localparam int ESCAPE_INDEX = 32;
  localparam int MAX_SENT_ESCAPES = 256;

  // pixel and palette entry: Cr in 29:20, Cb in 19:10, Y in 9:0
  typedef logic [29:0] pixel_t;

  typedef struct packed {
    pixel_t [ENTRIES-1:0] entry;
    logic [5:0] size;
    logic [6:0] ctu;
    logic [1:0] unit;
    logic [5:0] qp_eff;
    logic [15:0] quant_scale;
    logic [7:0] level_scale;
    logic [3:0] qp_shift;
    logic [15:0] threshold;
    logic [3:0] weight_y;
    logic [3:0] weight_cb;
    logic [3:0] weight_cr;
    logic [16:0] limit_left;
    logic [16:0] limit_above;
    logic [7:0] run_start_bits;
    logic [7:0] escape_bits;
  } unit_params_t;

endpackage
