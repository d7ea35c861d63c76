# M8 over the SRAM tiers
# A narrow SRAM has room for only one M9 strap of each net, which a bump pad may not cover.
# Each back-to-back group of SRAMs gets M8 straps of both nets across its whole width, above
# every TIER_STRAP_PIN_STEP-th M4 supply pin of their net, VSS half a step from VDD. A strap
# takes in the M8 pads of the stacks that pdngen put into the SRAMs under its M9 straps, so it
# ties every SRAM of the group to each M9 strap of its net that crosses the group.

set grid_repair_library 1
source flow/grid_repair.tcl
unset grid_repair_library

set pin_step $::env(TIER_STRAP_PIN_STEP)
# Columns placed back to back stand the back gap apart, rounded up to whole sites. A level may
# join columns further apart into one group.
set group_gap [expr {[info exists ::env(TIER_GROUP_GAP)] ? $::env(TIER_GROUP_GAP) : $::env(MACRO_BACK_GAP)}]
set back_gap [expr {round(($group_gap + 0.054) * $dbu)}]

# Groups of SRAMs that stand back to back, by tier
set tiers [dict create]
foreach sram [lsort -integer -index 0 $srams] {
    dict lappend tiers [lindex $sram 1] $sram
}
set groups {}
dict for {tier members} $tiers {
    set group {}
    foreach sram $members {
        if {[llength $group] && [lindex $sram 0] - [lindex $group end 2] >= $back_gap} {
            lappend groups $group
            set group {}
        }
        lappend group $sram
    }
    lappend groups $group
}

# Supply pin rows of each group from its first SRAM: every SRAM of a tier has its pins at the
# same heights, whatever its orientation about the y axis.
foreach group $groups {
    set x0 [lindex $group 0 0]
    set x1 [lindex $group end 2]
    set inst [lindex $group 0 4]
    lassign [lindex $group 0] - y0 - y1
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
    puts "tier straps $name: [llength $groups] groups, $added_straps($name) pieces,\
        [expr {double($added_length($name)) / $dbu}] um, $added_cuts($name) new cuts"
}
