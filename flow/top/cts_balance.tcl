source [file join $::env(TOP_FLOW_DIR) .. common clock_buffers.tcl]

# MACRO CLOCK PINS BACK ON THE TREE
# Each SRAM gets a leaf-level buffer beside its clock pin, so it is clocked like the registers around it, and each
# tile a branch of its own from the clock port along the corridor. The register leaves, the clock gates' branches and
# the macro branches are then delayed until all of them arrive with the latest, a tile's registers counted by the
# insertion that its Liberty view gives.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]
set corridor_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 20.0}]
set repeater_span 300.0   ;# um of corridor between branch repeaters
set tolerance 0.08        ;# ns of imbalance left alone
# The SRAMs are balanced this much ahead of the registers. Their read data leaves 5.65 ns after the clock at the slow
# corner and is captured beside the macro, while their inputs keep 4.0 ns of setup slack at 6.666 ns and their
# capture registers 1.8 ns of hold at the fast corner (release 1.3's layout). More would take the flat skew over
# every register and SRAM past 0.7 ns.
set sram_early 0.25
source $::env(TOP_FLOW_DIR)/clock_arrivals.tcl

proc clock_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A buffer of the given master between the net and the given loads. insert_buffer stops with EST-0104 on the
# parasitics that the stage leaves, so the database is edited directly.
proc add_buffer { net loads master x y name } {
  set block [ord::get_db_block]
  set index [incr ::clock_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
  set output [odb::dbNet_create $block ${name}_net_$index]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}
set ::clock_buffers 0

proc sta_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Flip-flops and the scan lock-up latches, which count as registers for skew
proc is_flop_clock { iterm } {
  set master [[[$iterm getInst] getMaster] getName]
  set term [[$iterm getMTerm] getName]
  return [expr {([string match sg13g2_sdf* $master] && $term eq "CLK")
                || ([string match sg13g2_dllrq* $master] && $term eq "GATE_N")}]
}

# The clock gate between the net and the port, if there is one
proc gate_of { net } {
  while { [set driver [$net getFirstOutput]] != "NULL" } {
    set inst [$driver getInst]
    if { [string match *gcp* [[$inst getMaster] getName]] } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Ungated nets of the register tree that feed only flip-flops
proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [[$driver getMTerm] getName] ne "X" || [$net getITermCount] < 2 } {
      continue
    }
    set flops 1
    foreach iterm [$net getITerms] {
      if { $iterm != $driver && ![is_flop_clock $iterm] } {
        set flops 0
        break
      }
    }
    if { $flops && [gate_of $net] eq "" } {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAMS
# Each SRAM gets a buffer of the leaf level, fed from the parent of the nearest ungated leaf.
set leaves [register_leaves]
set tiles {}
set ::branch_heads {}
foreach {name term} [[odb::dbStringProperty_find $block clock_macro_pins] getValue] {
  set inst [$block findInst $name]
  set iterm [$inst findITerm $term]
  if { [[$inst getMaster] getName] eq "vtx_tile" } {
    lappend tiles $iterm
    continue
  }
  lassign [clock_location $iterm] x y
  set nearest ""
  set nearest_distance 1e12
  foreach net $leaves {
    lassign [clock_location [$net getFirstOutput]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    # The parent must take one more load within the fanout limit of 8 (run p14: 9 on a tree buffer).
    set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    if { $distance < $nearest_distance && [$parent getITermCount] - 1 < 8 } {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    error "clock: no leaf near [$inst getName] whose parent can take another load"
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [add_buffer $parent [list $iterm] [[$leaf_buffer getMaster] getName] $x $y clock_sram]
  dict set ::branch_heads $iterm [$buffer findITerm A]
  puts [format "clock: %s/%s beside leaf %s, %.0f um away" $name $term [$nearest getName] $nearest_distance]
}

# TILE BRANCHES
# Buffers are inserted from the tile pin back towards the port, so each new one takes the previous as its load.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set ::tile_pins {}
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $tiles] {
  set index [llength $::tile_pins]
  lappend ::tile_pins $iterm
  lassign [clock_location $iterm] x y
  set buffer [add_buffer $port_net [list $iterm] sg13g2_buf_16 $x $corridor_y clock_tile$index]
  set head [$buffer findITerm A]
  set repeaters [expr {int(abs($x - $port_x) / $repeater_span)}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set repeater_x [expr {$x + ($port_x - $x) * $step / ($repeaters + 1.0)}]
    set buffer [add_buffer $port_net [list $head] sg13g2_buf_8 $repeater_x $corridor_y clock_tile$index]
    set head [$buffer findITerm A]
  }
  dict set ::branch_heads $iterm $head
}

# PURE LEAVES
# Where an ungated tree net feeds flip-flops beside further tree cells, the flip-flops get a buffer of their own.
# Delay added later at that net's driver would otherwise reach the groups below it twice.
set mixed {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [gate_of $net] ne "" } {
    continue
  }
  set flops {}
  set others 0
  foreach iterm [$net getITerms] {
    if { $iterm == $driver } {
      continue
    }
    if { [is_flop_clock $iterm] } {
      lappend flops $iterm
    } else {
      incr others
    }
  }
  if { [llength $flops] > 0 && $others > 0 } {
    lappend mixed $net $flops
  }
}
# The buffer stands at the middle of its flip-flops. At the driver, one such leaf on the corridor clocked a flop of
# the cluster store about 1,400 um away with a 274 ps edge.
set split 0
foreach {net flops} $mixed {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [clock_location $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  add_buffer $net $flops sg13g2_buf_8 [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] clock_leaf
  incr split
}
puts "clock: $split mixed tree nets given a leaf buffer for their flip-flops"

# {head {arrival count}}: each clock gate's branch by the gate's clock pin, each ungated register leaf by the input of
# its buffer, and each macro by the head of its branch
proc group_arrivals { side insertion } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set heads {}
  set sums {}
  set pins [concat [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == CLK"] \
                   [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_dllrq*"] -filter "name == GATE_N"]]
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { ![dict exists $heads $net] } {
      set driver [$net getFirstOutput]
      set gate [gate_of $net]
      if { $gate ne "" } {
        dict set heads $net [$gate findITerm CLK]
      } elseif { $driver != "NULL" && [[$driver getInst] findITerm A] != "NULL" } {
        dict set heads $net [[$driver getInst] findITerm A]
      } else {
        dict set heads $net ""
      }
    }
    set head [dict get $heads $net]
    if { $head eq "" } {
      continue
    }
    dict update sums $head entry {
      lassign [expr {[info exists entry] ? $entry : {0.0 0}}] total count
      set entry [list [expr {$total + [clock_arrival $pin $side]}] [expr {$count + 1}]]
    }
  }
  set arrivals {}
  dict for {head entry} $sums {
    lassign $entry total count
    dict set arrivals $head [list [expr {$total / $count}] $count]
  }
  dict for {iterm head} $::branch_heads {
    set offset [expr {$iterm in $::tile_pins ? $insertion : 0.0}]
    dict set arrivals $head [list [expr {[clock_arrival [sta_pin $iterm] $side] + $offset}] 1]
  }
  return $arrivals
}

# BALANCE
# Every group is brought to the latest one's arrival by delay cells at its head, one a round and never more than is
# missing, so that a cell that turns out slower than its rating is caught before the next is added.
lassign [tile_insertion slow] earliest latest
set insertion [expr {($earliest + $latest) / 2}]
set delays {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.16}
set target ""
for {set round 1} {$round <= 8} {incr round} {
  set arrivals [group_arrivals max $insertion]
  if { $target eq "" } {
    set target 0.0
    dict for {head entry} $arrivals {
      set target [expr {max($target, [lindex $entry 0])}]
    }
  }
  set branches_by_head {}
  dict for {iterm head} $::branch_heads {
    dict set branches_by_head $head $iterm
  }
  set changed 0
  set worst 0.0
  dict for {head entry} $arrivals {
    set goal $target
    if { [dict exists $branches_by_head $head] && [dict get $branches_by_head $head] ni $::tile_pins } {
      set goal [expr {$target - $sram_early}]
    }
    set missing [expr {$goal - [lindex $entry 0]}]
    set worst [expr {max($worst, $missing)}]
    set cell ""
    foreach {master delay} $delays {
      if { $delay <= $missing } {
        set cell $master
        break
      }
    }
    if { $missing <= $tolerance || $cell eq "" } {
      continue
    }
    lassign [clock_location $head] x y
    set buffer [add_buffer [$head getNet] [list $head] $cell $x $y clock_delay]
    if { [dict exists $branches_by_head $head] } {
      dict set ::branch_heads [dict get $branches_by_head $head] [$buffer findITerm A]
    }
    incr changed
  }
  puts [format "clock: round %d, target %.3f ns, %.3f ns missing at most, %d delay cells added" $round $target \
    $worst $changed]
  if { $changed == 0 } {
    break
  }
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals

# LONG WIRES
# The west end's logic channel is 1,000 um tall. A gate of the scheduler in its north drove the SRAM address
# flops in its south over 690 um of wire, with a 3 ns edge and 2.3 ns of delay at sign-off, which the repair at global
# route had not seen. Such nets are buffered before the timing repair.
repair_design -max_wire_length 400 -match_cell_footprint

source $::env(TOP_FLOW_DIR)/../common/post_cts.tcl

# REBUFFER CHAINS
source [file join $::env(TOP_FLOW_DIR) .. common rebuffer_chains.tcl]
set chain_cells [rebuffer_chain_cells]
puts "rebuffer chains: [llength $chain_cells] cells removed"
# The second repair does not buffer: at 6.666 ns it strung the chain between the cluster store and the scheduler
# again, 23 cells on one net (trial v01t).
if { [llength $chain_cells] } {
  remove_buffers {*}$chain_cells
  estimate_parasitics -placement
  repair_timing_helper -skip_buffering
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_tns
  report_wns
  report_worst_slack -min
}
