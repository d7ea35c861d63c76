# Abstract, netlist and parasitics of the routed block for the top

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(FINAL_STAGE).odb
set handoff_dir $::env(HANDOFF_DIR)
set design [[ord::get_db_block] getName]

# Abstract and netlist
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
# Fill, decap and tap cells have no Liberty view, so get_lib_cells finds none of them. They
# are named here by pattern.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $handoff_dir/$design.v

# Parasitics
# The kit has one set of extraction rules for every corner, so the corners' SPEF files hold
# the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $::env(CORNERS) {
    write_spef $handoff_dir/${design}_$corner.spef
}
