# release 1.3: ports whose Liberty model misses flat timing by more than 2 ps with the BUFx4 of the block's
# constraints at every input; make ECO=3 check-views holds each port to its row. Figures: model less flat
# slack in ps, the worst of SS and FF in each mode, written by scripts/check_views.py rows from make ECO=3
# check-views on the 1.3 layout, run on 2026-12-26 (runs/port_model_rows.rst); the causes are those of 1.2,
# whose port nets 1.3 keeps
view_port_core_rst_n  with a BUFx4 driver the model is off by setup -5.01 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_ctrl_rst_n  with a BUFx4 driver the model is off by setup -2.97 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_addr[0]  with a BUFx4 driver the model is off by setup -3.53 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_addr[1]  with a BUFx4 driver the model is off by setup -4.93 ps (func SS); hold +2.11 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_addr[2]  with a BUFx4 driver the model is off by setup -4.43 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_addr[3]  with a BUFx4 driver the model is off by setup -5.57 ps (func SS); hold +2.45 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_addr[4]  with a BUFx4 driver the model is off by setup -5.61 ps (func SS); hold +2.74 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_addr[5]  with a BUFx4 driver the model is off by setup -5.47 ps (func SS); hold +2.66 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_addr[6]  with a BUFx4 driver the model is off by setup -4.10 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_addr[7]  with a BUFx4 driver the model is off by setup -5.24 ps (func SS); hold +2.53 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_req  with a BUFx4 driver the model is off by setup -5.01 ps (func SS); hold +2.13 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[0]  with a BUFx4 driver the model is off by setup -4.34 ps (func SS); hold +2.04 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[1]  with a BUFx4 driver the model is off by setup -5.04 ps (func SS); hold +2.42 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[2]  with a BUFx4 driver the model is off by setup -3.97 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[3]  with a BUFx4 driver the model is off by setup -3.53 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[4]  with a BUFx4 driver the model is off by setup -5.31 ps (func SS); hold +2.57 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[5]  with a BUFx4 driver the model is off by setup -4.97 ps (func SS); hold +2.30 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[6]  with a BUFx4 driver the model is off by setup -4.23 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[7]  with a BUFx4 driver the model is off by setup -5.24 ps (func SS); hold +2.42 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[8]  with a BUFx4 driver the model is off by setup -5.89 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[9]  with a BUFx4 driver the model is off by setup -5.39 ps (func SS); hold +2.61 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[10]  with a BUFx4 driver the model is off by setup -5.70 ps (func SS); hold +2.40 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[11]  with a BUFx4 driver the model is off by setup -5.13 ps (func SS); hold +2.36 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[12]  with a BUFx4 driver the model is off by setup -7.02 ps (func SS); hold +3.12 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[13]  with a BUFx4 driver the model is off by setup -3.96 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[14]  with a BUFx4 driver the model is off by setup -8.20 ps (func SS); hold +2.89 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[15]  with a BUFx4 driver the model is off by setup -4.92 ps (func SS); hold +2.04 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[16]  with a BUFx4 driver the model is off by setup -7.72 ps (func SS); hold +2.70 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[17]  with a BUFx4 driver the model is off by setup -5.49 ps (func SS); hold +2.67 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[18]  with a BUFx4 driver the model is off by setup -5.66 ps (func SS); hold +2.76 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[19]  with a BUFx4 driver the model is off by setup -5.59 ps (func SS); hold +2.72 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[20]  with a BUFx4 driver the model is off by setup -5.18 ps (func SS); hold +2.50 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[21]  with a BUFx4 driver the model is off by setup -3.04 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[22]  with a BUFx4 driver the model is off by setup -5.24 ps (func SS); hold +2.21 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[23]  with a BUFx4 driver the model is off by setup -5.80 ps (func SS); hold +2.83 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[24]  with a BUFx4 driver the model is off by setup -3.31 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[25]  with a BUFx4 driver the model is off by setup -3.87 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[26]  with a BUFx4 driver the model is off by setup -4.28 ps (func SS); hold +2.01 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[27]  with a BUFx4 driver the model is off by setup -3.80 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[28]  with a BUFx4 driver the model is off by setup -8.05 ps (func SS); hold +3.80 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[29]  with a BUFx4 driver the model is off by setup -3.94 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[30]  with a BUFx4 driver the model is off by setup -3.90 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_wdata[31]  with a BUFx4 driver the model is off by setup -3.87 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_reg_write  with a BUFx4 driver the model is off by setup -6.62 ps (func SS); hold +2.25 ps (func SS): north pin over a channel without rows; buffer already at the channel mouth, port net 86 to 95 um
view_port_scan_in[0]  with a BUFx4 driver the model is off by setup -5.13 ps (func SS); setup +2.49 ps (shift SS); hold +2.41 ps (func SS); hold -6.31 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[1]  with a BUFx4 driver the model is off by setup -5.50 ps (func SS); setup +2.12 ps (shift SS); hold +2.64 ps (func SS); hold -6.09 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[2]  with a BUFx4 driver the model is off by setup -3.72 ps (func SS); setup +3.90 ps (shift SS); hold -7.04 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[3]  with a BUFx4 driver the model is off by setup -6.29 ps (func SS); hold +3.05 ps (func SS); hold -5.67 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[4]  with a BUFx4 driver the model is off by setup -5.67 ps (func SS); hold +2.79 ps (func SS); hold -5.93 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[5]  with a BUFx4 driver the model is off by setup -6.04 ps (func SS); hold +2.97 ps (func SS); hold -5.75 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[6]  with a BUFx4 driver the model is off by setup -4.37 ps (func SS); setup +3.25 ps (shift SS); hold +2.04 ps (func SS); hold -6.67 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[7]  with a BUFx4 driver the model is off by setup -4.77 ps (func SS); setup +2.85 ps (shift SS); hold +2.07 ps (func SS); hold -6.65 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[8]  with a BUFx4 driver the model is off by setup -4.74 ps (func SS); setup +8.59 ps (shift SS); hold +2.20 ps (func SS); hold -12.86 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[9]  with a BUFx4 driver the model is off by setup -4.94 ps (func SS); setup +8.38 ps (shift SS); hold +2.30 ps (func SS); hold -12.75 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[10]  with a BUFx4 driver the model is off by setup -5.87 ps (func SS); setup +7.46 ps (shift SS); hold +2.86 ps (func SS); hold -12.19 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[11]  with a BUFx4 driver the model is off by setup -4.05 ps (func SS); setup +9.28 ps (shift SS); hold -13.20 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[12]  with a BUFx4 driver the model is off by setup -5.87 ps (func SS); setup +7.45 ps (shift SS); hold +2.87 ps (func SS); hold -12.19 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[13]  with a BUFx4 driver the model is off by setup -7.37 ps (func SS); setup +5.94 ps (shift SS); hold +3.77 ps (func SS); hold -11.28 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[14]  with a BUFx4 driver the model is off by setup -5.81 ps (func SS); setup +7.52 ps (shift SS); hold +2.77 ps (func SS); hold -12.29 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_in[15]  with a BUFx4 driver the model is off by setup -3.75 ps (func SS); setup +9.57 ps (shift SS); hold -13.37 ps (shift SS): north pin over a channel without rows; buffer moved to the channel mouth, port net 86 um
view_port_scan_out[0]  with a BUFx4 driver the model is off by setup -9.17 ps (shift SS); hold +7.66 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[1]  with a BUFx4 driver the model is off by setup -9.22 ps (shift SS); hold +7.65 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[2]  with a BUFx4 driver the model is off by setup -9.27 ps (shift SS); hold +8.05 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[3]  with a BUFx4 driver the model is off by setup -9.17 ps (shift SS); hold +7.93 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[4]  with a BUFx4 driver the model is off by setup -8.76 ps (shift SS); hold +7.79 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[5]  with a BUFx4 driver the model is off by setup -9.24 ps (shift SS); hold +7.94 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[6]  with a BUFx4 driver the model is off by setup -8.67 ps (shift SS); hold +7.58 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[7]  with a BUFx4 driver the model is off by setup -8.74 ps (shift SS); hold +7.66 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[8]  with a BUFx4 driver the model is off by setup -16.14 ps (shift SS); hold +13.60 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[9]  with a BUFx4 driver the model is off by setup -16.21 ps (shift SS); hold +13.73 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[10]  with a BUFx4 driver the model is off by setup -16.13 ps (shift SS); hold +13.61 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[11]  with a BUFx4 driver the model is off by setup -16.12 ps (shift SS); hold +13.60 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[12]  with a BUFx4 driver the model is off by setup -16.15 ps (shift SS); hold +13.67 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[13]  with a BUFx4 driver the model is off by setup -16.19 ps (shift SS); hold +13.71 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[14]  with a BUFx4 driver the model is off by setup -16.08 ps (shift SS); hold +13.62 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
view_port_scan_out[15]  with a BUFx4 driver the model is off by setup -16.13 ps (shift SS); hold +13.61 ps (shift SS): scan_clk's port net, 203 um to the clock-control cells of the frozen clock tree
