# Scan flops in place of the plain ones
# ASAP7's SDFH has only QN, like the DFFHQN it replaces, so no logic changes. The scan input
# stays open until the chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor]} {
        continue
    }
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}.scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan flops swapped in: $swapped"
