# After global placement: scan stitch, then the port buffers on the stitched netlist

source [file join [file dirname [info script]] scan_stitch.tcl]

source [file join [file dirname [info script]] port_buffers.tcl]
