# Clock trees and timing repair of frangipani_pmu

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source flow/layout_sdc.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_signoff_parts -noise_cures 0
set_opt_config -keep_port_buffers 1

source flow/port_buffers.tcl

# The platform estimates clock wires at 51 ohm/um, about M2's figure. The trees run on M4
# to M7, so we estimate them as M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
report_worst_slack -max > /dev/null

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own and clocks them well ahead of the
# flops. We take their clock pins off now and hang them on the register tree once it stands.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
        if {[sta::is_clock $pin]} {
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"

# Trees
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_inverters

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer, so it sits at the level of the leaves and its clock comes with the
# flops' clocks.
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$output getNet]]
                }
            }
        } else {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set scale [expr {double([$block getDbUnitsPerMicron])}]

# A level whose counter memory is two SRAMs gives the SRAMs of one wrapper one buffer, between
# their clock pins, so that the read-modify-write loop between the halves sees no skew.
set sram_groups {}
foreach entry $macro_clock_pins {
    set key [[[lindex $entry 0] getInst] getName]
    if {[info exists ::env(SRAM_CLOCK_BY_WRAPPER)] && $::env(SRAM_CLOCK_BY_WRAPPER)} {
        regsub {\.[^.]*$} $key {} key
    }
    dict lappend sram_groups $key $entry
}

set sram_buffers 0
dict for {key entries} $sram_groups {
    set root [lindex $entries 0 1]
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        lassign [[lindex $entry 0] getAvgXY] found pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
    }
    set x [expr {$sum_x / [llength $entries]}]
    set y [expr {$sum_y / [llength $entries]}]
    set best ""
    set best_distance inf
    foreach leaf [leaf_nets $root] {
        set driver [driver_of $leaf]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer of [$root getName] for $key"
    }

    set pins {}
    foreach entry $entries {
        set iterm [lindex $entry 0]
        set inst [$iterm getInst]
        $iterm connect [[$best findITerm A] getNet]
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
    # A lone SRAM's buffer stands 2 um outside its pin edge.
    if {[llength $entries] == 1} {
        set box [$inst getBBox]
        set outward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 2.0 : -2.0}]
    } else {
        set outward 0.0
    }
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins $pins \
        -location [list [expr {$x / $scale + $outward}] [expr {$y / $scale}]] \
        -buffer_name clkbuf_sram_$sram_buffers -net_name clknet_sram_$sram_buffers
    incr sram_buffers
}

# A clock port that still drives registers directly would leave them without a tree.
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers > 1} {
            insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net [get_nets [$net getName]] \
                -buffer_name [get_full_name $port]_root -net_name [get_full_name $port]_root
            puts "[get_full_name $port]: root buffer for $registers loads"
        }
    }
}
detailed_placement

# Constraints with the tree
# Port budgets count from the mean arrival at the registers, which the tree has just set.
set ::clock_tree_built 1
source flow/layout_sdc.tcl
estimate_parasitics -placement
if {[info exists ::env(SRAM_CLOCK_WINDOW)]} {
    source flow/sram_clocks.tcl
}
set stage 4_1_tree
source flow/stage_report.tcl
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
if {[info exists ::env(SRAM_HOLD_REGISTERS)]} {
    source flow/sram_hold.tcl
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
set stage 4_cts
source flow/stage_report.tcl
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
write_sdc $::env(RESULTS_DIR)/4_cts.sdc
