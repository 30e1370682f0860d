# setup repair on the placement, ahead of legalization
estimate_parasitics -placement
repair_timing -setup -verbose
report_worst_slack -max -digits 3
report_tns -max -digits 3
