# Floorplan candidate of the derivative with 32-bit counter memories, read after flow/config.mk:
# the released four bank channels, each bank's high half behind its low half with its pins
# toward the low half's back across a pin gap, so that its wires cross the low half on M6.
# It is laid out only to global route, for comparison: make LEVEL=sram32_behind
# BUILD_DIR=build/sram32_behind grt candidate-loops

include flow/sram32.mk
FLOW_SETTINGS = flow/config.mk flow/sram32.mk flow/sram32_behind.mk

export ARRANGEMENT = behind
export PIN_GAP = 2.16
# M8 over the tiers joins every run of columns between two bank channels
export TIER_GROUP_GAP = 2.16
export ECO_ROOM_CHANNEL = 2
