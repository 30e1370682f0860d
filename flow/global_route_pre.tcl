source [file join [file dirname [info script]] repair_settings.tcl]
