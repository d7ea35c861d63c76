# Layout settings of frangipani_pmu, by stage

export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES ?= 4
export CORNERS = slow fast

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.4
export CORE_MARGIN = 2.16
export MACRO_CHANNEL_WIDTH = 30
export MACRO_CHANNEL_WIDTH_MIN = 20
# The SRAMs' M4 obstruction is one wide shape, which wants 0.072 um to any other metal, so
# stacked SRAMs and the backs of neighbouring pairs keep a small gap.
export MACRO_STACK_GAP = 0.192
export MACRO_BACK_GAP = 0.216
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.81
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export IO_PIN_PITCH = 0.576

# Power grid
export PDN_RAIL_WIDTH = 0.018
export PDN_M9_WIDTH = 1.2
export PDN_M9_SPACING = 1.5
export PDN_M9_PITCH = 5.4
export PDN_M8_WIDTH = 0.24
export PDN_M8_PITCH = 1.62
export PDN_CUT_PITCH = 0.114
export PDN_STACK_COLUMNS = 4

# Placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export SCAN_CHAIN_COUNT = 16
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_ASAP7* *DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*

# Clock tree
export CTS_BUFFERS = BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_WIRE_LAYER = M5
export CTS_MAX_SKEW = 40
export CTS_MAX_SLEW = 55

# Timing repair, ps
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 20
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Routing
export GRT_LAYER_ADJUSTMENT = 0.25
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 10

# Fill
export FILL_CELLS = $(foreach flavor,R L SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(flavor)) \
    FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor))

# Supply bumps of the SoC over the block, for the drop analysis
export BUMP_LAYER = M9
export BUMP_PITCH_X = 20
export BUMP_PITCH_Y = 20
export BUMP_PAD = 10
# The bump columns' x origin against the die is chosen in steps of one site (flow/power_sources.py)
export BUMP_ORIGIN_STEP = 0.054
