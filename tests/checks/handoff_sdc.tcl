# Slack of a hand-off SDC against the project's constraints of its mode, at the slow corner

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(FINAL_STAGE).odb
set design [[ord::get_db_block] getName]
set mode $::env(CHECK_MODE)
set handoff_sdc $::env(CHECK_SDC)

# Project constraints, read as the hand-off script reads them
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_DIR)/${design}_$corner.spef
}
set ::clock_tree_built 1
set_mode constraints
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : "constraints/$mode.sdc"}]

# Hand-off constraints, a mode of their own at the slow corner
read_spef -name slow_wires $::env(HANDOFF_DIR)/${design}_slow.spef
set_mode handoff
read_sdc $handoff_sdc
set slow_libraries [lmap library [get_libs {*_SS_* fakeram*}] { get_name $library }]
define_scene handoff_slow -mode handoff -liberty [lsort -unique $slow_libraries] -spef slow_wires

# Reports of both
set reports {
    {setup overall {}} {hold overall {}}
    {setup "from the inputs" {-from [all_inputs]}} {hold "from the inputs" {-from [all_inputs]}}
    {setup "to the outputs" {-to [all_outputs]}} {hold "to the outputs" {-to [all_outputs]}}
}
set faults {}
foreach report $reports {
    lassign $report check paths_name paths
    set side [dict get {setup max hold min} $check]
    set texts {}
    foreach scene {slow handoff_slow} {
        with_output_to_variable text \
            "report_checks -path_delay $side -scenes $scene -format slack_only -digits 3 $paths"
        lappend texts $text
    }
    puts "$check, $paths_name\n[lindex $texts 0]"
    if {[lindex $texts 0] ne [lindex $texts 1]} {
        puts "hand-off constraints give\n[lindex $texts 1]"
        lappend faults "$check slack $paths_name"
    }
}

if {[llength $faults]} {
    puts "CHECK handoff_sdc FAIL $mode, [file tail $handoff_sdc]: [join $faults {, }] differ"
    exit 1
}
puts "CHECK handoff_sdc PASS $mode, [file tail $handoff_sdc]: setup and hold slack as with the\
    project's constraints, overall, from the inputs and to the outputs"
