# M8 straps on a routed layout, as a metal-only change
#
# The straps of the first grid lay 0.12 um from rails of the other net and pdngen kept only
# pieces over the SRAMs. This stage adds M8 straps by region and their cuts to M9, and
# nothing else: each strap lies on a rail of its own net in the logic strip and the channels
# between SRAM columns, and over an SRAM only above one of the macro's own M4 pins of that
# net. Every piece keeps the deck's spacing from the other net's M8 shapes, so the straps
# meet only their own net's stacks.

# flow/tier_straps.tcl sources the shapes and procedures below on the floorplan's open database.
if {![info exists grid_repair_library]} {
    read_db $::env(GRID_REPAIR_INPUT).odb
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
# The deck asks 0.08 um from an edge of 0.08 to 0.12 um, such as a stack pad's end, and
# 0.12 um between edges of 0.12 to 0.5 um, such as the strap ends, over the technology LEF's
# 0.04 um. The clearance across a strap can be smaller where pdngen's own straps run closer.
set clearance [expr {max([$m8 getSpacing], round($::env(GRID_REPAIR_CLEARANCE) * $dbu))}]
set end_clearance [expr {max($clearance, round($::env(GRID_REPAIR_END_CLEARANCE) * $dbu))}]
set width [expr {round($::env(GRID_REPAIR_WIDTH) * $dbu)}]
set half [expr {$width / 2}]
set pitch_rows $::env(GRID_REPAIR_PITCH_ROWS)
set pin_step $::env(GRID_REPAIR_SRAM_PIN_STEP)
if {$pitch_rows % 2 || ($pitch_rows / 2) % 2 == 0} {
    error "a pitch of $pitch_rows rows does not put both nets on rails of their own"
}

# Shapes of the grid by net
# M8 boxes go into bands of one row height, keyed by the band of their lower and upper
# edge, so that a strap looks only at the shapes near its own height.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc via_boxes {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    set origin [$sbox getViaXY]
    set x [lindex $origin 0]
    set y [lindex $origin 1]
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}
foreach name {VDD VSS} {
    set m8_bands($name) [dict create]
    set m9_straps($name) {}
    set v8_cuts($name) [dict create]
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set boxes [via_boxes $sbox]
            } else {
                set boxes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            }
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {$layer eq "M8"} {
                    for {set band [expr {$y0 / $row_height}]} {$band <= $y1 / $row_height} {incr band} {
                        dict lappend m8_bands($name) $band [list $x0 $y0 $x1 $y1]
                    }
                } elseif {$layer eq "V8"} {
                    dict lappend v8_cuts($name) [expr {$y0 / $row_height}] [list $x0 $y0 $x1 $y1]
                } elseif {$layer eq "M9" && ![$sbox isVia]} {
                    lappend m9_straps($name) [list $x0 $x1]
                }
            }
        }
    }
    set m9_straps($name) [lsort -unique -integer -index 0 $m9_straps($name)]
    puts "grid $name: [llength $m9_straps($name)] M9 straps"
}

