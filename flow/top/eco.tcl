# ECO ROUND
# Drive-strength repair on the routed top with the sign-off parasitics of each corner, then a route of the nets whose
# pins were changed or moved. The round reads a variant's routed database and writes its own 5_route.odb, so the
# flow's finishing steps can run on it unchanged.
# History: the resizer's repair_timing never completed here. With an incremental global route it stopped with
# RSZ-0074 on nets whose stored guides miss the router's antenna diodes; without one OpenROAD crashed in
# GlobalRouter::addDirtyNet at the first resized cell, also with placement parasitics estimated first (run p10).
# The round therefore opens an incremental global route, so that the router's database callbacks have a router
# behind them, and resizes by itself: every cell whose output edge at the slow corner is slower than ECO_MAX_SLEW
# takes the next drive strength of its own function, and one already at its largest drive a buffer (ECO_BUFFER) beside
# it for its whole net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(TOP_FLOW_DIR)/../common/layer_rc.tcl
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
global_route -start_incremental

# CLOCK BALANCE
# The tree was balanced with placement parasitics, which read the long top clock wires differently from sign-off's
# extraction (run p12e: the reset synchronizer 0.5 ns ahead of the end regions). With sign-off's parasitics, each
# group of top registers on one leaf whose earliest register lies more than ECO_CLOCK_SPREAD ns below the block's
# latest register gets delay cells at the head of its leaf. A tile's latest register is its clock pin plus the
# latest insertion of its view. A group is delayed only as far as its launching paths keep ECO_SETUP_KEEP ns of
# setup slack and its capturing paths keep ECO_HOLD_KEEP ns of hold slack at the fast corner.
source $::env(TOP_FLOW_DIR)/clock_arrivals.tcl
set clock_spread $::env(ECO_CLOCK_SPREAD)
set setup_keep $::env(ECO_SETUP_KEEP)
set hold_keep $::env(ECO_HOLD_KEEP)
set fast_share 0.6   ;# fast-corner delay of a delay cell as a share of its slow-corner delay
set delay_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.12}
set ::eco_clock_cells 0

proc eco_clock_pins {} {
  return [concat [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == CLK"] \
                 [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_dllrq*"] -filter "name == GATE_N"]]
}

proc eco_pin_slack { instance term side } {
  set pin [get_pins -quiet [get_full_name $instance]/$term]
  if { $pin eq "" } {
    return 1e3
  }
  set slack [get_property $pin slack_$side]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e3 : $slack}]
}

# TRUNK SHIFT
# Sign-off's extraction reads the top's register tree faster than the placement estimate that balanced it, while
# the tiles' branches along the corridor come out about as estimated: in release 1.0 the tiles' registers clocked
# 0.25 to 0.32 ns after the top's on average at the slow corner, and 0.11 ns at the fast corner (flat timing, run
# r03). Everything of the top hangs below the head of one of its trunks (clock_trunk_END_1, cts_macros.tcl), SRAMs
# and clock gates too, so a cell at a trunk's head moves launch and capture of the top's own paths together and
# changes only the paths to and from the tiles. Each trunk gets the buffer or delay cell, or none, that brings the
# mean clock arrival of its registers closest to the tiles' mean register arrival, measured by the larger miss of
# the slow (latest) and the fast (earliest) corner. A tile's mean register arrival is its clock pin's arrival plus
# the middle of its view's clock tree arcs.
set trunk_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set trunk_tolerance 0.03   ;# ns of miss left alone

# The trunk head above a register's clock pin, or "" for a register on no trunk
proc eco_trunk_head { pin port_net } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set head ""
  while { $net != "NULL" && $net != $port_net } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match clock_trunk_* [$inst getName]] } {
      set head $inst
    }
    set input [$inst findITerm [expr {[[$driver getMTerm] getName] eq "GCLK" ? "CLK" : "A"}]]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return [expr {$net == $port_net ? $head : ""}]
}

