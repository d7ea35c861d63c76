# A buffer at every port
# Sign-off wants a buffer between each port and the logic. buffer_ports leaves out clocks and
# ports under case analysis, so the rest get one by insert_buffer.

set port_buffer $::env(PORT_BUFFER)
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_full_name $port]
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $clock_ports || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set safe [string map {[ _ ] _} $name]
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -buffer_name port_$safe -net_name port_$safe
        puts "$name: port buffer added by hand"
    }
}
