source $::env(REPAIR_SETTINGS)

# legalization lengthens some nets, whose drivers are repaired again before a last legalization
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement

source [file join [file dirname [info script]] place_report.tcl]
