# A SPEF, or "estimate" for the placement estimate of a level that is placed but not yet routed
proc read_parasitics { spef } {
  if { $spef eq "estimate" } {
    estimate_parasitics -placement
    return
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

proc load_design { odb libraries } {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb

  # The tree builder escapes the slashes in names under a kept module. Sign-off writes its SPEF with plain names,
  # so the same names are used here before anything is read against them.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if { [regsub -all {\\/} [$object getName] / plain] } {
      $object rename $plain
    }
  }
}

# The mode's SDC on the routed design, with the tree propagated. The SPEF is read before the SDC, because
# at_mean_arrival times the clock tree, and again after it, because the timer keeps each net's reduced model from
# the first arrival and a later set_load would not reach it.
# A placed level without its tree ("estimate") keeps ideal clocks, with the platform's layer RC.
proc read_mode { sdc spef } {
  if { $spef eq "estimate" } {
    set ::clock_tree_built 0
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    source $sdc
    read_parasitics $spef
    return
  }
  set ::clock_tree_built 1
  read_parasitics $spef
  source $sdc
  set_propagated_clock [all_clocks]
  read_parasitics $spef
}

# EDGE RATES OF THE VIEW'S TABLES
# A view's clock-to-output tables are indexed by the edge at the clock pin and the load, and its setup and hold
# constraints by the edges at the clock pin and at the data pin, since at the chip neither edge is the ideal or
# sg13g2_buf_2 edge that the block's own SDC gives: run r10 measured 0.26 ns at an input of the tile fed from the
# neighboring tile, 0.17 ns at tile 0's scan input fed from the west end, and 0.08 ns at the tiles' clock pins, at
# the slow corner. Each list covers those edges at both corners, with room on either side.
set ::view_clock_slews {0.02 0.08 0.2}
set ::view_data_slews {0.02 0.1 0.3 0.8}

# Sets the edge rate at the clock port and at every data input, with no driving cell on either: the SDC's driving
# cells are kept out by drop_port_drivers.
proc set_view_edges { clock_slew data_slew inputs } {
  set clock [lindex [all_clocks] 0]
  set_input_transition $clock_slew [get_ports [lmap source [get_property $clock sources] { get_full_name $source }]]
  if { [llength $inputs] && $data_slew ne "" } {
    set_input_transition $data_slew $inputs
  }
}

# A view measured at set edge rates is measured without the SDC's driving cells, which would set the edges and add
# their own delay. The SDC's other commands are read as written.
proc drop_port_drivers {} {
  set ::timing_view 1
  rename ::set_driving_cell ::set_driving_cell_of_sdc
  proc ::set_driving_cell { args } {}
}
