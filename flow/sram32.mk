# Settings of the derivative with 32-bit counter memories at 850 MHz, read after flow/config.mk
# The released part's slot, pins, constraints, scan and clocks, with each bank's counter memory
# built from two fakeram7_256x32 (rtl/pmu_counter_ram_split.sv). The floorplan is derived again
# for 36 narrow macros by flow/sram32_floorplan.py.

DESIGN_JSON = sram32/design.json
SIGNOFF_CONFIG = signoff/frangipani_pmu_sram32.toml
ECO_SIGNOFF_CONFIG = signoff/frangipani_pmu_sram32_eco.toml
FLOW_SETTINGS = flow/config.mk flow/sram32.mk
FLOORPLAN_SCRIPT = flow/sram32_floorplan.py flow/floorplan.py
FLOORPLAN_ARGS = --table $(LAYOUT_DIR)/floorplan_table.rst

# Floorplan
# The released core, so that the die, the pins and the bump landing stay where they are
export CORE_WIDTH = 317.952
export CORE_HEIGHT = 127.44
# Two engines a channel instead of four
export BANK_CHANNEL_MIN = 16
# Pin channels of the histogram columns at both ends: their inputs' hold buffers, and how far
# each may widen in whole sites to keep the bump landing
export EDGE_CHANNEL_MIN = 4.32
export COLUMN_SEARCH = 3
# Each group of columns stays fed with the block moved this far either way against the bumps
export FEED_MARGIN = 0.27
export BUMP_OFFSET_RANGE = 10.368 19.818
export FEED_POINTS_MIN = 3

# Power grid
# M8 straps over each back-to-back group of SRAMs, above every TIER_STRAP_PIN_STEP-th M4 supply
# pin of their net, join the group's stacks to each M9 strap that crosses it (flow/tier_straps.tcl).
export TIER_STRAP_PIN_STEP = 2

# Clock tree
# The SRAMs of one wrapper, the two halves of a bank, hang on one clock buffer, so that the loop
# between them sees no skew.
export SRAM_CLOCK_BY_WRAPPER = 1

# The floorplan stage stops where an SRAM lacks a fed M9 strap of a net at an offset of the range,
# reached directly or through the M8 over its group.
FEED_CHECK = python3 flow/power_sources.py --settings $(FLOW_SETTINGS) --lef $(PLATFORM_LEFS) \
    --range $(BUMP_OFFSET_RANGE) --least $(FEED_POINTS_MIN) --through-m8 --def
FLOORPLAN_CHECK = $(FEED_CHECK) $(RESULTS_DIR)/2_floorplan.def
FLOORPLAN_CHECK_INPUTS = flow/power_sources.py flow/tier_straps.tcl flow/grid_repair.tcl

# ECO revision
# Room for the ECO near the event arbiter: about 300 cells of the 850 MHz patch's mean size, in a
# box across the middle bank channel at the middle of the lower tier, next to the event queue's
# output registers, that the base's cells fill to 30% and the ECO's to 60%. The ECO's cells start
# there, and the stage stops if one can't be placed in it (flow/functional_eco.tcl).
export ECO_ROOM_CHANNEL = 4
export ECO_ROOM_PLACE = lower
export ECO_ROOM_CELLS = 300
export ECO_ROOM_CELL_AREA = 0.15
export ECO_ROOM_DENSITY = 0.3
export ECO_ROOM_FILL = 0.6
export ECO_ROOM_PLAN = $(FLOORPLAN_PLAN)

# Checks
# The floorplan check holds each SRAM to the plan's place. Its spoiled copies turn a bank half
# from MY to R0, and strip the M8 over the tiers from a copy of the floorplan's grid.
PLACED_BY_PLAN = 1
TURNED_MACRO = fakeram7_256x32
FEED_SPOIL = awk '!($$1 == "NEW" && $$2 == "M8" && $$3 == 240 && $$9 >= 45000)'
# The pins of release 1.0, which the derivative keeps
RELEASE_PINS = speed_grade/release-1.0.pins

# The event arbiter's cone, held for the critical-first ECO
# The event queue's FIFOs spread over several of the narrow bank channels, so the FIFO state that
# the critical test reads (read pointer, count and the critical bit of both slots of every bank)
# is gathered near the arbiter after global placement (flow/cone_gather.tcl), and the registers
# that the patch ends on get a setup uncertainty in the flow's constraints only
# (flow/layout_sdc.tcl) of the SDC's 35 ps plus 150 ps, so that repair leaves that much slack
# on them for the patch's logic. Sign-off times them with the true constraints.
export CONE_REGISTERS = u_event_queue.ev_data* u_event_queue.ev_valid* u_event_queue.pointer* \
    u_event_queue.event_credit* u_event_queue.g_fifo*.count* u_event_queue.g_fifo*.read_pointer* \
    u_event_queue.g_fifo*.write_pointer*
export CONE_SETUP_UNCERTAINTY = 185
export CONE_GATHER = u_event_queue.g_fifo*.read_pointer* u_event_queue.g_fifo*.count* \
    u_event_queue.g_fifo*.g_slot*.stored*12*
export CONE_GATHER_ANCHOR = u_event_queue.pointer*
export CONE_GATHER_RADIUS = 10
