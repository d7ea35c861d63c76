# Settings of the 1 GHz speed grade, read after flow/config.mk

DESIGN_JSON = speed_grade/design.json
FUNC_SDC = constraints/func_1ghz.sdc
SIGNOFF_CONFIG = signoff/frangipani_pmu_1ghz.toml
FLOW_SETTINGS = flow/config.mk flow/speed_grade.mk

# Floorplan
# The core of release 1.0, so that the die, the pins and the SRAM columns stay where they are
export CORE_WIDTH = 317.952
export CORE_HEIGHT = 127.44

# Power grid
# M8 straps on rails of their own net, one every two rows, for the drop at 1 GHz power
export PDN_M8_OFFSET = 0.27
export PDN_M8_WIDTH = 0.2
export PDN_M8_PITCH = 0.54
# Straps added after routing on the same rails and width, where pdngen dropped the pieces
# that crossed an SRAM tier, and over the SRAMs on every second M4 pin of their net
export GRID_REPAIR_WIDTH = 0.2
export GRID_REPAIR_PITCH_ROWS = 2
export GRID_REPAIR_SRAM_PIN_STEP = 2
# The straps of the two nets stand 0.07 um apart here, so that is the clearance across a strap.
export GRID_REPAIR_CLEARANCE = 0.07

# Clock tree
# SRAM clocks within 25 ps of the flops' mean arrival (flow/sram_clocks.tcl)
export SRAM_CLOCK_WINDOW = 25

# Timing repair
# The bank SRAMs' write-data hold is met on the multiplexer's short legs (flow/sram_hold.tcl).
export SRAM_HOLD_REGISTERS = pending_data drain_valid sweep_active
export SRAM_HOLD_CELLS = HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
export SRAM_HOLD_EXTRA = 10
export SRAM_HOLD_ROUNDS = 4

# Checks
# The pins of release 1.0, which the speed grade keeps
RELEASE_PINS = speed_grade/release-1.0.pins
