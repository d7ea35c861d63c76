# Worst setup path of each one-cycle loop of the banks and the crossbar, appended to $::env(LOOPS_FILE)

if {[catch {
    source flow/signoff_timing.tcl

    set register_clocks [all_registers -clock_pins]
    set register_data [all_registers -data_pins]
    set flop_data {}
    foreach pin $register_data {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend flop_data $pin
        }
    }

    # Pins of the registers or SRAMs whose instance name matches a regular expression
    proc pins_of {pins pattern} {
        set found {}
        foreach pin $pins {
            if {[regexp $pattern [get_full_name [get_cells -of_objects $pin]]]} {
                lappend found $pin
            }
        }
        if {![llength $found]} {
            error "no pin matches $pattern"
        }
        return $found
    }

    set bank {^g_bank\[\d+\]\.u_bank\.}
    set port {^g_port\[\d+\]\.u_port\.}
    set bank_ram_clocks [pins_of $register_clocks "${bank}u_ram\\."]
    # SRAMs by their place in the hierarchy, whatever the memory set
    set ram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
    set ram_data [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name =~ wd_in*"]
    set bank_ram_data [pins_of $ram_data "${bank}u_ram\\."]
    set histogram_ram_clocks [pins_of $register_clocks {^u_histogram\..*u_ram\.}]
    set histogram_ram_data [pins_of $ram_data {^u_histogram\.}]
    set entry_data [pins_of $register_data "${bank}(entry_(sum|ends|valid|open)|age_order)"]
    set port_data [pins_of $register_data $port]
    set head_clocks [pins_of $register_clocks "${port}head_"]

    set loops [list \
        "merge, record into entry" [list -from [pins_of $register_clocks "${bank}transport_"] -to $entry_data] \
        "merge, entry into entry" [list -from [pins_of $register_clocks "${bank}entry_"] -to $entry_data] \
        "counter SRAM read data to write data" [list -from $bank_ram_clocks -to $bank_ram_data] \
        "drained entry to counter SRAM write data" [list -from [pins_of $register_clocks "${bank}(drain_|entry_)"] \
            -to $bank_ram_data] \
        "counter SRAM read data to flops" [list -from $bank_ram_clocks -to $flop_data] \
        "histogram SRAM read data to write data" [list -from $histogram_ram_clocks -to $histogram_ram_data] \
        "port head to port pop" [list -from $head_clocks -to $port_data] \
        "bank ready to port pop" [list -from [pins_of $register_clocks "${bank}ready"] -to $port_data] \
        "port head to switch register" [list -from $head_clocks -to [pins_of $register_data {^u_crossbar\.switch_}]]]

    # A counter memory of two SRAMs: the stall half's carry decides both halves' write enable and
    # the arm bit written into the high half, so the paths between the halves are a loop of their own.
    if {![catch {pins_of $register_clocks "${bank}u_ram\\.u_ram_low$"} low_clocks]} {
        set high_clocks [pins_of $register_clocks "${bank}u_ram\\.u_ram_high$"]
        dict set loops "counter SRAM low half into high half" \
            [list -from $low_clocks -to [pins_of $ram_inputs "${bank}u_ram\\.u_ram_high$"]]
        dict set loops "counter SRAM high half into low half" \
            [list -from $high_clocks -to [pins_of $ram_inputs "${bank}u_ram\\.u_ram_low$"]]
    }

    set lines [list "" "$::env(LOOPS_STAGE): $layout, $parasitics, setup at $corner, times in ps"]
    lappend lines [format "  %-42s %8s %7s %7s %7s %5s  %s" loop slack arrival cell wire depth "start, end"]
    set report_file [file rootname $::env(LOOPS_FILE)]_$::env(LOOPS_STAGE).rpt
    close [open $report_file w]
    dict for {loop selection} $loops {
        set end [lindex [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -sort_by_slack] 0]
        if {$end eq ""} {
            lappend lines "  $loop: no path"
            continue
        }

        set slack [get_property $end slack]
        set start [get_property $end startpoint]
        set stop [get_full_name [get_property $end endpoint]]

        # Cell and wire delay
        # An arc that ends on a driving pin is a cell's, one that ends on a load pin is a wire's.
        # The path's points begin at the launching pin's output, so its clock-to-output delay is
        # the first point's arrival less the latest rising clock at the launching clock pin.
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

        # A pin's arrival query runs a search of its own, which frees the paths found above. An
        # ideal clock launches at its edge, and the query would give the latest edge of any period.
        set launch_clock ""
        foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
            if {[get_property $pin name] in {CLK clk}} {
                set launch_clock [get_property $pin arrival_max_rise]
            }
        }
        if {!$::clock_tree_built} {
            set launch_clock 0.0
        }
        set cell [expr {$cell + $first - $launch_clock}]

        lappend lines [format "  %-42s %+8.1f %7.1f %7.1f %7.1f %5d  %s -> %s" $loop $slack \
            $previous $cell $wire $depth [get_full_name $start] $stop]
        set report [open $report_file a]
        puts $report $loop
        close $report
        report_checks -path_delay max {*}$selection -group_path_count 1 -fields {input_pin slew cap} -digits 1 \
            >> $report_file
    }

    set file [open $::env(LOOPS_FILE) a]
    puts $file [join $lines \n]
    close $file
} message]} {
    puts "Error: $message"
    exit 1
}
