# Setup of the critical-first arbitration on one layout, into $::env(PATHS_FILE)

if {[catch {
    source flow/signoff_timing.tcl

    # Register pins whose instance name matches a regular expression
    proc register_pins {pins pattern} {
        set found {}
        foreach pin $pins {
            if {[regexp $pattern [get_full_name [get_cells -of_objects $pin]]]} {
                lappend found $pin
            }
        }
        if {![llength $found]} {
            error "no register matches $pattern"
        }
        return $found
    }

    # Cell masters of a path, from its driving pins
    proc path_cells {path} {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend cells [regsub {_ASAP7_75t_} [get_property [get_cells -of_objects $pin] ref_name] _]
            }
        }
        return $cells
    }

    # Sources and ends of the selection
    # The candidate and start selection reads the critical bit of every slot, the FIFOs' count
    # and read pointer, and both pointers. Every arbiter register that the winner loads is an
    # end, together with the FIFOs' write pointer, which the patch leaves alone.
    set clock_pins [all_registers -clock_pins]
    set data_pins {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin name] eq "D"} {
            lappend data_pins $pin
        }
    }
    set fifo {^u_event_queue\.g_fifo\[\d+\]\.}
    set sources [list \
        "critical pointer" [register_pins $clock_pins {^u_event_queue\.critical_pointer\[}] \
        "pointer" [register_pins $clock_pins {^u_event_queue\.pointer\[}] \
        "FIFO count and read pointer" [register_pins $clock_pins [string cat $fifo {(count|read_pointer)\M}]] \
        "critical bit of the slots" [register_pins $clock_pins [string cat $fifo {g_slot\[\d+\]\.stored\[12\]}]]]
    set starts {}
    dict for {source pins} $sources {
        lappend starts {*}$pins
    }
    set ends [register_pins $data_pins [string cat {^u_event_queue\.(ev_data|ev_valid|pointer|critical_pointer|event_credit)\M|} \
        $fifo {(count|read_pointer|write_pointer)\M}]]

    set lines [list "written by flow/eco_whole_paths.tcl from $layout with $parasitics parasitics,\
[file tail $::env(TIMING_SDC)], setup at $corner, slack in ps" ""]

    # Whole design
    set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 0]
    lappend lines [format "whole design: WNS %+.1f, TNS %.1f, %d failing endpoints" [worst_slack -max] \
        [total_negative_slack -max] [llength $failing]]

    # Critical-first paths
    set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set failing 0
    foreach path $paths {
        if {[get_property $path slack] < 0} {
            incr failing
        }
    }
    lappend lines "" "critical-first paths: [llength $paths] endpoints, $failing failing, worst 10 (slack, cells, end, start)"
    foreach path [lrange $paths 0 9] {
        lappend lines [format "  %+7.1f %3d  %s  from %s" [get_property $path slack] [llength [path_cells $path]] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    set worst [lindex $paths 0]
    lappend lines "  worst path's cells: [join [path_cells $worst] { }]"

    # Worst by source
    # ev_ready joins only the load enable, but it reaches the same ends.
    lappend lines "" "worst critical-first path by source"
    dict set sources "ev_ready" [get_ports ev_ready]
    dict for {source pins} $sources {
        set path [lindex [find_timing_paths -path_delay max -from $pins -to $ends -sort_by_slack] 0]
        lappend lines [format "  %-28s %+7.1f  %s" $source [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }

    set file [open $::env(PATHS_FILE) w]
    puts $file [join $lines \n]
    puts $file "\nworst critical-first path"
    close $file
    report_checks -path_delay max -from $starts -to $ends -fields {input_pin slew cap fanout} -digits 1 \
        >> $::env(PATHS_FILE)
} message]} {
    puts "Error: $message"
    exit 1
}
