source [file join [file dirname [info script]] wide_legalisation.tcl]
source [file join [file dirname [info script]] mirabelle_sch_trunk_taps.tcl]
source [file join [file dirname [info script]] partition_clock_pins.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
