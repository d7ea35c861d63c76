# Metal-only ECO of the speed grade on its routed base
# Every base cell keeps master, place and orientation: the patch takes up spare cells, and
# only the nets that gain or lose a pin are routed again, on M2 to M7.

source flow/libraries.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source flow/layout_sdc.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
set stage eco_base
source flow/stage_report.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Base cells
array set base_place {}
foreach inst [$block getInsts] {
    set base_place([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Edits
# Spares and their ties are dont_touch, so both let go before a pin moves. A patch gate with
# no free spare of its function would be a new cell, which a metal-only ECO can't take.
array set touched {}

proc eco_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc spare_connect {name pin net_name} {
    global block touched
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
    $iterm connect [eco_net $net_name]
    set touched($net_name) 1
}

proc spare_add {name master x y connections} {
    error "$name ($master) has no free spare of its function, and a metal-only ECO adds no cell"
}

# A base cell that the patch leaves without loads stays in place as a spare would: its output
# comes off its net and its inputs go to the nearest spare tie net, so that none floats.
set tie_nets {}
foreach inst [$block getInsts] {
    if {[string match spare_*_tie_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_nets [list [$iterm getNet] {*}[$inst getLocation]]
            }
        }
    }
}

proc spare_disconnect {name} {
    global block touched tie_nets
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set tie ""
    set nearest 0
    foreach item $tie_nets {
        lassign $item net tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$tie eq "" || $distance < $nearest} {
            set tie $net
            set nearest $distance
        }
    }
    if {$tie eq ""} {
        error "no spare tie net for $name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set touched([$net getName]) 1
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            $tie setDoNotTouch 0
            $iterm connect $tie
            set touched([$tie getName]) 1
        }
    }
}

global_route -start_incremental
source $::env(ECO_EDITS)

# Nets left without pins
foreach net_name [array names touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        unset touched($net_name)
    }
}
puts "eco nets touched: [array size touched]"

# Routes of the touched nets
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

# Base cells unchanged
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_place($name)]} {
        puts "eco: cell $name was added"
        incr changed
    } elseif {$base_place($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: cell $name changed master, place or orientation"
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [array size base_place]} {
    error "the metal-only ECO changed $changed cells"
}

set violations [detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_final_drc.rpt]
puts "router violations: $violations"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt

write_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(ECO_STAGE).def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(RESULTS_DIR)/$::env(ECO_STAGE).v

extract_parasitics -for_timing -ext_model_file $rules
set stage $::env(ECO_STAGE)
source flow/stage_report.tcl
