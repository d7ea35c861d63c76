# Every setup endpoint under $::env(SLACK_MAX) ps at one stage, one line each, into $::env(ENDPOINTS_FILE):
# slack, arrival, cell delay, wire delay, depth, start point, end point (tab-separated, ps)

if {[catch {
    source flow/signoff_timing.tcl

    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $::env(SLACK_MAX) -sort_by_slack]
    set rows {}
    foreach end $ends {
        set slack [get_property $end slack]
        set start [get_property $end startpoint]
        set stop [get_full_name [get_property $end endpoint]]
        set points [get_property $end points]
        set first [get_property [lindex $points 0] arrival]
        set previous $first
        set cell 0.0
        set wire 0.0
        set depth 0
        foreach point [lrange $points 1 end] {
            set arrival [get_property $point arrival]
            if {[get_property [get_property $point pin] direction] eq "output"} {
                set cell [expr {$cell + $arrival - $previous}]
                incr depth
            } else {
                set wire [expr {$wire + $arrival - $previous}]
            }
            set previous $arrival
        }
        lappend rows [list $slack $previous $first $cell $wire $depth [get_full_name $start] $stop]
    }

    # The launching clock pin's arrival turns the first point into clock-to-output delay. A
    # pin's arrival query frees the paths above, so it runs after the loop.
    set file [open $::env(ENDPOINTS_FILE) w]
    puts $file "# written by flow/endpoint_paths.tcl: $::env(TIMING_LAYOUT), $::env(TIMING_PARASITICS),\
$::env(TIMING_SDC), setup at $::env(TIMING_CORNER), endpoints under $::env(SLACK_MAX) ps"
    puts $file "# slack\tarrival\tcell\twire\tdepth\tstart\tend"
    foreach row $rows {
        lassign $row slack arrival first cell wire depth start stop
        # A port launches at its budget, which is not the block's delay; a register or SRAM at
        # its clock pin's arrival.
        set launch $first
        set slash [string last / $start]
        if {$slash > 0} {
            set instance [string range $start 0 [expr {$slash - 1}]]
            foreach name {CLK clk} {
                set pin [get_pins -quiet $instance/$name]
                if {[llength $pin]} {
                    set launch [get_property $pin arrival_max_rise]
                }
            }
        }
        puts $file [format "%.1f\t%.1f\t%.1f\t%.1f\t%d\t%s\t%s" $slack $arrival [expr {$cell + $first - $launch}] \
            $wire $depth $start $stop]
    }
    close $file
    puts "endpoints under $::env(SLACK_MAX) ps: [llength $rows]"
} message]} {
    puts "Error: $message"
    exit 1
}
