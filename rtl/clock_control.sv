module clock_control (
  input  logic core_clk,
  input  logic ctrl_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic core_clock_rise,
  output logic core_clock_fall,
  output logic control_clock
);

  logic test_mode_n;
  logic scan_clk_n;

  INVx2_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  INVx2_ASAP7_75t_R u_scan_clk_inv (
    .A (scan_clk),
    .Y (scan_clk_n)
  );

  // core roots
  AO22x2_ASAP7_75t_R u_rise_mux (
    .A1 (core_clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (core_clock_rise)
  );

  AO22x2_ASAP7_75t_R u_fall_mux (
    .A1 (core_clk),
    .A2 (test_mode_n),
    .B1 (scan_clk_n),
    .B2 (test_mode),
    .Y  (core_clock_fall)
  );

  // control root shifts with the rise group
  AO22x2_ASAP7_75t_R u_control_mux (
    .A1 (ctrl_clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (control_clock)
  );

endmodule
