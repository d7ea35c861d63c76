# Floorplan of frangipani_pmu

source flow/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design frangipani_pmu
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
source $::env(FLOORPLAN_PLAN)

# Outline
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# The bank SRAMs are found by their place in the bank hierarchy, whatever the memory set.
set block [ord::get_db_block]
if {[info exists macro_places]} {
    # A plan that places each SRAM by name
    set placed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set odb_name([string map {\\ {}} [$inst getName]]) [$inst getName]
        }
    }
    foreach place $macro_places {
        lassign $place name orient x y
        if {![info exists odb_name($name)]} {
            error "the plan places $name, which is no macro of the design"
        }
        place_macro -macro_name $odb_name($name) -location [list $x $y] -orientation $orient -exact
        incr placed
    }
    if {$placed != [array size odb_name]} {
        error "the plan places $placed of [array size odb_name] macros"
    }
} else {
    # Column c holds bank c below bank c + 8. Columns come in mirrored pairs whose pins face
    # the channel between them. The histogram SRAMs fill the two columns at the east end.
    set bank_rams {}
    set histogram_rams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_ram\.} [$inst getName] -> bank]} {
            lappend bank_rams [list $bank [$inst getName]]
        } elseif {[string match u_histogram.* [$inst getName]]} {
            lappend histogram_rams [$inst getName]
        }
    }
    set bank_rams [lsort -integer -index 0 $bank_rams]
    set histogram_rams [lsort -dictionary $histogram_rams]
    if {[llength $bank_rams] != 16 || [llength $histogram_rams] != 4} {
        error "expected 16 bank and 4 histogram SRAMs, found [llength $bank_rams] and [llength $histogram_rams]"
    }

    foreach column $macro_columns {
        lassign $column index master orient x
        if {$index < 8} {
            set lower [lindex $bank_rams $index 1]
            set upper [lindex $bank_rams [expr {$index + 8}] 1]
        } else {
            set lower [lindex $histogram_rams [expr {$index - 8}]]
            set upper [lindex $histogram_rams [expr {$index - 6}]]
        }
        place_macro -macro_name $lower -location [list $x $macro_lower_y] -orientation $orient -exact
        place_macro -macro_name $upper -location [list $x $macro_upper_y] -orientation $orient -exact
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# South pins in the neighbour's bit order
set south_pins {}
for {set port 0} {$port < 8} {incr port} {
    lappend south_pins rec${port}_valid
    for {set bit 0} {$bit < 40} {incr bit} {
        lappend south_pins "rec${port}_data\[$bit\]"
    }
}
foreach link {cfg_in cfg_out} {
    lappend south_pins ${link}_valid ${link}_ready
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend south_pins "${link}_data\[$bit\]"
    }
}
lappend south_pins ev_valid ev_ready
for {set bit 0} {$bit < 32} {incr bit} {
    lappend south_pins "ev_data\[$bit\]"
}

set x $south_pin_start
foreach pin $south_pins {
    get_ports $pin
    place_pin -pin_name $pin -layer $::env(IO_PLACER_V) -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

# West pins below the macros
set west_pins {clk rst_n cfg_clk cfg_rst_n scan_en test_mode}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend west_pins "scan_in\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend west_pins "scan_out\[$bit\]"
}
set y $west_pin_start
foreach pin $west_pins {
    get_ports $pin
    place_pin -pin_name $pin -layer $::env(IO_PLACER_H) -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}
if {[llength $south_pins] + [llength $west_pins] != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "pins placed and ports of the design differ in number"
}

# Rows and taps
# Rows stop short of the macros by the halo, which is the macros' keep-out.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Room kept for an ECO, where the plan gives one
# Global placement takes a blockage as full whatever its density, so the room is blocked in
# upright stripes that leave open the share of its width that the room's density over the
# placement density gives. flow/place.tcl removes the stripes after global placement, and the
# cells stay spread out to that density.
if {[info exists eco_room]} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $eco_room room_x1 room_y1 room_x2 room_y2
    set stripe_pitch 2.16
    set open_share [expr {$eco_room_density / $::env(PLACE_DENSITY)}]
    set site [expr {round(0.054 * $dbu)}]
    set pitch [expr {round($stripe_pitch * $dbu)}]
    set open [expr {round($open_share * $pitch / $site) * $site}]
    set stripes 0
    for {set x [expr {round($room_x1 * $dbu)}]} {$x < round($room_x2 * $dbu)} {incr x $pitch} {
        set right [expr {min($x + $pitch, round($room_x2 * $dbu))}]
        if {$x + $open < $right} {
            odb::dbBlockage_create $block [expr {$x + $open}] [expr {round($room_y1 * $dbu)}] $right [expr {round($room_y2 * $dbu)}]
            incr stripes
        }
    }
    puts "eco room: $eco_room, $stripes stripes leave [format %.0f [expr {100.0 * $open / $pitch}]]% open"
}

source flow/pdn.tcl
if {[info exists ::env(TIER_STRAP_PIN_STEP)]} {
    source flow/tier_straps.tcl
}
source flow/scan_swap.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
