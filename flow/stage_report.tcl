# Timing of a layout stage, named by $stage

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end >> $report
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end >> $report
}
report_clock_skew >> $report
foreach group {clk cfg_clk} {
    report_checks -path_delay max -corner slow -path_group $group -group_path_count 20 -format end >> $report
    report_checks -path_delay max -corner slow -path_group $group -group_path_count 3 \
        -fields {slew cap fanout} -digits 1 >> $report
}
report_checks -path_delay max -corner slow -path_group {path delay} -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
