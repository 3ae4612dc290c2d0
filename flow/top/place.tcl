# SETUP REPAIR
# The stock flow repairs timing only after the tree. The top repairs setup here already, with ideal clocks, so
# that placed timing shows what the tree will have to keep.
source $::env(TOP_FLOW_DIR)/../common/layer_rc.tcl
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/power_grid_placed_$net.rpt
}
