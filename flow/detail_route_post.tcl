# timing repair on the routed layout, then the last router violations by ECO
source [file join [file dirname [info script]] latch_ends.tcl]
latch_ends_out
source $::env(ROUTED_REPAIR)
latch_ends_in
source [file join [file dirname [info script]] route_eco.tcl]
