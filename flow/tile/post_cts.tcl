source [file join [file dirname [info script]] .. common clock_buffers.tcl]

# SCAN OUTPUT BUFFERS
# The chains are stitched after buffer_ports, so each scan_out port is left on the Q of its chain's last flop,
# and that net also feeds logic. Each port gets its own buffer beside the east edge, as the other outputs have.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] } {
    continue
  }
  set net [$bterm getNet]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  set inst [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $port_net
  set pin_box [$bterm getBBox]
  $inst setLocation [expr { [$core xMax] - [$buffer getWidth] }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  $inst setPlacementStatus PLACED
}

# REPAIR
# Repair after the tree and at global route aims 0.35 ns past zero. Sign-off times the slow corner with 1.12 times
# the extracted capacitance, which cost the cluster file read 0.33 ns against the flow's own final timing, and
# 0.45 ns at 6.666 ns in trial v02 with a margin of 0.15 ns.
set ::env(SETUP_SLACK_MARGIN) 0.35
source [file join [file dirname [info script]] .. common post_cts.tcl]
