# Placement of frangipani_pmu

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_ASAP7* *DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_db $::env(RESULTS_DIR)/3_1_global.odb

# The ECO room's stripes have done their work
if {[info exists ::env(ECO_ROOM_DENSITY)]} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
}

# Registers of a level's cone, gathered near their anchor
if {[info exists ::env(CONE_GATHER)] && $::env(CONE_GATHER) ne ""} {
    source flow/cone_gather.tcl
}

# Spare cells of a level that asks for them, before the stitch so that spare flops join chains
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
    source flow/spare_cells.tcl
}

source flow/scan_stitch.tcl

# Repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

source flow/timing_report.tcl
