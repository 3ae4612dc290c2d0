source flow/handoff/session.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_LIBERTY)
set spef $::env(HANDOFF_SPEF)

# DESIGN AT ONE CORNER
# One corner a session: with several corners loaded, every view takes the slow corner's clock-to-output.
load_design $::env(HANDOFF_ODB) $::env(HANDOFF_LIBS)

# MODE
# No driving cell on any port: write_timing_model would count the clock port's into every arc, and the tables below
# are measured at set edge rates instead.
drop_port_drivers
read_mode $::env(HANDOFF_SDC) $spef
report_parasitic_annotation

# MODEL
# The chip applies its own uncertainty and derates to the model's delay arcs, so both are taken out here. It
# applies no derate to the model's setup and hold constraints, so those are replaced by output_tables.py with the
# margins that readback.tcl measures with the SDC's derates on the block's own paths (view.sh). With every arc
# underated, the top's sign-off read setup at the tile inputs up to 0.15 ns and hold up to 0.064 ns kinder than flat
# timing (release 1.0's databases).
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
set_clock_uncertainty 0 [all_clocks]
write_timing_model -library_name ${level}_${mode}_${corner} -cell_name $level $view

# OUTPUT DELAY TABLES
# write_timing_model takes the delay at the port with only the block's own net on it and subtracts the driver's
# delay into that net from every table entry, so a chip that looks the tables up with its own net's capacitance
# gets a delay short by the block's wire. On the tile's east outputs that was up to 0.23 ns at the slow corner.
# The tables are therefore measured here at each of their load points, and at each edge rate of the clock pin
# (::view_clock_slews), and written in by output_tables.py. The load of a point is what the chip puts on the pin;
# output_tables.py adds the pin's own capacitance to the index, since the timer adds it to the load it looks up.
set stream [open $view]
set loads [lsort -real -unique [regexp -all -inline {[0-9]+\.[0-9]+} \
  [join [regexp -all -inline {index_1\s*\("[^"]*"\)} [read $stream]]]]]
close $stream
set clock [lindex [all_clocks] 0]
set half_period [expr { [get_property $clock period] * 0.5e-9 }]
set outputs [all_outputs]
set edges {}
set found {}
set stream [open $::env(HANDOFF_TABLES) w]
foreach clock_slew $::view_clock_slews {
  set_view_edges $clock_slew "" {}
  foreach load $loads {
    set_load $load $outputs
    read_parasitics $spef
    foreach port $outputs {
      set name [get_full_name $port]
      foreach transition {rise fall} {
        foreach edge [expr { [dict exists $edges $name] ? [dict get $edges $name] : {rise fall} }] {
          set path_end [find_timing_paths -${edge}_from $clock -${transition}_to $port -path_delay max]
          if { $path_end eq "" } {
            continue
          }
          set delay [expr { [$path_end data_arrival_time] - ($edge eq "fall" ? $half_period : 0) }]
          puts $stream [format "%s %s %s %s %s %.6f %.6f" $name $transition $edge $clock_slew $load \
            [expr { $delay * 1e9 }] [get_property $port slew_max_$transition]]
          dict lappend found $name $edge
        }
      }
    }
    set edges [dict map {name seen} $found { lsort -unique $seen }]
  }
}

# CLOCK TREE ARCS
# With macros in the design write_timing_model can give a latest arrival below the earliest (the block's views
# read 1.34 and 2.12 ns at the slow corner), so both arcs are set to the arrival range at this level's own
# registers, macros left out. They are scalar, measured from an ideal edge at the clock pin; the timer does not
# time paths through them.
set_view_edges 0 "" {}
set macros [::clock_arrival::macros]
foreach side {min max} {
  foreach edge {rise fall} {
    set times {}
    foreach pin [all_registers -clock_pins] {
      if { [[[$pin instance] cell] name] ni $macros } {
        lappend times {*}[dict values [::clock_arrival::edges [lindex [$pin vertices] 0] $edge $side]]
      }
    }
    puts $stream [format "%s %s tree_%s - - %.6f -" [get_full_name [get_property $clock sources]] $edge $side \
      [expr { [tcl::mathfunc::$side {*}$times] * 1e9 }]]
  }
}

# ASYNCHRONOUS INPUTS
# An input whose every path is bounded by set_max_delay (rst_n of the block in the functional mode) is not timed
# to clk_core, and the setup arc that write_timing_model makes of the bound would time it as if it were. Such
# inputs are listed, and their arcs are taken out of the view.
foreach port [all_inputs] {
  set path_ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint]
  set bounded [lmap path_end $path_ends { $path_end is_path_delay }]
  if { [llength $bounded] && 0 ni $bounded } {
    puts $stream "[get_full_name $port] - asynchronous - - - -"
  }
}
close $stream
puts "wrote the $mode view of $level at the $corner corner"
