# Use of the routing layers over the SRAMs at global route
# The global route's guides are clipped to the SRAMs' outlines. A guide on a horizontal layer
# takes one track of each gcell row it spans, on a vertical layer one track of each gcell
# column, so its clipped length over the gcell size is the tracks it takes. Capacity is the
# tracks across the SRAMs less the global route's layer adjustment.

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set layers {M2 M3 M4 M5 M6 M7}
foreach name $layers {
    set used($name) 0.0
}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {![info exists used($name)]} continue
        set box [$guide getBox]
        set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
        set across [expr {$horizontal ? [$box dy] : [$box dx]}]
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$dx <= 0 || $dy <= 0} continue
            # Track length taken: the length along the layer times the share of the guide's
            # width that lies over the SRAM
            if {$horizontal} {
                set used($name) [expr {$used($name) + double($dx) * $dy / $across}]
            } else {
                set used($name) [expr {$used($name) + double($dy) * $dx / $across}]
            }
        }
    }
}

set adjustment $::env(GRT_LAYER_ADJUSTMENT)
set lines [list "Routing layers over the [llength $macros] SRAMs at global route ($::env(RESULTS_DIR)/5_1_grt.odb)"]
lappend lines [format "  %-5s %-10s %12s %12s %7s" layer direction "used (um)" "tracks (um)" use]
foreach name $layers {
    set layer [$tech findLayer $name]
    set pitch [$layer getPitch]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set capacity 0.0
    foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        set along [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        set across [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
        set capacity [expr {$capacity + double($along) * $across / $pitch * (1 - $adjustment)}]
    }
    lappend lines [format "  %-5s %-10s %12.0f %12.0f %6.1f%%" $name [string tolower [$layer getDirection]] \
        [expr {$used($name) / $dbu}] [expr {$capacity / $dbu}] [expr {100 * $used($name) / $capacity}]]
}
set report [open $::env(REPORTS_DIR)/5_1_tier_layers.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
