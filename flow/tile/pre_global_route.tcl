# REPAIR MARGIN
# As after the tree (post_cts.tcl), setup repair at global route aims 0.35 ns past zero.
set ::env(SETUP_SLACK_MARGIN) 0.35

source [file join [file dirname [info script]] .. common edge_diodes.tcl]
