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

# A synchronizer's first stage, whose data comes from the other domain, may feed its next
# stage and nothing else, so in the chain it comes directly before that stage and its scan
# output goes there too. The synchronizers are pmu_sync instances, whose stages are the
# registers stage1 and stage2. The next stage is found from the first stage's output, which
# may pass a few gates first (the synchronous reset's AND, inverters).
proc next_stage {inst} {
    global domain_of
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                if {[info exists domain_of([$sink getName])]} {
                    if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $found $sink] < 0} {
                        lappend found $sink
                    }
                    continue
                }
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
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

# Each first stage leaves its place and goes in front of its next stage, in that stage's chain.
set moved {}
foreach chain $chains {
    foreach inst $chain {
        # Capture registers of qualified crossings (FIFO words) also take foreign data, but
        # may feed anything.
        if {[regexp {\.stage1(\\?\[\d+\\?\])?\$} [$inst getName]]} {
            set targets [next_stage $inst]
            if {[llength $targets] != 1 || ![regexp {\.stage2(\\?\[\d+\\?\])?\$} [[lindex $targets 0] getName]]} {
                error "synchronizer first stage [$inst getName] reaches [lmap t $targets {$t getName}], not one next stage"
            }
            set target [lindex $targets 0]
            if {$domain_of([$target getName]) ne $domain_of([$inst getName])} {
                error "next stage of [$inst getName] is in another domain"
            }
            lappend moved $inst $target
        }
    }
}
set first_stages [expr {[llength $moved] / 2}]
foreach {inst target} $moved {
    set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $inst}]
}
# A first stage may itself be the next stage of another (three stages): insert from the
# last stage back.
for {set pass 0} {$pass < [llength $moved]} {incr pass} {
    set pending {}
    foreach {inst target} $moved {
        set placed 0
        for {set chain 0} {$chain < [llength $chains]} {incr chain} {
            set position [lsearch -exact [lindex $chains $chain] $target]
            if {$position >= 0} {
                lset chains $chain [linsert [lindex $chains $chain] $position $inst]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend pending $inst $target
        }
    }
    set moved $pending
    if {![llength $moved]} break
}
if {[llength $moved]} {
    error "first stages without a place in a chain: [lmap {inst target} $moved {$inst getName}]"
}
puts "synchronizer first stages placed before their next stage: $first_stages"

# Stitching
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }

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
