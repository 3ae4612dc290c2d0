# WORST PATH THROUGH EACH TILE EDGE, IN FULL, AT ONE CORNER
# Measurement for the agreement of the tile's views with flat timing (make edge-paths): the session of the flat
# timing check (checks/flat_timing.tcl, same environment) is set up and its boundaries found, and then each
# boundary's worst path is reported with its clock paths expanded, and the edge rates and loads at the tiles' pins
# are listed. flow/closure/edge_table.py reads the reports of the flat and the view sessions side by side.
source checks/flat_timing.tcl

proc leaf_loads { pin } {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"] {
    if { ![get_property $load is_hierarchical] } {
      lappend found $load
    }
  }
  return $found
}

proc leaf_driver { pin } {
  foreach driver [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == output"] {
    if { ![get_property $driver is_hierarchical] } {
      return $driver
    }
  }
  return ""
}

proc slew_of { pin side } {
  set worst ""
  foreach transition {rise fall} {
    set value [get_property $pin slew_${side}_${transition}]
    if { $value ne "" && ($worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)) } {
      set worst $value
    }
  }
  return $worst
}

set side $::env(CHECK_PATH_DELAY)
set index 0
foreach pins $boundaries {
  set key [expr {!$flat && [get_property [lindex $pins 0] direction] eq "input" ? "-to" : "-through"}]
  puts "PATH $index begin"
  report_checks $key $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance input_pin fanout net} -digits 4
  puts "PATH $index end"
  incr index
}

# EDGES AND LOADS AT THE TILES' PINS
# Flat: the edge at each leaf gate that a tile pin feeds (the wire inside the tile included), and the driver's load.
# Views: the edge at the view's pin and the load that the top puts on it.
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    set name [get_full_name $pin]
    if { $flat } {
      if { [get_property $pin direction] eq "input" } {
        foreach load [leaf_loads $pin] {
          puts "EDGE $name input [get_full_name $load] [slew_of $load $side]"
        }
      } else {
        set driver [leaf_driver $pin]
        if { $driver ne "" } {
          puts "EDGE $name output [get_full_name $driver] [slew_of $driver $side]"
        }
      }
    } else {
      puts "EDGE $name [get_property $pin direction] $name [slew_of $pin $side]"
    }
  }
}
puts "EDGE PATHS DONE"
