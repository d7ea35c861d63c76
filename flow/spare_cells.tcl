# Spare cells for a later metal-only ECO, created after global placement and before the scan
# stitch (flow/place.tcl sources this file where SPARE_CELLS is set).
#
# Clusters stand at a regular pitch over the logic strip south of the SRAMs and over the
# channels between SRAM columns, wherever global placement put logic, and one larger cluster
# stands beside the event arbiter (the instances matching SPARE_ARBITER_ANCHOR). Each item of
# SPARE_CLUSTER and SPARE_ARBITER is CELL:COUNT or CELL_VT:COUNT, where CELL is the kit's
# cell name without its threshold suffix and VT is R, L or SL (else SPARE_CLUSTER_VT or
# SPARE_ARBITER_VT).
#
# Every input of a spare gate goes to a tie-low cell of its cluster, and spare gates and tie
# cells are dont_touch. A spare flop takes its clock pin from the net of the clk port (the
# ungated root, before any tree exists) and its scan enable from scan_en; only D is tied, so
# the tree builder gives it a leaf of the functional clock and the stitch puts it in a clk
# chain. Spare flops stay free of dont_touch, which would stop the tree builder.
#
# Names: spare_<cluster>_<cell>_<n>, and spare_<cluster>_tie_<n> driving net spare_<cluster>_low_<n>. The
# cluster names are strip_<row>_<column>, channel<k>_<row>, arbiter and queue_<row>_<column>.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc spare_um {value} { return [expr {int(round($value * $::dbu))}] }

# The cell list of a cluster as pairs of master and count
proc spare_masters {items default_vt} {
    set result {}
    foreach item $items {
        lassign [split $item :] cell count
        if {![regexp {^(.*)_(R|L|SL)$} $cell -> base vt]} {
            set base $cell
            set vt $default_vt
        }
        set name ${base}_ASAP7_75t_$vt
        set master [$::db findMaster $name]
        if {$master eq "NULL"} {
            error "spare cell $name is not in the libraries"
        }
        lappend result $master $count
    }
    return $result
}

# Core rows and SRAMs
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $macros]} {
    error "no SRAMs placed"
}

# The strip lies south of the lowest SRAM, and a channel between two SRAM columns (SRAMs
# closer than 2 um in x form one column).
set strip_top [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
set columns {}
foreach span [lsort -integer -index 0 [lmap macro $macros {list [lindex $macro 0] [lindex $macro 2]}]] {
    lassign $span left right
    if {[llength $columns] && $left - [lindex $columns end 1] < [spare_um 2]} {
        lset columns end 1 [expr {max([lindex $columns end 1], $right)}]
    } else {
        lappend columns [list $left $right]
    }
}

# Standard cells placed by global placement, for the test that a cluster lies among logic
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend placed [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
}
proc spare_logic_near {x y half_x half_y} {
    set count 0
    foreach {px py} $::placed {
        if {abs($px - $x) <= $half_x && abs($py - $y) <= $half_y} {
            incr count
        }
    }
    return $count
}

# Cluster points
set pitch_x [spare_um $::env(SPARE_PITCH_X)]
set pitch_y [spare_um $::env(SPARE_PITCH_Y)]
set min_logic $::env(SPARE_MIN_LOGIC)
set channel_min [spare_um $::env(SPARE_CHANNEL_MIN)]
set points {}
set rows [expr {max(1, int(($strip_top - $core_bottom) / $pitch_y))}]
set strip_pitch_y [expr {($strip_top - $core_bottom) / $rows}]
set columns_x [expr {max(1, int(($core_right - $core_left) / $pitch_x))}]
set strip_pitch_x [expr {($core_right - $core_left) / $columns_x}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns_x} {incr column} {
        set x [expr {$core_left + int(($column + 0.5) * $strip_pitch_x)}]
        set y [expr {$core_bottom + int(($row + 0.5) * $strip_pitch_y)}]
        lappend points [format "strip_%d_%02d" $row $column] $x $y $strip_pitch_x $strip_pitch_y
    }
}
set channel 0
foreach left_column [lrange $columns 0 end-1] right_column [lrange $columns 1 end] {
    incr channel
    set left [lindex $left_column 1]
    set right [lindex $right_column 0]
    if {$right - $left < $channel_min} continue
    set x [expr {($left + $right) / 2}]
    set rows_channel [expr {max(1, int(($core_top - $strip_top) / $pitch_y))}]
    set channel_pitch_y [expr {($core_top - $strip_top) / $rows_channel}]
    for {set row 0} {$row < $rows_channel} {incr row} {
        set y [expr {$strip_top + int(($row + 0.5) * $channel_pitch_y)}]
        lappend points [format "channel%d_%d" $channel $row] $x $y [expr {$right - $left}] $channel_pitch_y
    }
}

# The arbiter's cluster at the mean position of its anchor instances
set anchor_x 0
set anchor_y 0
set anchors 0
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_ARBITER_ANCHOR) [$inst getName]]} {
        set box [$inst getBBox]
        incr anchor_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr anchor_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr anchors
    }
}
if {!$anchors} {
    error "no instance matches SPARE_ARBITER_ANCHOR $::env(SPARE_ARBITER_ANCHOR)"
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]

# Nets of the clock root and the scan enable
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "clk or scan_en has no net"
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_fanout $::env(SPARE_TIE_FANOUT)

