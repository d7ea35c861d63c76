# Supply settings of the compact derivative that only the sign-off's feed points read, kept
# apart from flow/compact.mk, whose content every layout stage records

# Sign-off's bump columns stand at the middle of the five offsets of the drop analysis.
export BUMP_ORIGIN = 15.066
