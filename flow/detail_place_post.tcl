source $::env(REPAIR_SETTINGS)

# legalization lengthens some nets, whose drivers are repaired again before a last legalization
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement

source [file join [file dirname [info script]] place_report.tcl]
