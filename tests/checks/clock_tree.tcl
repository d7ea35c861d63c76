# Skew and insertion delay of the clock tree at one corner, in OpenROAD

set corner $::env(CLOCK_CORNER)
set def_file $::env(CLOCK_DEF)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set work_dir [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "."}]

proc verdict {passed figure} {
    puts "CHECK clock_tree_$::corner [expr {$passed ? "PASS" : "FAIL"}] $figure"
    exit [expr {$passed ? 0 : 1}]
}

if {![file exists $def_file]} {
    verdict 0 "no clock tree: no layout $def_file"
}

# Layout
# One corner a session, because the timer's arrival properties take the worst over all.
set ::env(CORNERS) $corner
if {[catch {
    source flow/libraries.tcl
    read_def $def_file
} message]} {
    verdict 0 "cannot read $def_file: $message"
}

# Clock tree present
set block [ord::get_db_block]
foreach clock {clk cfg_clk} {
    set fanout [llength [[[$block findBTerm $clock] getNet] getITerms]]
    if {$fanout > 32} {
        verdict 0 "no clock tree: $clock drives $fanout pins straight from its port"
    }
}

# Constraints and parasitics
# Without the flow's SPEF a routed layout is extracted here, once for both corners. Estimates
# from placement put the first routed tree's worst register 61 ps from the mean, against 35 ps
# extracted, which is the difference between failing and passing.
set extracted_spef [file join $work_dir "[file rootname [file tail $def_file]].spef"]
if {[catch {
    set ::clock_tree_built 1
    read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
    if {$spef_file ne "" && [file exists $spef_file]} {
        read_spef $spef_file
        set parasitics "RC from $spef_file"
    } elseif {[file exists $extracted_spef] && [file mtime $extracted_spef] >= [file mtime $def_file]} {
        read_spef $extracted_spef
        set parasitics "RC extracted here"
    } elseif {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $extracted_spef.part
        file rename -force $extracted_spef.part $extracted_spef
        read_spef $extracted_spef
        set parasitics "RC extracted here"
    } else {
        # The platform's clock wire is a thin layer's, but the tree is routed on M4 and up.
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "RC estimated from placement"
    }
} message]} {
    verdict 0 "cannot time $def_file: $message"
}

# The derates stay out, so that arrivals are the tree's own.
unset_timing_derate

# Arrivals per clock
set faults {}
set figures {}
foreach clock {clk cfg_clk} {
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.05 * $period, 30.0)}]
    set insertion_limit [expr {0.5 * $period}]

    set arrivals {}
    set unclocked 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals [list $arrival [get_full_name $pin]]
        } else {
            incr unclocked
        }
    }
    if {![llength $arrivals]} {
        lappend faults "$clock reaches no register"
        continue
    }

    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
    if {$latest - $mean > $mean - $earliest} {
        set deviation [expr {$latest - $mean}]
        set worst_pin $latest_pin
    } else {
        set deviation [expr {$mean - $earliest}]
        set worst_pin $earliest_pin
    }
    set skew [expr {$latest - $earliest}]
    lappend figures [format "%s %d registers, insertion %.0f ps (limit %.0f), skew %.0f ps, %.0f ps from mean at %s (limit %.1f)" \
        $clock [llength $arrivals] $latest $insertion_limit $skew $deviation $worst_pin $window]

    if {$unclocked} {
        lappend faults "$unclocked $clock registers have no clock arrival"
    }
    if {$latest > $insertion_limit} {
        lappend faults [format "%s insertion %.0f ps over %.0f" $clock $latest $insertion_limit]
    }
    if {$deviation > $window} {
        lappend faults [format "%s register %.0f ps from the mean arrival, over %.1f" $clock $deviation $window]
    }
}

if {[llength $faults]} {
    verdict 0 "[join $faults {; }] ([join $figures {; }]; $parasitics)"
}
verdict 1 "[join $figures {; }]; $parasitics"
