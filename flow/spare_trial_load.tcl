# Routed speed grade at one corner (SS, TT or FF) for the spare trial, read from the trial's copy

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(SPARE_TRIAL_CORNER)
set_thread_count $::env(NUM_CORES)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef

# One corner a session
# The SRAM views are typical only, and their derate in the SDC covers that.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $::env(SPARE_TRIAL_DB)
set block [ord::get_db_block]

# Functional mode with the clock tree built, as sign-off times it
set ::clock_tree_built 1
read_sdc $::env(SPARE_TRIAL_SDC)
set_operating_conditions -analysis_type on_chip_variation
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Wires: extracted from the routes, estimated from the placement, or a SPEF
proc spare_trial_wires {kind} {
    global platform_dir
    switch -glob $kind {
        extracted {
            extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
        }
        placement {
            estimate_parasitics -placement
        }
        *.spef {
            read_spef $kind
        }
        default {
            error "unknown wires $kind"
        }
    }
}

proc tcl_pin {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}
