set design $::env(RC_DESIGN)
set source $::env(RC_SOURCE)
set out $::env(RC_OUT)
set project [file normalize [file dirname [info script]]/../..]

# LIBRARIES
# The corner takes the flow's name, so that the flow's corner-wise layer RC applies here too.
define_corners slow
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $project/build/flow/top/lib/*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
if { $design eq "vtx_top" } {
  read_liberty $project/build/flow/tile/abstract/vtx_tile_slow.lib
}
read_db $::env(RC_ODB)
set block [ord::get_db_block]

# GLOBAL-ROUTE LENGTHS
# A stored guide covers one run of gcells on one layer, so its long side less its short side is the length of the
# segment between gcell centres that the estimate uses.
set lengths [open $out.guides.tsv w]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  array unset run
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set span [expr {abs([$box dx] - [$box dy])}]
    set layer [[$guide getLayer] getName]
    if { ![info exists run($layer)] } {
      set run($layer) 0
    }
    incr run($layer) $span
  }
  foreach layer [lsort [array names run]] {
    puts $lengths "[$net getName]\t$layer\t[ord::dbu_to_microns $run($layer)]"
  }
}
close $lengths

# PARASITICS
proc load_parasitics { source out } {
  switch $source {
    spef {
      sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RC_SPEF)] 1]
      read_spef $::env(RC_SPEF)
      sta::set_path_divider /
    }
    grt - placement {
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
      if { [info exists ::env(RC_OVERRIDE)] && $::env(RC_OVERRIDE) ne "" } {
        source $::env(RC_OVERRIDE)
      }
      set mode [expr {$source eq "grt" ? "-global_routing" : "-placement"}]
      estimate_parasitics $mode -spef_file $out.spef
    }
    default {
      error "unknown parasitics source $source"
    }
  }
}
load_parasitics $source $out

# CONSTRAINTS
# The SDC asks for the mean clock arrival while it is read, so the parasitics are loaded ahead of it and again after.
if { [info exists ::env(RC_SDC)] && $::env(RC_SDC) ne "" } {
  foreach {name value} {SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE func} {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  cd $project
  source $::env(RC_SDC)
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  load_parasitics $source $out

  # CLOCK NETS
  set clocks [open $out.clock_nets.txt w]
  foreach net [sta::find_all_clk_nets] {
    puts $clocks [$net getName]
  }
  close $clocks

  # ENDPOINT SLACK
  set slacks [open $out.setup.tsv w]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    puts $slacks "[get_full_name [get_property $end endpoint]]\t[format %.5f [get_property $end slack]]"
  }
  close $slacks
  report_worst_slack -max -digits 4
  report_tns -digits 3
}
