// the block with its inputs idle and its two functional clocks running; a bench sets
// CORE_PERIOD and CONTROL_PERIOD before it includes this
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  logic pixel_valid = 1'b0;
  logic pixel_last = 1'b0;
  logic [127:0] pixel_data = '0;
  logic palette_valid = 1'b0;
  logic palette_last = 1'b0;
  logic [63:0] palette_data = '0;
  logic index_ready = 1'b0;
  logic recon_ready = 1'b0;
  logic summary_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic pixel_ready;
  logic palette_ready;
  logic index_valid;
  logic index_last;
  logic [63:0] index_data;
  logic recon_valid;
  logic recon_last;
  logic [127:0] recon_data;
  logic summary_valid;
  logic [31:0] summary_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  platypus_pal dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .pixel_valid   (pixel_valid),
    .pixel_last    (pixel_last),
    .pixel_data    (pixel_data),
    .pixel_ready   (pixel_ready),
    .palette_valid (palette_valid),
    .palette_last  (palette_last),
    .palette_data  (palette_data),
    .palette_ready (palette_ready),
    .index_valid   (index_valid),
    .index_last    (index_last),
    .index_data    (index_data),
    .index_ready   (index_ready),
    .recon_valid   (recon_valid),
    .recon_last    (recon_last),
    .recon_data    (recon_data),
    .recon_ready   (recon_ready),
    .summary_valid (summary_valid),
    .summary_data  (summary_data),
    .summary_ready (summary_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CONTROL_PERIOD / 2) ctrl_clk = ~ctrl_clk;
