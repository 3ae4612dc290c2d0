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
if { $resized == 0 } {
  error "eco: nothing to resize"
}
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
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