# {trunk head name: {slow mean, fast mean}} of the top's registers, and the tiles' mean at both corners
proc eco_mean_arrivals { port_net } {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [eco_clock_pins] {
    set head [eco_trunk_head $pin $port_net]
    if { $head eq "" } {
      continue
    }
    dict update sums [$head getName] entry {
      lassign [expr {[info exists entry] ? $entry : {0.0 0.0 0}}] slow fast count
      set entry [list [expr {$slow + [clock_arrival $pin max]}] [expr {$fast + [clock_arrival $pin min]}] \
                   [expr {$count + 1}]]
    }
  }
  set means [dict map {name entry} $sums {
    lassign $entry slow fast count
    list [expr {$slow / $count}] [expr {$fast / $count}]
  }]
  lassign [tile_insertion slow] slow_first slow_last
  lassign [tile_insertion fast] fast_first fast_last
  set tile_slow 0.0
  set tile_fast 0.0
  set tiles 0
  foreach {name term} [[odb::dbStringProperty_find $block clock_macro_pins] getValue] {
    if { [[[$block findInst $name] getMaster] getName] eq "vtx_tile" } {
      set tile_slow [expr {$tile_slow + [clock_arrival [get_pins $name/$term] max] + ($slow_first + $slow_last) / 2}]
      set tile_fast [expr {$tile_fast + [clock_arrival [get_pins $name/$term] min] + ($fast_first + $fast_last) / 2}]
      incr tiles
    }
  }
  return [list $means [expr {$tile_slow / $tiles}] [expr {$tile_fast / $tiles}]]
}

proc eco_report_means { label port_net } {
  lassign [eco_mean_arrivals $port_net] means tile_slow tile_fast
  puts [format "eco: %s, tiles' mean register arrival %.3f ns slow, %.3f ns fast" $label $tile_slow $tile_fast]
  dict for {name mean} $means {
    lassign $mean slow fast
    puts [format "eco: %s, registers below %s %.3f ns slow (%+.3f), %.3f ns fast (%+.3f)" $label $name \
      $slow [expr {$slow - $tile_slow}] $fast [expr {$fast - $tile_fast}]]
  }
  return [list $means $tile_slow $tile_fast]
}

set port_net [[$block findBTerm clk_core] getNet]
lassign [eco_report_means "before the trunk shift" $port_net] means tile_slow tile_fast
set ::eco_trunk_cells 0
foreach name [dict keys $means] {
  lassign [eco_mean_arrivals $port_net] now tile_slow tile_fast
  lassign [dict get $now $name] slow fast
  set best_miss [expr {max(abs($tile_slow - $slow), abs($tile_fast - $fast))}]
  if { $best_miss <= $trunk_tolerance } {
    puts [format "eco: %s within %.3f ns of the tiles, left alone" $name $best_miss]
    continue
  }
  # A delay cell between the port net and the trunk's head, tried with each master in turn
  set head [$block findInst $name]
  set input [$head findITerm A]
  lassign [$input getAvgXY] found x y
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $trunk_cells 0]] eco_trunk_delay_[incr ::eco_trunk_cells]]
  set output [odb::dbNet_create $block eco_trunk_delay_net_$::eco_trunk_cells]
  $output setSigType CLOCK
  $input disconnect
  $input connect $output
  [$cell findITerm A] connect $port_net
  [$cell findITerm X] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set best ""
  foreach master $trunk_cells {
    replace_cell [get_cells [$cell getName]] $master
    # The cell's input replaces the trunk buffer's on the port net, which moves the tiles' arrival too.
    lassign [eco_mean_arrivals $port_net] trial trial_tile_slow trial_tile_fast
    lassign [dict get $trial $name] trial_slow trial_fast
    set miss [expr {max(abs($trial_tile_slow - $trial_slow), abs($trial_tile_fast - $trial_fast))}]
    puts [format "eco: %s with %s: %.3f ns slow, %.3f ns fast, miss %.3f ns" $name $master $trial_slow $trial_fast $miss]
    if { $miss < $best_miss } {
      set best $master
      set best_miss $miss
    }
  }
  if { $best eq "" } {
    # No master does better than none: the cell is taken out again.
    $input disconnect
    [$cell findITerm A] disconnect
    [$cell findITerm X] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $input connect $port_net
    puts "eco: $name keeps its arrival, no delay cell does better"
    continue
  }
  replace_cell [get_cells [$cell getName]] $best
  puts [format "eco: %s delayed by %s, miss %.3f ns" $name $best $best_miss]
}
eco_report_means "after the trunk shift" $port_net

