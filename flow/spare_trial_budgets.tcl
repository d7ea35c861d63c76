# Times of the patch's cut pins in the routed speed grade, counted from the flops' clock pins

source flow/spare_trial_load.tcl
spare_trial_wires $::env(SPARE_TRIAL_WIRES)

# Launch references
# A register path counts from its own flop's clock pin. A port's budget counts from the
# mean clock arrival, so port paths count from that.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time ne "INF"} {
        lappend arrivals $time
    }
}
set mean_clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "mean clock arrival %.1f ps over %d register clock pins" $mean_clock [llength $arrivals]]

proc launch_time {path_end} {
    global mean_clock
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} {
        return $mean_clock
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin is_register_clock]} {
            return [get_property $pin arrival_max_rise]
        }
    }
    error "no clock pin at [get_full_name $start]"
}

# Arrival: the latest of the worst paths through the pin. Required: that of the worst path.
set rows [split [string trim [read [open $::env(SPARE_TRIAL_CUTS)]]] \n]
set out [open $::env(SPARE_TRIAL_TIMING) w]
puts $out [join {group port pin arrival required slack load} \t]
foreach row [lrange $rows 1 end] {
    lassign [split $row \t] group port name
    set pin [tcl_pin $name]
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $ends]} {
        error "no path through $name"
    }
    set latest -1e9
    foreach end $ends {
        foreach point [get_property $end points] {
            if {[get_full_name [get_property $point pin]] eq $name} {
                set latest [expr {max($latest, [get_property $point arrival] - [launch_time $end])}]
            }
        }
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set required ""
    foreach point [get_property $worst points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            set required [expr {[get_property $point arrival] - [launch_time $worst] + $slack}]
        }
    }
    set load [get_property [get_nets -of_objects $pin] capacitance]
    puts $out [join [list $group $port $name [format %.1f $latest] [format %.1f $required] [format %.1f $slack] \
        [format %.2f $load]] \t]
}
close $out

report_worst_slack -max
report_worst_slack -min
