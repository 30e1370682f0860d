# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout cap slew} -digits 3

source [file join [file dirname [info script]] window_report.tcl]
