# Threshold voltage recovery on the routed design
# SLVT and LVT cells whose worst setup slack leaves room go back to RVT, or SLVT to LVT. The
# three flavors share one footprint and pin layout, so the routes stay as they are. A swap
# that leaves the cell's own slack under VT_RECOVERY_MARGIN is taken back. Spare cells and
# the clock network keep their flavor.

set margin $::env(VT_RECOVERY_MARGIN)
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavor]} continue
    if {[string match spare_* $name] || [$inst isDoNotTouch]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $pin] != 1} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack < $margin} continue
    lappend candidates [list $slack $name $base $flavor]
}
puts "vt recovery: [llength $candidates] SLVT and LVT cells over $margin ps of setup slack"

set swapped {SL,R 0 SL,L 0 L,R 0}
set kept 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate start name base flavor
    set cell [get_cells $name]
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set done 0
    foreach target [expr {$flavor eq "SL" ? {R L} : {R}}] {
        replace_cell $cell ${base}$target
        if {[get_property $pin slack_max] >= $margin} {
            dict incr swapped $flavor,$target
            set done 1
            break
        }
        replace_cell $cell ${base}$flavor
    }
    if {!$done} {
        incr kept
    }
}
puts "vt recovery: SLVT to RVT [dict get $swapped SL,R], SLVT to LVT [dict get $swapped SL,L],\
    LVT to RVT [dict get $swapped L,R], kept $kept"
