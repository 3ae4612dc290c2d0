source [file join [file dirname [info script]] .. common layer_rc.tcl]
source [file join [file dirname [info script]] .. common edge_diodes.tcl]
source [file join [file dirname [info script]] global_route.tcl]
