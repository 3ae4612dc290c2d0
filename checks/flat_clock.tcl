# CLOCK ARRIVALS OF THE FLAT DESIGN AT ONE CORNER
# The top's netlist with every tile's netlist under it and each tile's parasitics read onto its instance, the
# libraries of one corner only, propagated clocks. Writes one line a register clock pin to CHECK_ARRIVALS:
#   pin cell kind edge latency_ns
# kind is edge or level (all_registers -edge_triggered or -level_sensitive), edge is the clock edge that triggers
# it (rise or fall of clk_core, through any inversion), latency_ns that edge's arrival at the pin less the edge's
# time at the clock port, at CHECK_SIDE (max: the latest paths, min: the earliest).
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design vtx_top

set tiles [get_cells -filter "ref_name == vtx_tile"]
foreach tile $tiles {
  puts "TILE [get_full_name $tile]"
}

# PARASITICS
read_spef $::env(CHECK_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
}

read_sdc $::env(CHECK_SDC)
set clock [sta::find_clock clk_core]
if { $clock eq "NULL" || $clock eq "" } {
  error "the SDC defines no clock clk_core"
}
set_propagated_clock [all_clocks]
sta::find_timing 1

# ARRIVALS
set side $::env(CHECK_SIDE)
set level_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set level_pins [get_full_name $pin] 1
}
set marks {rise ^ fall v}
set stream [open $::env(CHECK_ARRIVALS) w]
set count 0
foreach edge {rise fall} {
  set edge_time [$clock time $edge]
  foreach pin [all_registers -${edge}_clock clk_core -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    # The edge can reach the pin as a rise or, through an inversion, as a fall.
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        set pattern {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)}
        if { ![regexp $pattern [$path tag] -> source mark propagation] } {
          continue
        }
        if { $source ne "clk_core" || $mark ne [dict get $marks $edge] } {
          continue
        }
        if { $propagation ne "prop" } {
          error "the clock at [get_full_name $pin] is not propagated"
        }
        set time [expr {[$path arrival] - $edge_time}]
        if { $found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found) } {
          set found $time
        }
      }
      $paths finish
    }
    if { $found eq "" } {
      set found none
    } else {
      set found [format %.4f [expr {1e9 * $found}]]
    }
    set name [get_full_name $pin]
    set kind [expr {[dict exists $level_pins $name] ? "level" : "edge"}]
    puts $stream "$name [get_property [get_cells -of_objects $pin] ref_name] $kind $edge $found"
    incr count
  }
}
close $stream
puts "REGISTER CLOCK PINS $count OF [llength [all_registers -clock_pins]]"
puts "FLAT CLOCK DONE"
