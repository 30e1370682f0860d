source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] fanout_trees.tcl]
