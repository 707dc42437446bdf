# After global placement: scan stitch, the port buffers on the stitched netlist, then the spare cells

source [file join [file dirname [info script]] scan_stitch.tcl]

source [file join [file dirname [info script]] port_buffers.tcl]

source [file join [file dirname [info script]] .. common spares.tcl]
