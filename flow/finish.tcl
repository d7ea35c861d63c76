# Fill and final views of frangipani_pmu

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/5_3_eco.odb
set ::clock_tree_built 1
source flow/layout_sdc.tcl
source $platform_dir/setRC.tcl

# Fill
# Decap cells take the wide gaps, which keeps the count of fill instances down. The router's
# check below shows whether any of them now crowds a wire.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Every site of every row must hold a cell, taps included.
set block [ord::get_db_block]
array set row_length {}
array set cell_length {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![info exists row_length($y)]} {
        set row_length($y) 0
        set cell_length($y) 0
    }
    incr row_length($y) [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![info exists cell_length($y)]} {
        error "[$inst getName] stands on no row"
    }
    incr cell_length($y) [expr {[$box xMax] - [$box xMin]}]
}
set unfilled 0
foreach y [array names row_length] {
    incr unfilled [expr {$row_length($y) - $cell_length($y)}]
}
if {$unfilled} {
    error "rows hold [expr {$unfilled / double([$block getDbUnitsPerMicron])}] um without a cell"
}

# Final check of the wires
set violations [detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_final_drc.rpt]
puts "router violations: $violations"
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt

# Written before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(RESULTS_DIR)/6_final.v

set rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set stage 6_final
source flow/stage_report.tcl
