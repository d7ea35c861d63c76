# Netlist of a layout stage that wrote none, for the spare trial on a placed copy

source flow/libraries.tcl
read_db $::env(SPARE_TRIAL_DB)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(SPARE_TRIAL_NETLIST)
