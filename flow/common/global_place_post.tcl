# After global placement: scan stitch, then the spare cells

source [file join [file dirname [info script]] scan_stitch.tcl]

source [file join [file dirname [info script]] memory_gates.tcl]

source [file join [file dirname [info script]] spares.tcl]
