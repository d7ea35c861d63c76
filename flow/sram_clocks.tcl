# SRAM clocks near the registers' mean arrival
# An SRAM's nearest leaf can sit a level higher in the tree than most leaves, so its clock
# comes a buffer or two early. Each such SRAM gets clock buffers in front of its clock pin
# until it lies within SRAM_CLOCK_WINDOW ps of the mean arrival at the flops of clk.

set flop_clocks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_clocks $pin
    }
}
set mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_clocks {get_property $pin arrival_max_rise}]] / [llength $flop_clocks]}]

set delay_buffers 0
foreach sram [get_cells -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -of_objects $sram -filter "name == clk"]
    for {set added 0} {$added < 4} {incr added} {
        set arrival [get_property $pin arrival_max_rise]
        if {$mean - $arrival <= $::env(SRAM_CLOCK_WINDOW)} {
            break
        }
        insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins $pin \
            -buffer_name clkbuf_sram_delay_$delay_buffers -net_name clknet_sram_delay_$delay_buffers
        incr delay_buffers
        estimate_parasitics -placement
    }
    puts [format "sram clock %s: %.0f ps against a mean of %.0f ps, %d buffers added" \
        [get_full_name $sram] [get_property $pin arrival_max_rise] $mean $added]
}
detailed_placement
estimate_parasitics -placement
