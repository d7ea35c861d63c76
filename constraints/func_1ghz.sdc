# Functional mode of the 1 GHz speed grade: clk at 1,000 ps, and the record and event
# budgets at the same share of the period as at 850 MHz (530 and 590 of 1,176 ps)
set sdc_mode func
set func_clk_period 1000
set func_record_budget 451
set func_event_budget 502
source [file join [file dirname [info script]] frangipani_pmu.sdc]
