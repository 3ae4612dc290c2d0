# ECO ROUND
# Timing repair on the routed top with the sign-off parasitics of each corner, then a route of the nets whose pins
# were added or moved. The round reads a variant's routed database and writes its own 5_route.odb, so the flow's
# finishing steps can run on it unchanged. It has not yet produced a database: with an incremental global route the
# resizer stopped with RSZ-0074 on nets whose stored guides miss the router's antenna diodes, and without one
# OpenROAD crashes in GlobalRouter::addDirtyNet at the first resized cell (run p10). It crashed there again with
# placement parasitics estimated ahead of read_spef (run p10, second round), so the router's database callback is
# registered whatever the parasitics' source.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW_DIR)/detail_route.tcl

# PARASITICS
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# EXISTING CELLS
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers

# Setup is repaired by sizing only, and the changed nets are estimated from placement.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# LEGALIZATION
# Only new and resized cells move. The others are locked while the placer runs.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Wires of every net on a new, resized or moved cell are removed, so the router connects their pins afresh.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
       && [lindex $before($name) 1] eq [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] == "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: wires of $changed nets removed"
source $::env(TOP_FLOW_DIR)/../common/fastroute.tcl
source $::env(TOP_FLOW_DIR)/global_route.tcl
global_route

# ROUTING AND FILL
source $::env(TOP_FLOW_DIR)/detail_route.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
