# Timing repair on the routed design of frangipani_pmu

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
source flow/layout_sdc.tcl
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_DELAY_CELLS)
set_signoff_parts -noise_cures 0
set_opt_config -keep_port_buffers 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
set stage 5_3_before_eco
source flow/stage_report.tcl

# Repair rounds
# Each round repairs on extracted wires, reroutes what it changed and extracts again; a
# round that loses is taken back.
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed 1]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules] -route_args $route_args

# Threshold voltage recovery of a level that asks for it
if {[info exists ::env(VT_RECOVERY_MARGIN)]} {
    extract_parasitics -for_timing -ext_model_file $rules
    source flow/vt_recovery.tcl
}
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt
write_db $::env(RESULTS_DIR)/5_3_eco.odb

extract_parasitics -for_timing -ext_model_file $rules
set stage 5_3_eco
source flow/stage_report.tcl
