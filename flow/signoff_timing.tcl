# One corner of a layout in functional mode, loaded as sign-off loads it

set corner $::env(TIMING_CORNER)
set signoff_dir $::env(SIGNOFF_OUT)
set layout $::env(TIMING_LAYOUT)
set parasitics $::env(TIMING_PARASITICS)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(NUM_CORES)

foreach file [list $layout {*}[lsearch -all -inline -glob [list $parasitics] *.spef]] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

# Libraries
# Sign-off keeps its own copy of a library where it had to edit one (the clock gates' output
# arcs lose their when conditions), so such a copy is read in place of the kit's file.
foreach vt {RVT LVT SLVT} {
    foreach file [list asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        lappend libraries $lib_dir/$file
    }
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
foreach library $libraries {
    set copy $signoff_dir/liberty[file normalize $library]
    if {[file exists $copy]} {
        set library $copy
    }
    read_liberty $library
}

# Layout
# OpenROAD cannot read the router's databases, so layouts come as DEF. The global route stage
# exists only as a database, and the router loads it itself, since its routes do not survive
# the trip through DEF and guides.
if {[string match *.odb $layout]} {
    read_db $layout
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_lef $platform_dir/lef/fakeram7_256x32.lef
    if {[string match *.v $layout]} {
        # A synthesized netlist, timed with ideal clocks and no wires
        read_verilog $layout
        link_design frangipani_pmu
    } else {
        read_def $layout
    }
}

# Parasitics
proc load_parasitics {parasitics} {
    global platform_dir
    switch -glob $parasitics {
        *.spef {
            read_spef $parasitics
        }
        none {
        }
        placement {
            source $platform_dir/setRC.tcl
            set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
            estimate_parasitics -placement
        }
        global_routing {
            source $platform_dir/setRC.tcl
            estimate_parasitics -global_routing
        }
        default {
            error "unknown parasitics $parasitics"
        }
    }
}

load_parasitics $parasitics

# Constraints
# The port budgets count from the mean clock arrival, which the SDC measures on the loaded
# wires, so the parasitics go in before it and once more after it, as sign-off does.
# TIMING_SDC gives another level's functional mode, such as constraints/func_1ghz.sdc.
set ::clock_tree_built $::env(TIMING_TREE)
read_sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "constraints/func.sdc"}]
if {$::clock_tree_built} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
load_parasitics $parasitics
