# Supply settings of the derivative with 32-bit counter memories that only the sign-off's feed
# points read, kept apart from flow/sram32.mk, whose content every layout stage records

# Sign-off's bump columns stand at the middle of the five offsets of the drop analysis, and each
# SRAM counts the feed points of the straps that the M8 over its group reaches.
export BUMP_ORIGIN = 15.066
export FEED_THROUGH_M8 = 1