# The cut between a strap and an M9 strap of its net: the block's M8 to M9 via of the same
# width as the strap, which pdngen made for the first grid
set strap_via ""
foreach via [$block getVias] {
    set sizes {}
    foreach box [$via getBoxes] {
        dict set sizes [[$box getTechLayer] getName] [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    }
    if {[dict exists $sizes M8] && [dict exists $sizes M9] && [dict exists $sizes V8]
        && [lindex [dict get $sizes M8] 1] == $width && [lindex [dict get $sizes M9] 1] == $width} {
        set strap_via $via
        set strap_via_width [lindex [dict get $sizes M9] 0]
        break
    }
}
if {$strap_via eq ""} {
    error "no M8 to M9 via of [expr {double($width) / $dbu}] um height in the block"
}
puts "cut to M9: [$strap_via getName]"

# Intervals
proc subtract {pieces x0 x1} {
    set result {}
    foreach piece $pieces {
        lassign $piece a b
        if {$x1 <= $a || $x0 >= $b} {
            lappend result $piece
            continue
        }
        if {$x0 > $a} {
            lappend result [list $a $x0]
        }
        if {$x1 < $b} {
            lappend result [list $x1 $b]
        }
    }
    return $result
}

# Pieces of one strap: net, centre, x range, and boxes to keep clear of
# A piece keeps the clearance from every M8 shape of the other net, and from shapes of its
# own net that it would only partly cover, because a partial overlap leaves notches and
# short edges. Its own net's stack pads on the rail or pin beneath it merge into it.
proc strap_pieces {net y x0 x1 blocked} {
    upvar #0 m8_bands m8_bands row_height row_height half half clearance clearance end_clearance end_clearance
    set low [expr {$y - $half}]
    set high [expr {$y + $half}]
    set pieces [list [list $x0 $x1]]
    set merged {}
    foreach name {VDD VSS} {
        for {set band [expr {($low - $clearance) / $row_height}]} {$band <= ($high + $clearance) / $row_height} {incr band} {
            if {![dict exists $m8_bands($name) $band]} continue
            foreach box [dict get $m8_bands($name) $band] {
                lassign $box bx0 by0 bx1 by1
                if {$by1 <= $low - $clearance || $by0 >= $high + $clearance} continue
                if {$name eq $net && $by0 >= $low && $by1 <= $high} {
                    lappend merged [list $bx0 $bx1]
                    continue
                }
                set pieces [subtract $pieces [expr {$bx0 - $end_clearance}] [expr {$bx1 + $end_clearance}]]
            }
        }
    }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $low - $clearance || $by0 >= $high + $clearance} continue
        set pieces [subtract $pieces [expr {$bx0 - $end_clearance}] [expr {$bx1 + $end_clearance}]]
    }

    # A piece that ends inside a pad of its own net would leave the pad's end sticking out,
    # so such a piece stops short of the pad instead.
    set trimmed 1
    while {$trimmed} {
        set trimmed 0
        foreach span $merged {
            lassign $span bx0 bx1
            foreach piece $pieces {
                lassign $piece a b
                if {$bx1 > $a && $bx0 < $b && ($bx0 < $a || $bx1 > $b)} {
                    set pieces [subtract $pieces [expr {$bx0 - $end_clearance}] [expr {$bx1 + $end_clearance}]]
                    set trimmed 1
                    break
                }
            }
        }
    }
    return $pieces
}

# A piece is kept only if it crosses an M9 strap of its net whole, where it gets its cut.
set added_length(VDD) 0
set added_length(VSS) 0
set added_cuts(VDD) 0
set added_cuts(VSS) 0
set added_straps(VDD) 0
set added_straps(VSS) 0
proc add_strap {net y x0 x1 blocked} {
    upvar #0 block block m8 m8 half half m9_straps m9_straps v8_cuts v8_cuts strap_via strap_via \
        strap_via_width strap_via_width added_length added_length added_cuts added_cuts swires swires \
        added_straps added_straps m8_bands m8_bands row_height row_height
    foreach piece [strap_pieces $net $y $x0 $x1 $blocked] {
        lassign $piece a b
        set crossings {}
        foreach strap $m9_straps($net) {
            lassign $strap s0 s1
            if {$s0 >= $a && $s1 <= $b && $s1 - $s0 == $strap_via_width} {
                lappend crossings [expr {($s0 + $s1) / 2}]
            }
        }
        if {![llength $crossings]} continue
        odb::dbSBox_create $swires($net) $m8 $a [expr {$y - $half}] $b [expr {$y + $half}] STRIPE
        for {set band [expr {($y - $half) / $row_height}]} {$band <= ($y + $half) / $row_height} {incr band} {
            dict lappend m8_bands($net) $band [list $a [expr {$y - $half}] $b [expr {$y + $half}]]
        }
        incr added_length($net) [expr {$b - $a}]
        incr added_straps($net)
        foreach x $crossings {
            set x0 [expr {$x - $strap_via_width / 2}]
            set x1 [expr {$x + $strap_via_width / 2}]
            set cut_found 0
            for {set band [expr {($y - $half) / $row_height - 1}]} {$band <= ($y + $half) / $row_height} {incr band} {
                if {![dict exists $v8_cuts($net) $band]} continue
                foreach cut [dict get $v8_cuts($net) $band] {
                    lassign $cut c0 d0 c1 d1
                    if {$c1 > $x0 && $c0 < $x1 && $d1 > $y - $half && $d0 < $y + $half} {
                        set cut_found 1
                        break
                    }
                }
            }
            if {$cut_found} continue
            odb::dbSBox_create $swires($net) $strap_via $x $y STRIPE
            incr added_cuts($net)
        }
    }
}

