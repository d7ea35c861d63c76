# Global routing and repair of frangipani_pmu

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source flow/layout_sdc.tcl
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_DELAY_CELLS)
set_signoff_parts -noise_cures 0
set_opt_config -keep_port_buffers 1

# Global route
# M8 and M9 carry only the supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(GRT_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
set stage 5_1_grt_before_repair
source flow/stage_report.tcl

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Leakage recovery of a level that asks for it
# Setup slack beyond the margin goes back into higher threshold voltages and smaller cells,
# ahead of hold repair, which may then need fewer delay cells.
if {[info exists ::env(POWER_RECOVERY)]} {
    repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(POWER_RECOVERY_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
set stage 5_1_grt
source flow/stage_report.tcl
write_db $::env(RESULTS_DIR)/5_1_grt.odb
