# CLOCK ARRIVALS
# Used by the tree balancing (cts_balance.tcl) and by make top-clock, with propagated clocks.

# Earliest and latest clock-pin-to-register latency in the tile's view of a corner
proc tile_insertion { corner } {
  set libs [split $::env(ADDITIONAL_[string toupper $corner]_LIBS)]
  set lib [lsearch -inline $libs *vtx_tile_$corner.lib]
  set text [read [set stream [open $lib]]]
  close $stream
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"" $text -> time
    lappend times $time
  }
  return $times
}

proc clock_arrival { pin side } {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set time [[$paths next] arrival]
    if { $found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found) } {
      set found $time
    }
  }
  $paths finish
  return [expr {1e9 * $found}]
}

# Every flip-flop, lock-up latch, SRAM clock pin and tile, a tile by its pin plus the insertion range of its view, at the latest
# (slow) and earliest (fast) arrival
proc report_clock_arrivals {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set macros {}
  foreach {name term} [[odb::dbStringProperty_find $block clock_macro_pins] getValue] {
    lappend macros $name $term
  }
  foreach {corner side} {slow max fast min} {
    lassign [tile_insertion $corner] earliest latest
    set registers {}
    set pins [concat [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == CLK"] \
                     [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_dllrq*"] -filter "name == GATE_N"]]
    foreach pin $pins {
      lappend registers [clock_arrival $pin $side]
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    puts [format "clock: %s, %d flip-flops and latches %.3f to %.3f ns" $corner [llength $registers] $low $high]
    foreach {name term} $macros {
      set arrival [clock_arrival [get_pins $name/$term] $side]
      if { [[[$block findInst $name] getMaster] getName] eq "vtx_tile" } {
        set first [expr {$arrival + $earliest}]
        set last [expr {$arrival + $latest}]
        puts [format "clock: %s, %s pin %.3f ns, its registers %.3f to %.3f ns" $corner $name $arrival $first $last]
      } else {
        set first $arrival
        set last $arrival
        puts [format "clock: %s, %s/%s %.3f ns" $corner $name $term $arrival]
      }
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
    }
    puts [format "clock: %s, all %.3f to %.3f ns, skew %.3f ns" $corner $low $high [expr {$high - $low}]]
  }
}
