# Scan chains stitched by location after global placement
# Chains stay inside one clock domain: chains 0 to 14 take the clk flops in vertical slices
# of equal count, chain 15 takes the cfg_clk flops. Flops with an asynchronous reset (the
# reset synchronizers) have no scan twin and stay out of the chains.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)

proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Flops by domain
set domain_flops [dict create clk {} cfg_clk {}]
array set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $root]} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    set domain_of([$inst getName]) $root
    set box [$inst getBBox]
    dict lappend domain_flops $root [list [$box xMin] [$box yMin] $inst]
}

# A synchronizer's first stage, whose data comes from the other domain, never ends a chain.
# Its data may pass a few gates first (the reset's NOR, inverters), so we look three gates
# back from D for a flop of the other domain.
proc first_stage {inst} {
    global domain_of
    set own $domain_of([$inst getName])
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set source [$iterm getInst]
                if {[info exists domain_of([$source getName])]} {
                    if {$domain_of([$source getName]) ne $own} {
                        return 1
                    }
                    continue
                }
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# Chains in order
set clk_flops [lsort -integer -index 0 [dict get $domain_flops clk]]
set per_chain [expr {int(ceil([llength $clk_flops] / double($chain_count - 1)))}]
set chains {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    set slice [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set order [expr {$chain % 2 ? "-decreasing" : "-increasing"}]
    lappend chains [lmap flop [lsort -integer $order -index 1 $slice] {lindex $flop 2}]
}
set cfg_flops [lsort -integer -index 1 [lsort -integer -index 0 [dict get $domain_flops cfg_clk]]]
lappend chains [lmap flop $cfg_flops {lindex $flop 2}]

# Stitching
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }
    for {set last [expr {[llength $flops] - 1}]} {$last > 0 && [first_stage [lindex $flops $last]]} {incr last -1} {}
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].scan_qn"]
            [$inst findITerm QN] connect $previous
        }
        incr stitched
    }

    # The port's own buffer, which held it low, now carries the chain's end.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}
puts "scan flops stitched: $stitched in $chain_count chains"
