# SCAN CHAINS
# The chains reuse the scan ports of the RTL, which passes scan_in straight to scan_out until they are stitched.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix \
  -scan_enable_name_pattern {scan_en} \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_config
report_dft_plan -verbose
execute_dft_plan

# LOCK-UP LATCHES
# Each tile chain ends in a lock-up latch, because the next segment at the top is clocked from another branch.
# The latch is open while the clock is low, so scan_out[k] changes half a cycle after the chain's last flop and holds
# until the next falling edge. It shares the last flop's clock and reset nets, so the tree puts it beside that flop.
set lockup_block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set bterm [$lockup_block findBTerm "scan_out\[$chain\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 911 "scan: scan_out\[$chain\] has no net"
  }
  set net [$bterm getNet]
  set last "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set last [$iterm getInst]
    }
  }
  if { $last == "NULL" || [[$last getMaster] findMTerm SCD] == "NULL" } {
    utl::error FLW 912 "scan: scan_out\[$chain\] is not driven by a scan flop"
  }
  set latch [odb::dbInst_create $lockup_block $lockup_master "scan_lockup_$chain"]
  set location [$last getLocation]
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect [[$last findITerm RESET_B] getNet]
  $bterm disconnect
  set out [odb::dbNet_create $lockup_block "scan_lockup_${chain}_q"]
  [$latch findITerm Q] connect $out
  $bterm connect $out
  puts "scan: chain $chain ends in scan_lockup_$chain after [$last getName]"
}
