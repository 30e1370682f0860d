# timing with the extracted parasitics at both corners
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] window_report.tcl]
