source [file join [file dirname [info script]] .. common layer_rc.tcl]
source [file join [file dirname [info script]] .. common edge_diodes.tcl]
source [file join [file dirname [info script]] global_route.tcl]

# REBUFFER CHAINS AFTER THE REPAIR
# The repair at global route strings rebuffer chains as the repair after the tree does. Each repair_timing here is
# followed by the removal of the chains and a second repair, with the removed buffers' nets routed again first.
source [file join [file dirname [info script]] .. common rebuffer_chains.tcl]
rename repair_timing repair_timing_with_chains
proc repair_timing { args } {
  repair_timing_with_chains {*}$args
  set cells [rebuffer_chain_cells]
  puts "rebuffer chains: [llength $cells] cells removed"
  if { [llength $cells] == 0 } {
    return
  }
  global_route -start_incremental
  remove_buffers {*}$cells
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing_with_chains {*}$args
}
