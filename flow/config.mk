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
export PDN_M8_WIDTH = 0.1
export PDN_M8_PITCH = 5.94
export PDN_CUT_PITCH = 0.114

# Placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export SCAN_CHAIN_COUNT = 16
