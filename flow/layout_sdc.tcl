# Constraints of the layout steps after placement

# We leave scan_en free here, unlike either sign-off mode, so that every step times the
# shift paths (QN to SI, and the clock gates' test enable) together with the functional
# ones and hold repair covers both.
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
unset_case_analysis [get_ports scan_en]

# A tighter setup target on the registers of one cone, for the flow only: CONE_REGISTERS
# names them and CONE_SETUP_UNCERTAINTY (ps) replaces the SDC's setup uncertainty at their
# clock pins. Sign-off reads the SDC alone.
if {[info exists ::env(CONE_REGISTERS)] && $::env(CONE_REGISTERS) ne "" && [info exists ::env(CONE_SETUP_UNCERTAINTY)]} {
    set cone_pins {}
    foreach pattern $::env(CONE_REGISTERS) {
        foreach cell [get_cells -quiet $pattern] {
            set pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
            if {[llength $pin] > 0} {
                lappend cone_pins {*}$pin
            }
        }
    }
    if {[llength $cone_pins] == 0} {
        error "CONE_REGISTERS matches no register"
    }
    set_clock_uncertainty -setup $::env(CONE_SETUP_UNCERTAINTY) $cone_pins
    puts "cone: setup uncertainty $::env(CONE_SETUP_UNCERTAINTY) ps at [llength $cone_pins] register clock pins"
}
