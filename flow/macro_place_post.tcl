source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] channel_mouths.tcl]
