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

# A timing view is written without a driver on the clock port, which write_timing_model would count into every
# arc. The tile's SDC leaves it out by itself when ::timing_view is set, and the top's is filtered here.
proc drop_clock_drivers {} {
  set ::timing_view 1
  rename ::set_driving_cell ::set_driving_cell_of_sdc
  proc ::set_driving_cell { args } {
    set clocked {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clocked [get_full_name $source]
      }
    }
    set ports [lmap port [get_ports [lindex $args end]] {
      if { [get_full_name $port] in $clocked } { continue }
      set port
    }]
    if { [llength $ports] } {
      set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
    }
  }
}
