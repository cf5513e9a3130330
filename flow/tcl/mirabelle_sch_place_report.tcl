source [file join [file dirname [info script]] place_report.tcl]
source [file join [file dirname [info script]] spine_report.tcl]
