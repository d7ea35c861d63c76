# Hold into the bank SRAMs' write data, by the register that starts each path
# On the clock tree stage before any repair (4_1_tree) with placement parasitics at FF, the
# worst hold slack of each register group into wd_in shows which legs of the write-data
# multiplexer are short. On the final layout, the cell that drives each wd_in pin shows
# whether repair left a buffer between the multiplexer and the pin.

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(LEGS_STAGE).odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/layout_sdc.tcl
source $platform_dir/setRC.tcl
estimate_parasitics -placement

if {$::env(LEGS_STAGE) eq "4_1_tree"} {
    set report [open $::env(LEGS_REPORT) w]
    set write_data [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "name =~ wd_in*"]
    puts $report "Hold into wd_in at FF on 4_1_tree (placement parasitics), by start register"
    puts $report [format "%-24s %8s %10s" register paths "worst ps"]
    set paths [find_timing_paths -path_delay min -to $write_data -corner fast -group_path_count 100000 \
        -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max 100]
    array set worst {}
    array set count {}
    foreach path $paths {
        set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set group other
        if {[regexp {^g_bank\[\d+\]\.u_bank\.([a-z_]+)} $start -> register]} {
            set group $register
        }
        set slack [expr {[get_property $path slack]}]
        incr count($group)
        if {![info exists worst($group)] || $slack < $worst($group)} {
            set worst($group) $slack
        }
}
foreach group [lsort [array names worst]] {
    puts $report [format "%-24s %8d %+10.1f" $group $count($group) $worst($group)]
}
puts $report "(paths with hold slack under 100 ps, up to 20 for each wd_in pin)"
close $report
exit
}

# Drivers of wd_in on the final layout
array set drivers {}
set pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    foreach iterm [$inst getITerms] {
        if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
        incr pins
        set kind none
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set master [[$driver getInst] getMaster]
                    set kind "logic gate"
                    if {[regexp {^(BUF|HB|INV)[^_]*} [$master getName] kind]} {
                        append kind " ([[$driver getInst] getName])"
                    }
                }
            }
        }
        incr drivers($kind)
    }
}
set report [open $::env(LEGS_REPORT) a]
puts $report "\nDrivers of the $pins wd_in pins on $::env(LEGS_STAGE)"
foreach kind [lsort [array names drivers]] {
    puts $report [format "%-24s %8d" $kind $drivers($kind)]
}
close $report
