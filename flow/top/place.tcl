# TILE 0 SCAN INPUTS
# The tiles' views time every input behind a sg13g2_buf_2, as the tile's SDC drives it. The west lock-up latches
# (sg13g2_dllrq_1) drove tile 0's scan inputs directly with 0.53 ns edges at the slow corner, and the top's sign-off
# read those paths 0.14 ns kinder than flat timing (release 1.0's databases). Each latch gets a buffer of its own,
# kept from the repairs, which otherwise take it out again as a buffer that no limit needs.
set lockup_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_dllrq_1" || ![string match g_west_lockup* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[[$inst findITerm Q] getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name lockup_buffer_[incr lockup_buffers]

  # The buffer takes the latch's hierarchy and a number in its name, so it is found as the latch's new load.
  set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    expr {[$iterm getInst] == $inst ? "" : [$iterm getInst]}}] {}]
  if { [llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]] } {
    error "place: no buffer behind [$inst getName]"
  }
  [lindex $loads 0] setDoNotTouch 1
}
if { $lockup_buffers != 4 } {
  error "place: $lockup_buffers west lock-up latches found, 4 expected"
}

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
