# Functional mode
set sdc_mode func
source [file join [file dirname [info script]] frangipani_pmu.sdc]
