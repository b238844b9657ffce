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
