# Settings of the compact derivative at 850 MHz, read after flow/config.mk
# The base revision's RTL, netlist, constraints, pins, SRAMs, scan and clocks in a die of at most
# 35,000 um2, about 2.5:1 with the long side south. The floorplan is derived again from the die
# area by flow/compact_floorplan.py.

SIGNOFF_CONFIG = signoff/frangipani_pmu_compact.toml
FLOW_SETTINGS = flow/config.mk flow/compact.mk
FLOORPLAN_SCRIPT = flow/compact_floorplan.py flow/floorplan.py flow/power_sources.py
FLOORPLAN_UNITS = $(SYNTH_DIR)/units/cell_usage.rpt
FLOORPLAN_ARGS = --units $(FLOORPLAN_UNITS) --table $(LAYOUT_DIR)/floorplan_table.rst

# Floorplan
# The die area is the slot's cap; the utilization follows from it and is reported.
export DIE_AREA = 35000
export DIE_AREA_MAX = 35000
export DIE_ASPECT = 2.5
export DIE_ASPECT_TOLERANCE = 0.06
# Cell area at placement against synthesis with flops at scan size: ports' buffers, the clock
# tree and timing repair
export LAYOUT_GROWTH = 1.15
# Stated densities of the regions: the strip, the bank channels, the histogram SRAMs' edge
# channels
export STRIP_DENSITY = 0.45
export CHANNEL_DENSITY_MAX = 0.7
export EDGE_CHANNEL_DENSITY = 0.5
export EDGE_CHANNEL_MIN = 4.32
export EDGE_HOLD_CELL = HB1xp67_ASAP7_75t_R
export EDGE_HOLD_BUFFERS = 5
export HISTOGRAM_RAM_INPUTS = 43
# How far the histogram columns may move inward, in whole sites, to keep the bump landing
export EDGE_CHANNEL_SEARCH = 10.8
# Every SRAM has a fed M9 strap of each net at every bump offset of this range, modulo 20 um
export BUMP_OFFSET_RANGE = 10.368 19.818
export FEED_POINTS_MIN = 3
# Room for the ECO near the event arbiter: about 300 cells of the 850 MHz patch's mean size,
# in a box that the base's cells fill to 30% and the ECO's to 60%
export ECO_ROOM_CELLS = 300
export ECO_ROOM_CELL_AREA = 0.15
export ECO_ROOM_DENSITY = 0.3
export ECO_ROOM_FILL = 0.6

# The floorplan stage stops where an SRAM lacks a fed M9 strap of a net at an offset of the range.
FEED_CHECK = python3 flow/power_sources.py --settings $(FLOW_SETTINGS) --lef $(PLATFORM_LEFS) \
    --range $(BUMP_OFFSET_RANGE) --least $(FEED_POINTS_MIN) --def
FLOORPLAN_CHECK = $(FEED_CHECK) $(RESULTS_DIR)/2_floorplan.def
FLOORPLAN_CHECK_INPUTS = flow/power_sources.py

# ECO revision
# The ECO's cells start in the room that the floorplan kept, and the stage stops if one can't
# be placed there (flow/functional_eco.tcl).
export ECO_ROOM_PLAN = $(FLOORPLAN_PLAN)
ECO_SIGNOFF_CONFIG = signoff/frangipani_pmu_compact_eco.toml
