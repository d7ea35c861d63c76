# Worst endpoints of each path group into $::env(PATHS_FILE): the SS run starts it with setup, the FF run adds hold

if {[catch {
    source flow/signoff_timing.tcl

    set rams [get_cells -filter "ref_name =~ fakeram*"]
    set ram_clocks [get_pins -of_objects $rams -filter "direction == input && name == clk"]
    set ram_inputs [get_pins -of_objects $rams -filter "direction == input && name != clk"]
    set register_clocks {}
    foreach pin [all_registers -clock_pins] {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend register_clocks $pin
        }
    }
    set register_data {}
    foreach pin [all_registers -data_pins] {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend register_data $pin
        }
    }

    set groups [list \
        "register to register" [list -from $register_clocks -to $register_data] \
        "input to register" [list -from [all_inputs -no_clocks] -to $register_data] \
        "register to output" [list -from $register_clocks -to [all_outputs]] \
        "into the SRAMs" [list -to $ram_inputs] \
        "out of the SRAMs" [list -from $ram_clocks]]
    # A patch's own paths, through the outputs of the cells that PATHS_PATCH_CELLS lists
    if {[info exists ::env(PATHS_PATCH_CELLS)] && $::env(PATHS_PATCH_CELLS) ne ""} {
        set patch_pins {}
        foreach name [split [string trim [read [open $::env(PATHS_PATCH_CELLS)]]] \n] {
            lappend patch_pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
        }
        if {![llength $patch_pins]} {
            error "no output pin among the cells of $::env(PATHS_PATCH_CELLS)"
        }
        lappend groups "through the patch" [list -through $patch_pins]
    }
    set check [dict get {SS setup FF hold} $corner]
    set side [dict get {setup max hold min} $check]
    set endpoints 3

    set lines {}
    if {$check eq "setup"} {
        set lines [list "written by flow/worst_paths.tcl from $layout with $signoff_dir/parasitics/SS.spef (setup)\
and FF.spef (hold), func mode, slack in ps"]
    }
    lappend lines "" "$check at $corner, worst $endpoints endpoints of each group"
    dict for {group selection} $groups {
        set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count $endpoints \
            -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
        set ends [lrange $ends 0 [expr {$endpoints - 1}]]
        if {![llength $ends]} {
            lappend lines "  $group: no path"
            continue
        }
        lappend lines "  $group"
        foreach end $ends {
            set slack [get_property $end slack]
            lappend lines [format "    %+7.1f  %s  from %s" $slack \
                [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
        }
    }

    set file [open $::env(PATHS_FILE) [expr {$check eq "setup" ? "w" : "a"}]]
    puts $file [join $lines \n]
    close $file
} message]} {
    puts "Error: $message"
    exit 1
}
