# RELEASE 1.2 ECO
# The patch of cone.py enters release 1.1's final database with every existing cell held. The stage writes its own
# 5_route.odb, so the flow's finishing steps can run on it unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 5_route.sdc
source $::env(TOP_FLOW_DIR)/../common/layer_rc.tcl
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW_DIR)/detail_route.tcl

set block [ord::get_db_block]
set db [ord::get_db]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  set existing([$net getName]) 1
}
set changed_nets {}

remove_fillers
global_route -start_incremental

# PATCH
proc match_remove { name } {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend ::changed_nets $net
    }
  }
  odb::dbInst_destroy $inst
}

proc match_net { key kind name } {
  if { $kind eq "new" } {
    set net [odb::dbNet_create $::block $name]
  } else {
    set net [$::block findNet $name]
    if { $net == "NULL" } {
      error "match: net $name is not in the database"
    }
    lappend ::changed_nets $net
  }
  set ::match_nets($key) $net
}

proc match_place { inst x y } {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc match_cell { name master x y pins } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  match_place $inst $x $y
  foreach {term key} $pins {
    [$inst findITerm $term] connect $::match_nets($key)
  }
}

# A new register enters the scan chain ahead of its follower.
proc match_flop { name master x y d q clock reset enable follower } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  match_place $inst $x $y
  [$inst findITerm D] connect $::match_nets($d)
  [$inst findITerm Q] connect $::match_nets($q)
  foreach {term net_name} [list CLK $clock RESET_B $reset SCE $enable] {
    set net [$::block findNet $net_name]
    [$inst findITerm $term] connect $net
    lappend ::changed_nets $net
  }
  set scan_input [[$::block findInst $follower] findITerm SCD]
  set chain [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SCD] connect $chain
  $scan_input connect $::match_nets($q)
  lappend ::changed_nets $chain
}

source $::env(RESULTS_DIR)/match_patch.tcl
set added [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[info exists before([$inst getName])] ? "" : $inst}
}] {}]
puts "match: [llength $added] cells added"

# PLACEMENT
# Only the new cells move. The input and output buffers stay beside their drivers and pins, so that the existing
# nets that feed the cone gain one short branch (run m01: placed with the cone, they added up to 130 fF to the
# tolerance registers, and the existing comparator paths lost 0.58 ns). The global placer takes the cone alone,
# with every other cell locked and the core outside the east end blocked. The rows above and below the SRAMs stay
# open: with the cone held between the SRAMs, the router's first pass left 13,000 violations (run m02). Left to
# itself it spreads the cone over the free rows of the whole die, and the legalizer alone, from start positions at
# the mean of their connections, pushed cells up to 200 um apart: either way the comparators' nets grew to 40 to
# 90 fF and their paths missed by 6 ns.
set kept {}
foreach inst [$block getInsts] {
  if { [info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED" } {
    lappend kept $inst
  }
}
proc match_lock { cells status } {
  foreach inst $cells {
    $inst setPlacementStatus $status
  }
}
set pinned {}
set cone {}
foreach inst $added {
  if { [regexp {eco_match_(input|output)_} [$inst getName]] } {
    lappend pinned $inst
  } else {
    lappend cone $inst
  }
}
set west [[$block findInst {u_result_store/g_bank\[0\].u_sram/u_macro}] getBBox]
set east [[$block findInst {u_result_store/g_bank\[1\].u_sram/u_macro}] getBBox]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 5]
set left [expr {[$west xMax] + $margin}]
set right [expr {[$east xMin] - $margin}]
set blockages [list \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] $left [$core yMax]] \
  [odb::dbBlockage_create $block $right [$core yMin] [$core xMax] [$core yMax]]]
match_lock $kept LOCKED
match_lock $pinned FIRM
match_lock $cone UNPLACED
global_placement -incremental -skip_io
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# Legalization with every existing cell locked, checked afterwards
proc match_legalize {} {
  match_lock $::kept LOCKED
  match_lock [lsearch -all -inline -not [lmap inst [$::block getInsts] {
    expr {[info exists ::before([$inst getName])] ? "" : $inst}
  }] {}] PLACED
  detailed_placement
  match_lock $::kept PLACED
  check_placement -verbose
  foreach inst $::kept {
    if { [$inst getLocation] ne [lindex $::before([$inst getName]) 1]
         || [[$inst getMaster] getName] ne [lindex $::before([$inst getName]) 0] } {
      error "match: [$inst getName] was moved or resized"
    }
  }
}
match_legalize

# REPAIR OF THE NEW CELLS
# Every existing cell and net is held with dont_touch while the resizer works, so that only the patch is sized and
# buffered. The first pass uses the placement estimate (with the RC fitted to sign-off's extraction), the second
# the global route. Run m01 repaired at placement alone and missed setup by 1.21 ns at sign-off, where the estimate
# had read +0.17 ns, on long nets of the cone's upper rows.
proc match_repair { margin } {
  set held_cells [lsearch -all -inline -not [lmap inst $::kept { expr {[$inst isDoNotTouch] ? "" : $inst} }] {}]
  set held_nets {}
  foreach net [$::block getNets] {
    if { ![$net isDoNotTouch] && [info exists ::existing([$net getName])] } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 1
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $margin -max_passes 200
  repair_timing -hold -hold_margin $::env(MATCH_HOLD_MARGIN) -max_passes 200
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  match_legalize
}

# Timing of the new registers, and the nets of every new cell for the router
proc match_report {} {
  set ::added [lsearch -all -inline -not [lmap inst [$::block getInsts] {
    expr {[info exists ::before([$inst getName])] ? "" : $inst}
  }] {}]
  puts "match: [llength $::added] cells added"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  foreach name [lsearch -all -inline [lmap inst $::added { $inst getName }] *match*DFF*] {
    set pin [get_pins [string map {\\[ ? \\] ?} $name]/D]
    report_checks -to $pin -path_delay max -format end
    report_checks -to $pin -path_delay min -format end
  }
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        lappend ::changed_nets [$iterm getNet]
      }
    }
  }
}

# Wires of every net whose pins changed are removed, so the router connects them afresh.
proc match_unroute {} {
  set destroyed 0
  foreach net [lsort -unique $::changed_nets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "match: wires of $destroyed nets removed"
}

estimate_parasitics -placement
match_repair $::env(MATCH_SETUP_MARGIN)
estimate_parasitics -placement
match_report
match_unroute
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
match_repair $::env(MATCH_ROUTE_SETUP_MARGIN)
estimate_parasitics -global_routing
match_report
match_unroute
global_route -end_incremental

# ROUTING AND FILL
source $::env(TOP_FLOW_DIR)/detail_route.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  if { [check_antennas -report_file $::env(REPORTS_DIR)/match_antennas_$round.log] == 0 } {
    break
  }
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
}
if { [check_antennas -report_file $::env(REPORTS_DIR)/match_antennas.log] != 0 } {
  error "match: antenna violations remain after three rounds"
}
filler_placement $::env(FILL_CELLS)

# SUPPLY PINS
# global_connect leaves out cells held with dont_touch, so the hold is lifted while it runs.
set held [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : ""} }] {}]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "match: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if { $unconnected } {
  error "match: $unconnected supply pins on no net"
}
check_placement -verbose

# The cells of the ECO, for its picture (make match-picture)
set stream [open $::env(RESULTS_DIR)/match_added.txt w]
foreach inst [$block getInsts] {
  if { ![info exists before([$inst getName])] && ![string match sg13g2_fill* [[$inst getMaster] getName]] } {
    puts $stream [$inst getName]
  }
}
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
