# Hold of the bank SRAMs' write data, met ahead of the write-data multiplexer
# The multiplexer's pending_data and drain_valid legs are the short ones. Delay cells go on
# those legs, at the gate pins that lead to wd_in, so that hold repair has nothing left to
# add between the multiplexer and wd_in, which lies on the read-modify-write forward.

set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(SRAM_HOLD_EXTRA)}]
set write_data [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "name =~ wd_in*"]
set inserted 0

for {set round 0} {$round < $::env(SRAM_HOLD_ROUNDS)} {incr round} {
    # Load pins of the short legs that still need delay, by driving register
    set legs {}
    foreach register $::env(SRAM_HOLD_REGISTERS) {
        set starts [get_cells -filter "name =~ g_bank*.u_bank.${register}*"]
        set paths [find_timing_paths -path_delay min -from $starts -to $write_data -corner fast \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target]
        foreach path $paths {
            set start [get_cells -of_objects [get_property $path startpoint]]
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "input" && [get_cells -of_objects $pin] ne $start} {
                    dict lappend legs [get_full_name $start] [get_full_name $pin]
                    break
                }
            }
        }
    }
    if {![dict size $legs]} {
        break
    }

    # The first round takes the longest delay cell, later rounds the shortest.
    set hold_cell [lindex $::env(SRAM_HOLD_CELLS) [expr {$round == 0 ? 0 : "end"}]]
    dict for {start pins} $legs {
        insert_buffer -buffer_cell $hold_cell -load_pins [get_pins [lsort -unique $pins]] \
            -buffer_name sram_hold_$inserted -net_name sram_hold_net_$inserted
        incr inserted
    }
    detailed_placement
    estimate_parasitics -placement
    puts "sram hold round $round: [dict size $legs] legs delayed"
}
puts "sram hold: $inserted delay cells on the short legs"

# Later repairs must not buffer between the multiplexer and wd_in either.
set_dont_touch [get_nets -of_objects $write_data]
