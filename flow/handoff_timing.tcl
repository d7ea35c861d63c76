# Timing view of the routed block at the corner $HANDOFF_CORNER

# One corner a session, because with both loaded the fast view takes some of the slow
# corner's values (its minimum periods, for one).
set corner $::env(HANDOFF_CORNER)
set ::env(CORNERS) $corner
source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(FINAL_STAGE).odb
set handoff_dir $::env(HANDOFF_DIR)
set design [[ord::get_db_block] getName]

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef -corner $corner $handoff_dir/${design}_$corner.spef

write_timing_model -corner $corner -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
