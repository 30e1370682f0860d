source $::env(REPAIR_SETTINGS)

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# sram clock pins ahead of the registers
source [file join [file dirname [info script]] sram_clock.tcl]

# setup and hold at both corners, with hold margin at the srams' inputs
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_clock_skew
