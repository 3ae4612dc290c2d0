# WORST SLACK THROUGH EACH TILE EDGE AT ONE CORNER
# The flat design (the tiles' netlists and parasitics under the top), or the top with the tiles' Liberty views.
# One corner a session, with no named corners: with define_corners, read_spef -corner left most of the tiles' nets
# and some of the top's without parasitics, and the clock paths of the fast corner read 0.48 ns short.
# Without CHECK_TILE_NETLIST the tiles enter by the Liberty view among CHECK_LIBS, as the top's sign-off reads them.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
set flat [expr {$::env(CHECK_TILE_NETLIST) ne ""}]
if { $flat } {
  read_verilog $::env(CHECK_TILE_NETLIST)
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design vtx_top

set tiles [get_cells -filter "ref_name == vtx_tile"]
set tiles [lsort -command {apply {{a b} {expr {[regexp -inline {\d+} [get_name $a]] - [regexp -inline {\d+} [get_name $b]]}}}} $tiles]

# PARASITICS
if { $::env(CHECK_TOP_SPEF) ne "" } {
  read_spef $::env(CHECK_TOP_SPEF)
  if { $flat } {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
    }
  }
  report_parasitic_annotation
}

# With a built tree the SDC counts the port budgets from the clock's arrival at the port registers, as sign-off does.
set ::clock_tree_built $::env(CHECK_PROPAGATED)
read_sdc $::env(CHECK_SDC)
if { $::env(CHECK_PROPAGATED) } {
  set_propagated_clock [all_clocks]
}

# SCAN BETWEEN TILES
# The functional SDC drops the setup check from a tile's scan_out to the next tile's scan_in, with -to at the
# scan_in pin, where the path ends at a tile's view. In the flat design that pin is hierarchical, so the same
# exception is given here through the leaf pins that each scan input of tiles 1 onwards drives inside its tile.
if { $flat && [string match *_func.sdc $::env(CHECK_SDC)] } {
  set scan_loads {}
  foreach tile [lrange $tiles 1 end] {
    foreach pin [get_pins -of_objects $tile -filter "name =~ scan_in*"] {
      foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"] {
        if { ![get_property $load is_hierarchical] } {
          lappend scan_loads $load
        }
      }
    }
  }
  if { [llength $scan_loads] == 0 } {
    error "flat timing: no leaf load of the tiles' scan inputs"
  }
  set_false_path -setup -through $scan_loads
}

# BOUNDARIES
# Boundary k is the west edge of tile k, and the last one the east edge of the last tile.
set boundaries {}
foreach tile $tiles {
  lappend boundaries [get_pins -of_objects $tile -filter "direction == input && name != clk_core"]
}
lappend boundaries [get_pins -of_objects [lindex $tiles end] -filter "direction == output"]

# A tile input is a pin on the path in the flat design, and the path's end at a tile's view.
proc worst { check pins } {
  set key [expr {!$::flat && [get_property [lindex $pins 0] direction] eq "input" ? "-to" : "-through"}]
  set paths [find_timing_paths $key $pins -path_delay $check -group_path_count 1 \
               -endpoint_path_count 1 -sort_by_slack]
  set found ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack eq "INF" || $slack eq "" } {
      continue
    }
    if { $found eq "" || $slack < [lindex $found 0] } {
      set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

set index 0
foreach pins $boundaries {
  set check $::env(CHECK_PATH_DELAY)
  set corner $::env(CHECK_CORNER)
  set found [worst $check $pins]
  if { $found eq "" } {
    puts "BOUNDARY $index $check $corner none - -"
  } else {
    puts "BOUNDARY $index $check $corner [format %.4f [lindex $found 0]] [lindex $found 1] [lindex $found 2]"
  }
  incr index
}
# The whole design's worst slack, to compare the session with sign-off's own figure
puts "WORST $::env(CHECK_PATH_DELAY) $::env(CHECK_CORNER) [format %.4f [expr {[sta::worst_slack_cmd $::env(CHECK_PATH_DELAY)] * 1e9}]]"
puts "FLAT TIMING DONE"
