# Constraints of frangipani_pmu, read through func.sdc, func_1ghz.sdc or shift.sdc (ps, fF)
# A mode file may set func_clk_period, func_record_budget and func_event_budget first; the
# 850 MHz values below stand where it does not.

source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} {
    set sdc_mode func
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clocks
if {$sdc_mode eq "shift"} {
    set clk_period 10000
    set cfg_clk_period 10000
} else {
    set clk_period [expr {[info exists func_clk_period] ? $func_clk_period : 1176}]
    set cfg_clk_period 2500
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {$sdc_mode eq "shift"} {
    # Shift mode: every scan flop takes scan_in and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the reset synchronizers pass the reset pins straight through.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode: scan multiplexers select functional data.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: resets come from the synchronizers.
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads at the abutment
# The neighbour drives every input from a BUFx4 right at the shared edge, and each output
# sees one BUFx2 input (0.51 fF) behind about 15 um of the neighbour's wire (0.17 fF/um).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.1 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views exist at the typical corner only, so they get twice the derate. The pattern
# takes whichever SRAMs a memory set has.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets
# In shift the tester drives and samples every port a fifth of the period from the edge.
if {$sdc_mode eq "shift"} {
    set record_budget 2000
    set event_budget 2000
    set link_budget 2000
} else {
    set record_budget [expr {[info exists func_record_budget] ? $func_record_budget : 530}]
    set event_budget [expr {[info exists func_event_budget] ? $func_event_budget : 590}]
    set link_budget 1000
}

# Record ports on clk
set clk_outside [at_mean_arrival clk]
set record_inputs [get_ports {rec*_valid rec*_data[*]}]
set_input_delay {*}$clk_outside -max $record_budget $record_inputs
set_input_delay {*}$clk_outside -min 0 $record_inputs

# Event port on clk
set event_inputs [get_ports ev_ready]
set event_outputs [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$clk_outside -max $event_budget $event_inputs
set_input_delay {*}$clk_outside -min 0 $event_inputs
set_output_delay {*}$clk_outside -max $event_budget $event_outputs
set_output_delay {*}$clk_outside -min 0 $event_outputs

# Configuration link on cfg_clk
set cfg_clk_outside [at_mean_arrival cfg_clk]
set link_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set link_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_input_delay {*}$cfg_clk_outside -max $link_budget $link_inputs
set_input_delay {*}$cfg_clk_outside -min 0 $link_inputs
set_output_delay {*}$cfg_clk_outside -max $link_budget $link_outputs
set_output_delay {*}$cfg_clk_outside -min 0 $link_outputs

# Scan ports
# Chains 0 to 14 shift on clk and chain 15 on cfg_clk. Each scan port gets a fifth of its
# clock's period either way, the tester's budget in shift.
set clk_scan_budget [expr {$clk_period / 5}]
set cfg_clk_scan_budget [expr {$cfg_clk_period / 5}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$cfg_clk_outside -max $cfg_clk_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_clk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_clk_outside -max $cfg_clk_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_clk_outside -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and cfg_clk
# Only the Gray pointers and the words of the two asynchronous FIFOs and the link reset
# state cross. We bound them to the faster period, without latency, so a pointer
# never lags its word by more than one cycle. Hold has no meaning across unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold across unrelated clocks is not checked, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold across unrelated clocks is not checked, as above.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and cfg_rst_n are asserted at any time and released through pmu_reset_sync, so they
# carry no clock. The bound keeps their wires to one period of clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The reset pins have no clock, so there is no hold to check.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
