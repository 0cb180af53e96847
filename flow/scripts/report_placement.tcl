# Placed timing, area and cell counts, after detailed placement

set report $::env(REPORTS_DIR)/3_placement.rpt
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_cell_usage >> $report
report_checks -path_delay max -scene slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scene slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -scene fast -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
