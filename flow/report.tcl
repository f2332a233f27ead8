source flow/common.tcl
open_stage $build/7_placed.odb
estimate_parasitics -placement

# worst endpoint of each path group, the totals, then the five worst paths of each group
set report $build/7_placed_timing.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report

report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_wns -digits 1
report_tns -digits 1
