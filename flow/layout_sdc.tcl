# Constraints of the layout steps after placement

# We leave scan_en free here, unlike either sign-off mode, so that every step times the
# shift paths (QN to SI, and the clock gates' test enable) together with the functional
# ones and hold repair covers both.
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
unset_case_analysis [get_ports scan_en]