# One cluster: cells in rows of the given width from its point, for legalization to
# settle among the placed logic
proc spare_cluster {name x y masters width} {
    global block tie_master tie_fanout clock_net scan_enable row_height site_width
    set cells {}
    foreach {master count} $masters {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells $master
        }
    }
    set cursor_x 0
    set cursor_y 0
    set tie_net "NULL"
    set tie_loads $tie_fanout
    set ties 0
    set gates 0
    set flops 0
    set held {}
    array set serial {}
    foreach master $cells {
        set cell [regsub {_ASAP7_75t_.*$} [$master getName] ""]
        if {![info exists serial($cell)]} { set serial($cell) 0 }
        set inst [odb::dbInst_create $block $master "spare_${name}_${cell}_$serial($cell)"]
        incr serial($cell)
        if {$cursor_x + [$master getWidth] > $width} {
            set cursor_x 0
            incr cursor_y $row_height
        }
        $inst setLocation [expr {$x - $width / 2 + $cursor_x}] [expr {$y + $cursor_y}]
        $inst setPlacementStatus PLACED
        incr cursor_x [expr {[$master getWidth] + $site_width}]
        set sequential [string match SDFH* $cell]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            if {$sequential && $pin eq "CLK"} {
                $iterm connect $clock_net
                continue
            }
            if {$sequential && $pin eq "SE"} {
                $iterm connect $scan_enable
                continue
            }
            if {$sequential && $pin eq "SI"} continue
            if {$tie_loads >= $tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie_$ties"]
                $tie setLocation [expr {$x - $width / 2}] [expr {$y - $row_height}]
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block "spare_${name}_low_$ties"]
                [$tie findITerm L] connect $tie_net
                lappend held $tie $tie_net
                set tie_loads 0
                incr ties
            }
            $iterm connect $tie_net
            incr tie_loads
        }
        if {$sequential} {
            incr flops
        } else {
            $inst setDoNotTouch 1
            incr gates
        }
    }
    # dont_touch once every pin is connected
    foreach object $held {
        $object setDoNotTouch 1
    }
    puts [format "spare cluster %-14s at (%.2f, %.2f): %d gates, %d flops, %d tie cells" $name \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $gates $flops $ties]
    return [list $gates $flops $ties]
}

set cluster_masters [spare_masters $::env(SPARE_CLUSTER) $::env(SPARE_CLUSTER_VT)]
set arbiter_masters [spare_masters $::env(SPARE_ARBITER) $::env(SPARE_ARBITER_VT)]
set arbiter_clear [spare_um $::env(SPARE_ARBITER_CLEAR)]
set totals {0 0 0}
set clusters 0
foreach {name x y span_x span_y} $points {
    # A point among too little logic, or where the arbiter's cluster stands, gets none.
    if {[spare_logic_near $x $y [expr {$span_x / 2}] [expr {$span_y / 2}]] < $min_logic} continue
    if {abs($x - $anchor_x) < $arbiter_clear && abs($y - $anchor_y) < $arbiter_clear} continue
    set counts [spare_cluster $name $x $y $cluster_masters [spare_um $::env(SPARE_CLUSTER_WIDTH)]]
    set totals [lmap total $totals count $counts {expr {$total + $count}}]
    incr clusters
}
set counts [spare_cluster arbiter $anchor_x $anchor_y $arbiter_masters [spare_um $::env(SPARE_ARBITER_WIDTH)]]
set totals [lmap total $totals count $counts {expr {$total + $count}}]

# Queue clusters at a finer pitch among the event FIFOs, whose heads the arbiter's patch reads,
# wherever enough FIFO cells stand within a pitch square
set queue_pitch [spare_um $::env(SPARE_QUEUE_PITCH)]
set queue_cells {}
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_QUEUE_ANCHOR) [$inst getName]]} {
        lappend queue_cells {*}[$inst getLocation]
    }
}
set xs [lsort -integer [lmap {x y} $queue_cells {set x}]]
set ys [lsort -integer [lmap {x y} $queue_cells {set y}]]
set queue_masters [spare_masters $::env(SPARE_QUEUE) $::env(SPARE_QUEUE_VT)]
for {set y [expr {[lindex $ys 0] + $queue_pitch / 2}]} {$y < [lindex $ys end]} {incr y $queue_pitch} {
    for {set x [expr {[lindex $xs 0] + $queue_pitch / 2}]} {$x < [lindex $xs end]} {incr x $queue_pitch} {
        set near 0
        foreach {px py} $queue_cells {
            if {abs($px - $x) <= $queue_pitch / 2 && abs($py - $y) <= $queue_pitch / 2} {
                incr near
            }
        }
        if {$near < $::env(SPARE_QUEUE_MIN)} continue
        set name [format "queue_%d_%d" [expr {($y - [lindex $ys 0]) / $queue_pitch}] \
            [expr {($x - [lindex $xs 0]) / $queue_pitch}]]
        set counts [spare_cluster $name $x $y $queue_masters [spare_um $::env(SPARE_CLUSTER_WIDTH)]]
        set totals [lmap total $totals count $counts {expr {$total + $count}}]
        incr clusters
    }
}
lassign $totals gates flops ties
puts "spare cells: $clusters clusters and the arbiter's, $gates gates, $flops flops, $ties tie cells"
