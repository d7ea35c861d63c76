# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set cut_pitch [list $::env(PDN_CUT_PITCH) $::env(PDN_CUT_PITCH)]
# A via stack under a 1.2 um M9 strap would leave M7 pads as wide as the strap, over the
# deck's 0.64 um limit for M7 (M7.W.2), so each stack keeps to a few columns of cuts. Four
# give M5 pads of 0.366 um; five would give 0.48 um, an even multiple of the M5 width (M5.W.3).
set stack_columns $::env(PDN_STACK_COLUMNS)

# Rails and M9
# The rails reach M9 by via stacks. The cut pitch keeps the V6 and V8 cuts of these stacks
# apart as the deck wants.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
    -pitch $::env(PDN_M9_PITCH) -offset [expr {$::env(PDN_M9_PITCH) / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch $cut_pitch -max_columns $stack_columns

# Macros
define_pdn_grid -name macro_grid -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macro_grid -layers {M4 M9} -cut_pitch $cut_pitch -max_columns $stack_columns

pdngen -failed_via_report $::env(RESULTS_DIR)/2_pdn_failed_vias.rpt

# M8
# M8 runs parallel to the rails, so pdngen's channel check rejects it in the rails' grid,
# and a wide strap would cut off every rail of the other net beneath it. We add it in a
# second pass with narrow straps, and pdngen drops each piece that meets a stack of the
# other net.
set m8_width $::env(PDN_M8_WIDTH)
set m8_pitch $::env(PDN_M8_PITCH)
# The offset is measured to the strap's centre and the first row has VSS at its foot, so the
# default offset puts each strap 0.12 um from a rail of the other net, over that net's stacks,
# and only the pieces over the SRAMs are kept. PDN_M8_OFFSET = 0.27 centres each strap on a
# rail of its own net, as long as half the pitch is an odd number of rows. The 850 MHz
# revisions leave it unset and keep the grid they were signed off with.
if {[info exists ::env(PDN_M8_OFFSET)] && $::env(PDN_M8_OFFSET) ne ""} {
    set m8_offset $::env(PDN_M8_OFFSET)
} else {
    set m8_offset [expr {$m8_pitch / 2 - 0.27 - $m8_width / 2}]
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name rails_and_m9
define_pdn_grid -name m8_grid -voltage_domains CORE
add_pdn_stripe -grid m8_grid -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid m8_grid -layers {M8 M9} -cut_pitch $cut_pitch
pdngen -dont_add_pins

# Every supply pin on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
