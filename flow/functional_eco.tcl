# Functional ECO of frangipani_pmu on the routed base

source flow/libraries.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source flow/layout_sdc.tcl
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_DELAY_CELLS)
set_signoff_parts -noise_cures 0
set_opt_config -keep_port_buffers 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
set stage eco_base
source flow/stage_report.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Edits of the generated patch
# Every net that gains or loses a pin is noted, so that only those are routed again.
set eco_cells {}
array set touched {}

proc eco_add {name master connections} {
    global db block eco_cells touched
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net_name} $connections {
        set net [$block findNet $net_name]
        [$inst findITerm $pin] connect $net
        set touched($net_name) 1
    }
    lappend eco_cells $inst
}

proc eco_connect {name pin net_name} {
    global block touched
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set touched([$old getName]) 1
        $iterm disconnect
    }
    $iterm connect [$block findNet $net_name]
    set touched($net_name) 1
}

proc eco_remove {name} {
    global block touched
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            set touched([$net getName]) 1
        }
    }
    odb::dbInst_destroy $inst
}

array set base_cells {}
foreach inst [$block getInsts] {
    set base_cells([$inst getName]) 1
}

global_route -start_incremental
source $::env(ECO_PATCH_TCL)
global_connect

# Nets left without pins
foreach net_name [array names touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        unset touched($net_name)
    }
}
puts "eco cells added: [llength $eco_cells], nets touched: [array size touched]"

# Start places
# Each new cell goes to the mean of the cells it shares a net with, repeated so that the
# patch's inner cells follow their neighbours. Nets of more than 16 pins (clock leaf, scan
# enable, reset) say nothing about place and are skipped. A base cell weighs four times a new
# one, so that the cells at the cut sit by the base nets that they take over, where the
# winner's path is short, and not in the middle of the patch.
set base_weight 4
for {set round 0} {$round < 10} {incr round} {
    foreach inst $eco_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                set weight [expr {[info exists base_cells([$neighbour getName])] ? $base_weight : 1}]
                set box [$neighbour getBBox]
                incr sum_x [expr {$weight * ([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {$weight * ([$box yMin] + [$box yMax]) / 2}]
                incr count $weight
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $eco_cells {
    if {![$inst isPlaced]} {
        error "[$inst getName] has no placed neighbour"
    }
}

# Room kept for the ECO
# A floorplan that keeps a room beside the event arbiter makes it a region that the new cells
# are legalized in, with its fill taken out, and the stage stops below if a cell does not end
# up there.
if {[info exists ::env(ECO_ROOM_PLAN)]} {
    source $::env(ECO_ROOM_PLAN)
    lassign [lmap value $eco_room {expr {round($value * $dbu)}}] room_x1 room_y1 room_x2 room_y2
    set room_region [odb::dbRegion_create $block eco_room]
    $room_region setRegionType INCLUSIVE
    odb::dbBox_create $room_region $room_x1 $room_y1 $room_x2 $room_y2
    set room_group [odb::dbGroup_create $room_region eco_room]
    foreach inst $eco_cells {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {min(max($x, $room_x1), $room_x2 - $width)}] [expr {min(max($y, $room_y1), $room_y2 - $height)}]
        $room_group addInst $inst
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        if {$x >= $room_x1 && $x < $room_x2 && $y >= $room_y1 && $y < $room_y2} {
            odb::dbInst_destroy $inst
        }
    }
}

# Room for the new cells
# Fill and decap within a few microns of each new cell give way. filler_placement closes
# the gaps again at the end.
set reach_x [expr {int(4 * $dbu)}]
set reach_y [expr {int(1.5 * $dbu)}]
set spots {}
foreach inst $eco_cells {
    lappend spots [$inst getLocation]
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    foreach spot $spots {
        lassign $spot spot_x spot_y
        if {abs($x - $spot_x) <= $reach_x && abs($y - $spot_y) <= $reach_y} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts "fill cells removed: $fill_removed"

# Legal places and sizes
# Only the new cells may move: every other placed cell is locked for the legalizer. Repair
# may size the new gates, nothing else, so every other cell and net is dont_touch for it.
# Base nets keep their extracted wires, and the timer estimates the ones that changed.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists base_cells([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

set fixed_insts {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        lappend fixed_insts [$inst getName]
    }
}
set fixed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driven_by_patch 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match eco_* [[$iterm getInst] getName]]} {
            set driven_by_patch 1
        }
    }
    if {!$driven_by_patch} {
        lappend fixed_nets [$net getName]
    }
}
set_dont_touch [get_cells $fixed_insts]
set_dont_touch [get_nets $fixed_nets]
# It adds no buffer or copy, because every new cell counts against the ECO's cells, and
# before the routes the estimate of the new nets misses by far more than the routed layout.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_buffering -skip_gate_cloning
unset_dont_touch [get_cells $fixed_insts]
unset_dont_touch [get_nets $fixed_nets]
if {[info exists room_group]} {
    foreach inst [$block getInsts] {
        if {![info exists base_cells([$inst getName])] && [$inst getGroup] eq "NULL"} {
            $room_group addInst $inst
        }
    }
}
detailed_placement

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

if {[info exists ::env(ECO_ROOM_PLAN)]} {
    set outside 0
    foreach inst [$block getInsts] {
        if {[info exists base_cells([$inst getName])]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $room_x1 || [$box xMax] > $room_x2 || [$box yMin] < $room_y1 || [$box yMax] > $room_y2} {
            puts "outside the ECO room: [$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
            incr outside
        }
    }
    if {$outside} {
        error "$outside new cells could not be placed in the ECO room $eco_room"
    }
    puts "eco room: every new cell lies in $eco_room"
    foreach inst [$room_group getInsts] {
        $room_group removeInst $inst
    }
    odb::dbGroup_destroy $room_group
    odb::dbRegion_destroy $room_region
}

# Nets of cells that repair added
foreach inst [$block getInsts] {
    if {[info exists base_cells([$inst getName])]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            set touched([$net getName]) 1
        }
    }
}

# Routes
foreach net_name [array names touched] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed 1 -verbose 1

extract_parasitics -for_timing -ext_model_file $rules
set stage eco_route
source flow/stage_report.tcl

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set violations [detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_final_drc.rpt]
puts "router violations: $violations"
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(RESULTS_DIR)/6_final.v

extract_parasitics -for_timing -ext_model_file $rules
set stage 6_final
source flow/stage_report.tcl
