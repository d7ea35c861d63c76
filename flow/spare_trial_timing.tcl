# The spare-mapped patch timed at one corner, against the same layout unpatched, on estimated wires

source flow/spare_trial_load.tcl
set report $::env(SPARE_TRIAL_REPORT)
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set side [expr {$check eq "hold" ? "min" : "max"}]
set dbu [$block getDbUnitsPerMicron]
set stream [open $report w]
set wires [expr {[info exists ::env(SPARE_TRIAL_WIRES)] && $::env(SPARE_TRIAL_EDITS) eq "" ? $::env(SPARE_TRIAL_WIRES) : "placement"}]
puts $stream "$check at $corner, $::env(SPARE_TRIAL_LABEL), func mode, wires [expr {$wires eq "placement" ? "estimated from the placement" : "extracted from the routes"}], slack in ps"

proc note {text} {
    global stream
    puts $stream $text
    puts $text
}

proc whole_design {label} {
    global side
    if {$side eq "max"} {
        note [format "%-10s WNS %8.1f  TNS %10.1f" $label [worst_slack -max] [total_negative_slack -max]]
    } else {
        note [format "%-10s WHS %8.1f  THS %10.1f" $label [worst_slack -min] [total_negative_slack -min]]
    }
}

# Slack of every register input and output port, for the endpoints that the patch changes
proc endpoint_slacks {} {
    global side
    set slacks {}
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
        set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "" && $slack < 1e20} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return $slacks
}

# Unpatched
# With no edits the layout is timed as it stands, on the wires that SPARE_TRIAL_WIRES names:
# the routed ECO against the trial's estimate, say.
set edits $::env(SPARE_TRIAL_EDITS)
spare_trial_wires $wires
whole_design [expr {$edits eq "" ? "as routed" : "unpatched"}]
set before [endpoint_slacks]
if {$edits eq ""} {
    set stream_slacks [open $report.endpoints.tsv w]
    puts $stream_slacks "endpoint\tslack"
    dict for {pin slack} $before {
        puts $stream_slacks [format "%s\t%.1f" $pin $slack]
    }
    close $stream_slacks
    close $stream
    exit
}

# Edits
# Spares are dont_touch with their ties, so both let go before a pin moves. Every net that
# gains or loses a pin is noted for the slew and load checks.
array set touched {}
set patch_pins {}

proc trial_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc spare_connect {name pin net_name} {
    global block touched patch_pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        set touched([$old getName]) 1
        $iterm disconnect
    }
    $iterm connect [trial_net $net_name]
    set touched($net_name) 1
    if {[string match spare_* $name] && [$iterm isOutputSignal]} {
        lappend patch_pins "$name/$pin"
    }
}

proc spare_add {name master x y connections} {
    global block dbu touched patch_pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        $iterm connect [trial_net $net_name]
        set touched($net_name) 1
        if {[$iterm isOutputSignal]} {
            lappend patch_pins "$name/$pin"
        }
    }
}

proc spare_disconnect {name} {
    global block touched
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            set touched([$net getName]) 1
            $iterm disconnect
        }
    }
}

source $::env(SPARE_TRIAL_EDITS)
puts "spare pins driving the patch: [llength $patch_pins], nets touched: [array size touched]"

# What-if masters
# SPARE_TRIAL_MASTERS lists spares to take another master, to see which spare set would close.
if {[info exists ::env(SPARE_TRIAL_MASTERS)] && $::env(SPARE_TRIAL_MASTERS) ne ""} {
    set swaps [split [string trim [read [open $::env(SPARE_TRIAL_MASTERS)]]] \n]
    foreach swap $swaps {
        lassign $swap name master
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    note "masters swapped: [llength $swaps] from $::env(SPARE_TRIAL_MASTERS)"
}

spare_trial_wires placement
whole_design patched

# Endpoints whose slack the patch changes
# A tapped base net can't get a stronger driver in a metal-only ECO, so a base endpoint that
# loses slack here needs the tap isolated by a spare buffer.
set after [endpoint_slacks]
set changed {}
set stream_slacks [open $report.endpoints.tsv w]
puts $stream_slacks "endpoint\tunpatched\tpatched\tchange"
dict for {pin slack} $after {
    set old [expr {[dict exists $before $pin] ? [dict get $before $pin] : ""}]
    puts $stream_slacks [format "%s\t%s\t%.1f\t%s" $pin [expr {$old eq "" ? "-" : [format %.1f $old]}] $slack \
        [expr {$old eq "" ? "-" : [format %+.1f [expr {$slack - $old}]]}]]
    if {$old eq "" || abs($slack - $old) >= 0.5} {
        lappend changed [list $pin $old $slack]
    }
}
close $stream_slacks
note "endpoints whose slack the patch changes by 0.5 ps or more: [llength $changed] (list in [file tail $report].endpoints.tsv)"
set losers [lsort -real -index 2 [lsearch -all -inline -not -regexp $changed {^\{?(spare_|u_event_queue\.(ev_data|pointer))}]]
note "  of them outside the patch's own endpoints (ev_data, pointer, spare flops): [llength $losers], worst 5"
foreach item [lrange $losers 0 4] {
    lassign $item pin old slack
    note [format "    %+7.1f (was %s)  %s" $slack [expr {$old eq "" ? "-" : [format %+.1f $old]}] $pin]
}

# Worst patch paths
set through [lmap name $patch_pins {tcl_pin $name}]
set ends [find_timing_paths -through $through -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
set failing [llength [lsearch -all -inline -not [lmap end $ends {expr {[get_property $end slack] < 0}}] 0]]
note "patch paths: [llength $ends] endpoints, $failing of them failing, worst 10"
foreach end [lrange $ends 0 9] {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {[string match spare_* $name] || [string match eco_* $name]} {
                lappend cells [get_property $inst ref_name]
            }
        }
    }
    note [format "  %+7.1f  %s  from %s  through %d patch cells: %s" [get_property $end slack] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] [llength $cells] \
        [join [lmap cell $cells {regsub {_ASAP7_75t_} $cell _}] " "]]
}
# Failing patch paths by startpoint
set starts {}
foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= 0} break
    set start [get_full_name [get_property $end startpoint]]
    if {![dict exists $starts $start]} {
        dict set starts $start [list $slack 0]
    }
    dict set starts $start [list [lindex [dict get $starts $start] 0] [expr {[lindex [dict get $starts $start] 1] + 1}]]
}
dict for {start worst} $starts {
    note [format "  failing from %s: worst %+.1f, %d endpoints" $start {*}$worst]
}

# Worst patch path from each bank's FIFO flops
set line {}
for {set bank 0} {$bank < 16} {incr bank} {
    set flops [get_cells "u_event_queue.g_fifo\\\[$bank\\\].*"]
    set end [lindex [find_timing_paths -from $flops -through $through -path_delay $side] 0]
    lappend line [format "%d:%+.0f" $bank [get_property $end slack]]
}
note "  worst from each bank's FIFO flops: [join $line { }]"

report_checks -through $through -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 >> $report

# Slew and load on the touched nets
set misses 0
foreach net_name [lsort [array names touched]] {
    set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
    if {![llength $net]} continue
    report_check_types -max_slew -max_capacitance -violators -net $net > $report.net
    set text [read [open $report.net]]
    if {[string match *VIOLATED* $text]} {
        incr misses
        note "  slew or load miss on $net_name"
        puts $stream $text
    }
}
file delete $report.net
note "touched nets: [array size touched], with a slew or load miss: $misses"
close $stream
