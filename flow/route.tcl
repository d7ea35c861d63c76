# Detailed routing of frangipani_pmu

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
source flow/layout_sdc.tcl
source $platform_dir/setRC.tcl
set_signoff_parts -noise_cures 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed route
# ASAP7's technology LEF holds no antenna rules, so check_antennas has nothing to find. We
# run it all the same so that a LEF with rules would show here.
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed 1 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt
write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def
