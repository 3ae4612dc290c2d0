source $::env(TOP_FLOW_DIR)/../common/layer_rc.tcl

# MACRO CLOCK PINS OFF THE TREE
# The tree builder puts the SRAMs and the tiles on one macro tree of their own and balances it coarsely against the
# registers. Their clock pins are therefore taken off clk_core here, the builder sees only the registers and the clock
# gates, and cts_balance.tcl hangs the macros back on afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

# The list stays on the block, so that a later session finds the pins too.
set held {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend held [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
odb::dbStringProperty_create $block clock_macro_pins $held
puts "clock: [expr {[llength $held] / 2}] macro clock pins held off the tree"

# CLOCK TRUNK
# The port stands at the middle of the north edge, and the tiles fill the core from its south edge to 40 um short of
# its north edge, so every clock path to the two ends crosses the tiles' row in the corridor above them. Given the
# whole net, the tree builder put buffers over the tiles, which the legalizer moved up to 976 um, and ran nets of
# 1,000 um and more: the latest clock gate came at 5.665 ns at the slow corner (run p11, first attempts). A trunk of
# buffers now runs along the corridor to each end and down to a tap at the middle of that end's clock pins. Every
# register and clock gate of an end hangs on its tap, and the tree builder builds only below the taps and the gates.
set trunk_span 300.0    ;# um between trunk repeaters
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set corridor_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 20.0}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

proc trunk_buffer { block master net x y name } {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# The sinks of each end and the middle of their pins. Registers placed in the corridor above the tiles (the reset
# synchronizer and the east retiming register) get a tap of their own. On an end's tap they had stretched that end's
# tree over the tiles, and its root buffer came to lie in the corridor, 957 um from the tap (run p13).
set row_west 1e12
set row_east 0.0
set row_top 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vtx_tile" } {
    set box [$inst getBBox]
    set row_west [expr {min($row_west, [ord::dbu_to_microns [$box xMin]])}]
    set row_east [expr {max($row_east, [ord::dbu_to_microns [$box xMax]])}]
    set row_top [expr {max($row_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set sinks {west {} east {} corridor {}}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if { $x > $row_west && $x < $row_east && $y > $row_top } {
    set group corridor
  } else {
    set group [expr {$x < $port_x ? "west" : "east"}]
  }
  dict lappend sinks $group [list $iterm $x $y]
}
set tap_nets {}
foreach end {west east corridor} {
  set members [dict get $sinks $end]
  if { [llength $members] == 0 } {
    if { $end eq "corridor" } {
      continue
    }
    error "clock: no clock pins at the $end end"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set tap_x [expr {$sum_x / [llength $members]}]
  set tap_y [expr {$sum_y / [llength $members]}]
  # Repeaters along the corridor from the port, then down to the tap
  set points {}
  set along [expr {abs($tap_x - $port_x)}]
  set steps [expr {max(1, int(ceil($along / $trunk_span)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {$port_x + ($tap_x - $port_x) * $step / double($steps)}] $corridor_y]
  }
  set down [expr {abs($corridor_y - $tap_y)}]
  set steps [expr {int(ceil($down / $trunk_span))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list $tap_x [expr {$corridor_y + ($tap_y - $corridor_y) * $step / double($steps)}]]
  }
  set net $clock_net
  set index 0
  foreach point $points {
    set net [trunk_buffer $block $trunk_master $net {*}$point clock_trunk_${end}_[incr index]]
  }
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "clock: %s trunk of %d buffers to a tap at (%.0f, %.0f) um for %d clock pins" $end \
    [llength $points] $tap_x $tap_y [llength $members]]
}

# The tree builder gets the taps and every clock gate's output net
set gated_nets {}
foreach inst [$block getInsts] {
  if { [string match *gcp* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      lappend gated_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [list [join [concat $tap_nets $gated_nets] { }]]"
puts "clock: tree built below [llength $tap_nets] taps and [llength $gated_nets] clock gates"
