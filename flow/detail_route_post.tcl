# timing repair on the routed layout, then the last router violations by ECO
source $::env(ROUTED_REPAIR)
source [file join [file dirname [info script]] route_eco.tcl]
