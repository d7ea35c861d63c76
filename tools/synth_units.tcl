# The area report by module of the synthesis in tools/synth.tcl
# The same synthesis with the units kept as groups of the flat netlist's cells, for the
# compact floorplan's region sizes: optimization runs across the borders, so the cells are
# those of the flat netlist, and flow/compact_floorplan.py checks that they are.
# Arguments: output folder, top module, then the RTL files in order.

set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

set_thread_count $threads

# Slow-corner libraries, macros last
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Cells kept out
# DFFHQx4 has no scan twin, and the scan flops and clock gates come only from the layout
# flow and the RTL. The fractional sizes are barred as in the platform, to ease routing.
set_dont_use {*DFFHQx4_ASAP7* *DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers as written
# Registers keep their names and polarity, so that the equivalence check pairs them and
# the scan swap finds plain DFFHQN cells with QN only.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module as a group of cells, optimized across its borders
set_keep_hierarchy -all -across
read_rtl -top $top {*}$rtl_files
link_design $top

# Clock gates as instantiated
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# FUNC_SDC names the level's functional mode (constraints/func.sdc at 850 MHz).
read_sdc -read_dir /opt/signoff [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
