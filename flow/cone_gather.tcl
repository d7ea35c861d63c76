# Registers that the critical-first test reads, gathered near the event arbiter
# After global placement, each register of CONE_GATHER that lies farther than
# CONE_GATHER_RADIUS um from the mean place of CONE_GATHER_ANCHOR moves onto that circle,
# towards the anchor. Detailed placement then makes it legal, and repair sees the longer
# wires back into its FIFO.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(CONE_GATHER_RADIUS) * $dbu}]

proc cone_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set anchor_x 0.0
set anchor_y 0.0
set anchors 0
set gathered {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $::env(CONE_GATHER_ANCHOR) {
        if {[string match $pattern $name]} {
            lassign [cone_center $inst] x y
            set anchor_x [expr {$anchor_x + $x}]
            set anchor_y [expr {$anchor_y + $y}]
            incr anchors
        }
    }
    foreach pattern $::env(CONE_GATHER) {
        if {[string match $pattern $name]} {
            lappend gathered $inst
            break
        }
    }
}
if {!$anchors || ![llength $gathered]} {
    error "cone gather: $anchors anchors and [llength $gathered] registers"
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]

set moved 0
set farthest 0.0
foreach inst $gathered {
    lassign [cone_center $inst] x y
    set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
    set farthest [expr {max($farthest, $distance / $dbu)}]
    if {$distance <= $radius} continue
    set scale [expr {$radius / $distance}]
    lassign [$inst getLocation] origin_x origin_y
    set shift_x [expr {int(($anchor_x + ($x - $anchor_x) * $scale) - $x)}]
    set shift_y [expr {int(($anchor_y + ($y - $anchor_y) * $scale) - $y)}]
    $inst setLocation [expr {$origin_x + $shift_x}] [expr {$origin_y + $shift_y}]
    incr moved
}
puts [format "cone gather: %d of %d registers moved within %.1f um of the arbiter, the farthest was %.1f um" \
    $moved [llength $gathered] $::env(CONE_GATHER_RADIUS) $farthest]
