source [file join [file dirname [info script]] .. common layer_rc.tcl]
source [file join [file dirname [info script]] .. common edge_diodes.tcl]
source [file join [file dirname [info script]] global_route.tcl]

# NO REBUFFERING AT GLOBAL ROUTE
# The repair at global route strung 22 rebuffer cells in a row between the cluster store and the scheduler, 91 in
# chains over the block (trial v01t), and removing them there and routing their nets again took the session past
# 30 GB. The repair here sizes, swaps and clones only. Buffers come from the tree's repair and the ECO round.
rename repair_timing repair_timing_with_buffering
proc repair_timing { args } {
  repair_timing_with_buffering {*}$args -skip_buffering
}
