# Settings of the M8 straps that flow/grid_repair.tcl adds to a routed layout
# They are kept apart from flow/config.mk, whose content every earlier stage records.

# M8 straps on the routed layout
# 0.24 um straps on every sixth rail (1.62 um), half a pitch apart by net so that each
# lies on a rail of its own net, and over the SRAMs on every second M4 pin of their net
export GRID_REPAIR_WIDTH = 0.24
export GRID_REPAIR_PITCH_ROWS = 6
export GRID_REPAIR_SRAM_PIN_STEP = 2
# Clearance of a strap from other M8 shapes: the deck's spacing for edges of 0.12 to 0.5 um
export GRID_REPAIR_CLEARANCE = 0.12
# Clearance of a strap's ends: the deck's spacing for edges of 0.12 to 0.5 um
export GRID_REPAIR_END_CLEARANCE = 0.12