for {set round 1} {$round <= 6} {incr round} {
  sta::worst_slack_cmd max
  lassign [tile_insertion slow] earliest latest
  set last 0.0
  foreach {name term} [[odb::dbStringProperty_find $block clock_macro_pins] getValue] {
    if { [[[$block findInst $name] getMaster] getName] eq "vtx_tile" } {
      set last [expr {max($last, [clock_arrival [get_pins $name/$term] max] + $latest)}]
    }
  }
  set groups {}
  foreach pin [eco_clock_pins] {
    set arrival [clock_arrival $pin max]
    set last [expr {max($last, $arrival)}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [$net getName] [list $arrival [$pin instance]]
  }
  set floor [expr {$last - $clock_spread}]
  set added 0
  dict for {net_name members} $groups {
    set first [tcl::mathfunc::min {*}[lmap member $members {lindex $member 0}]]
    set missing [expr {$floor - $first}]
    if { $missing <= 0.05 } {
      continue
    }
    # Room on the group's own paths
    set room $missing
    foreach member $members {
      set instance [lindex $member 1]
      set room [expr {min($room, [eco_pin_slack $instance Q max] - $setup_keep)}]
      foreach term {D SCD} {
        set room [expr {min($room, ([eco_pin_slack $instance $term min] - $hold_keep) / $fast_share)}]
      }
    }
    set cell ""
    foreach {master delay} $delay_cells {
      if { $delay <= $room } {
        set cell $master
        break
      }
    }
    if { $cell eq "" } {
      puts [format "eco: clock leaf %s %.3f ns early, no room on its paths (%.3f ns)" $net_name $missing $room]
      continue
    }
    set driver [[$block findNet $net_name] getFirstOutput]
    set head [expr {[[$driver getMTerm] getName] eq "GCLK" ? [[$driver getInst] findITerm CLK]
                                                            : [[$driver getInst] findITerm A]}]
    lassign [$head getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_clock_delay_[incr ::eco_clock_cells]]
    set output [odb::dbNet_create $block eco_clock_delay_net_$::eco_clock_cells]
    $output setSigType CLOCK
    set parent [$head getNet]
    $head disconnect
    $head connect $output
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco: clock leaf %s %.3f ns early, %s added at its head" $net_name $missing $cell]
    incr added
  }
  puts [format "eco: clock round %d, latest register %.3f ns, floor %.3f ns, %d delay cells" $round $last $floor $added]
  if { $added == 0 } {
    break
  }
}

# The drivers over the edge limit, from the checker's own report with a temporary limit
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text \n] {
  if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
    continue
  }
  # The slew of a net shows at every pin on it: the net's driver is the cell to resize.
  set split [string last / $pin]
  # The report prints instance names as they read; the database keeps their brackets escaped.
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]]
  set iterm [expr {$split < 0 || $inst == "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
  if { $iterm == "NULL" || [set net [$iterm getNet]] == "NULL" || [set driver [$net getFirstOutput]] == "NULL" } {
    puts "eco: $pin has no driving cell, left alone"
    continue
  }
  set inst [[$driver getInst] getName]
  if { [lsearch -exact $drivers $inst] < 0 } {
    lappend drivers $inst
  }
}
set resized 0
set ::eco_buffers 0
foreach name $drivers {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "eco: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if { ![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> function strength] } {
    puts "eco: $name ($master) has no drive strengths, left alone"
    continue
  }
  set bigger ""
  foreach next {2 4 8 16} {
    if { $next > $strength && [[ord::get_db] findMaster ${function}_$next] != "NULL" } {
      set bigger ${function}_$next
      break
    }
  }
  if { $bigger eq "" } {
    # A cell at its function's largest drive gets a buffer beside it for the whole net instead.
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set output [$iterm getNet]
      }
    }
    if { $output eq "" } {
      puts "eco: $name ($master) drives no net, left alone"
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [get_nets [$output getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_buffer_[incr ::eco_buffers]
    puts "eco: $name ($master) at its largest drive, $::env(ECO_BUFFER) added on [$output getName]"
    incr resized
    continue
  }
  replace_cell [get_cells $name] $bigger
  puts "eco: $name $master -> $bigger"
  incr resized
}
puts "eco: $resized of [llength $drivers] drivers over $::env(ECO_MAX_SLEW) ns resized"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SRAM READ DATA
# The SRAM views hold A_DOUT to 64 fF. Every such pin whose load with sign-off's parasitics comes within 10% of the
# limit gets a buffer beside it for its whole net (run p12e: up to 89.6 fF on 38 pins).
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_max_capacitance [expr {0.064 * 0.9}] [lsort -unique [lmap sram $srams { $sram cell }]]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
set ::eco_read_buffers 0
foreach line [split $text \n] {
  if { ![regexp {^(\S+/A_DOUT\S*)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
    continue
  }
  set split [string last / $pin]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]]
  set iterm [expr {$inst == "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "eco: no net on SRAM pin $pin"
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [get_nets [[$iterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_read_buffer_[incr ::eco_read_buffers]
}
puts "eco: $::eco_read_buffers SRAM read data nets buffered"

# SETUP REPAIR
# Paths that miss with sign-off's parasitics, by resizing and pin swaps only, so that no net gains a new load far away
if { $::env(ECO_SETUP_MARGIN) ne "" } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -max_passes 100
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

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
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] == "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: wires of $changed nets removed"
global_route -end_incremental

# ROUTING AND FILL
source $::env(TOP_FLOW_DIR)/detail_route.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
# Rerouted nets can break the antenna rules again (two nets at ratios just over 200 in the first ECO round on run
# p12): diodes and a detailed route, until the checker finds none.
for {set round 1} {$round <= 3} {incr round} {
  if { [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log] == 0 } {
    break
  }
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
}
if { [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] != 0 } {
  error "eco: antenna violations remain after three rounds"
}
filler_placement $::env(FILL_CELLS)

# SUPPLY PINS
# global_connect leaves out cells held with dont_touch, such as the buffers behind the west lock-up latches
# (place.tcl), whose supply pins then stayed on no net (run r06). The hold is lifted while it runs.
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
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if { $unconnected } {
  error "eco: $unconnected supply pins on no net"
}
puts "eco: [llength $held] held cells, every supply pin connected"
check_placement -verbose

# CONSTRAINTS
# The round changes no constraint, so the variant keeps the 5_route.sdc copied from its source. write_sdc once
# stopped here with 'invalid command name "odb"' (first try of the setup repair, run p12), which has not recurred
# since; its cause was not found. The timer's constraints are now written beside the copy and must match it, apart
# from the round's own temporary edge limit.
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.written.sdc
proc eco_sdc_lines { path } {
  set stream [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*(#|$)}]
  close $stream
  return [lsearch -all -inline -not -exact $lines "set_max_transition [format %.4f $::env(ECO_MAX_SLEW)] \[current_design\]"]
}
if { [eco_sdc_lines $::env(RESULTS_DIR)/5_route.sdc] ne [eco_sdc_lines $::env(RESULTS_DIR)/5_route.written.sdc] } {
  error "eco: the timer's constraints differ from 5_route.sdc"
}
puts "eco: the timer's constraints match 5_route.sdc"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