foreach name {VDD VSS} {
    set swires($name) [odb::dbSWire_create [$block findNet $name] ROUTED]
}

# SRAMs and their M4 supply pins
set core [$block getCoreArea]
set srams {}
set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
}
puts "SRAMs: [llength $srams], lowest at [expr {double($sram_bottom) / $dbu}] um"
set sram_boxes {}
foreach sram $srams {
    lappend sram_boxes [lrange $sram 0 3]
}

if {[info exists grid_repair_library]} {
    return
}

# Straps on the rails
# The rails alternate nets row by row, VSS at the foot of the first row. A pitch of an even
# number of rows with half of it odd puts the VDD and VSS straps on rails of their own net.
set first_row [lindex [$block getRows] 0]
set rail_origin [lindex [$first_row getOrigin] 1]
foreach row [$block getRows] {
    set rail_origin [expr {min($rail_origin, [lindex [$row getOrigin] 1])}]
}
set rail_count [expr {([$core yMax] - $rail_origin) / $row_height}]
for {set rail 1} {$rail <= $rail_count} {incr rail} {
    if {$rail % $pitch_rows == 1} {
        set net VDD
    } elseif {$rail % $pitch_rows == (1 + $pitch_rows / 2) % $pitch_rows} {
        set net VSS
    } else {
        continue
    }
    set y [expr {$rail_origin + $rail * $row_height}]
    add_strap $net $y [$core xMin] [$core xMax] $sram_boxes
}
foreach name {VDD VSS} {
    puts "rails $name: $added_straps($name) pieces, [expr {double($added_length($name)) / $dbu}] um, $added_cuts($name) new cuts"
}

# Straps over the SRAMs
# Each lies above every pin_step-th M4 pin of its net, VSS half a step from VDD.
foreach sram $srams {
    lassign $sram x0 y0 x1 y1 inst
    foreach name {VDD VSS} {
        set centres {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne $name} continue
            foreach geometry [[$iterm getMTerm] getMPins] {
                foreach box [$geometry getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M4"} continue
                    set placed_y [expr {[$inst getOrient] in {R0 MY} ? $y0 + ([$box yMin] + [$box yMax]) / 2 \
                        : $y1 - ([$box yMin] + [$box yMax]) / 2}]
                    lappend centres $placed_y
                }
            }
        }
        set centres [lsort -integer -unique $centres]
        set start [expr {$name eq "VDD" ? 0 : $pin_step / 2}]
        for {set index $start} {$index < [llength $centres]} {incr index $pin_step} {
            add_strap $name [lindex $centres $index] $x0 $x1 {}
        }
    }
}
foreach name {VDD VSS} {
    puts "all $name: $added_straps($name) pieces, [expr {double($added_length($name)) / $dbu}] um, $added_cuts($name) new cuts"
}

write_db $::env(GRID_REPAIR_OUTPUT).odb
write_def $::env(GRID_REPAIR_OUTPUT).def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(GRID_REPAIR_OUTPUT).v
