# Scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] frangipani_pmu.sdc]
