export DESIGN_NAME = platypus_pal
export PLATFORM = asap7

export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.5
export MIN_CORE_HEIGHT = 170
export MIN_CHANNEL_WIDTH = 7
export PLACE_SITE = asap7sc7p5t

export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# taps stop short rows anyway, so rows under 14 um are dropped to keep cells out of them
export TAP_ROW_MIN_WIDTH = 14
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export BUMP_PITCH = 50
export BUMP_PAD = 16

export PLACE_DENSITY = 0.68
export OR_SEED = 1
export NUM_CORES = 8

export SCAN_CHAINS = 16
export SYNC_MODULE = sync_cell

export CORNERS = SS FF
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW = 30
export CTS_ROOT_TOLERANCE = 10
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_GATE = ICGx4_ASAP7_75t_R
# SRAM clock pins run this far ahead of their input registers at SS, in ps
export SRAM_CLOCK_OFFSET = 50
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10

export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENT = 0.25
export ROUTING_ADJUSTMENT_M2 = 0.25
# each threshold needs fill of its own implant
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
	DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
