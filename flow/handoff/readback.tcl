source flow/handoff/session.tcl

load_design $::env(HANDOFF_ODB) $::env(HANDOFF_LIBS)

# MODE WITHOUT PORT BUDGETS OR DRIVERS
# The model's arcs count from the clock edge at the clk_core pin, so the SDC's budgets are held back while it is
# read and every port is timed from or to that edge instead. A delay with a reference pin cannot be removed later.
# The SDC's driving cells are held back as well: every port is timed at each edge rate of the view's tables.
drop_port_drivers
rename ::set_input_delay ::set_input_delay_of_sdc
rename ::set_output_delay ::set_output_delay_of_sdc
proc ::set_input_delay { args } {}
proc ::set_output_delay { args } {}
read_mode $::env(HANDOFF_SDC) $::env(HANDOFF_SPEF)
rename ::set_input_delay {}
rename ::set_output_delay {}
rename ::set_input_delay_of_sdc ::set_input_delay
rename ::set_output_delay_of_sdc ::set_output_delay
report_parasitic_annotation

# PORTS TIMED AT THE CLOCK PIN
# Setup and hold of the inputs with the SDC's derates, as the view's constraints hold them; the outputs' delays and
# the clock tree without, as the view's delay arcs hold them (timing_view.tcl).
set_clock_uncertainty 0 [all_clocks]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set clock_ports [get_property $clock sources]
set inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni [lmap source $clock_ports { get_full_name $source }] } {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

proc edge_name { path_end } {
  expr { [[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall" }
}

proc ns { seconds } {
  format %.5f [expr { $seconds * 1e9 }]
}

# INPUTS
# Setup margin is the period less the slack, hold margin the negative hold slack, both from the port's own edge,
# at each pair of edge rates at the clock pin and at the data pins (::view_clock_slews, ::view_data_slews).
foreach clock_slew $::view_clock_slews {
  foreach data_slew $::view_data_slews {
    set_view_edges $clock_slew $data_slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach transition {rise fall} {
        foreach {side check} {max setup min hold} {
          set worst {}
          foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 100000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if { [$path_end is_path_delay] } {
              puts "BOUNDED $name $transition $side [get_full_name [$path_end pin]]"
              continue
            }
            if { ![$path_end is_check] } {
              puts "OTHER $name $transition $side [$path_end check_role] [get_full_name [$path_end pin]]"
              continue
            }
            set edge [edge_name $path_end]
            set slack [$path_end slack]
            set margin [expr { $side eq "max" ? $period * 1e-9 - $slack : -$slack }]
            if { $edge eq "fall" } {
              set margin [expr { $side eq "max" ? $margin - $period * 0.5e-9 : $margin + $period * 0.5e-9 }]
            }
            if { ![dict exists $worst $edge] || $margin > [dict get $worst $edge] } {
              dict set worst $edge $margin
            }
          }
          dict for {edge margin} $worst {
            puts "ARC $check $name $transition $edge $clock_slew $data_slew [ns $margin]"
          }
        }
      }
    }
  }
}

# OUTPUTS
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
# The model holds one delay for each launch edge, which serves both setup and hold at the chip, so the earliest
# arrival is compared with it as well as the latest, at each edge rate of the clock pin. The read-back gives the
# loads of the view's tables (HANDOFF_LOADS), and the measuring session takes the SDC's load alone ("-").
set loads [expr { [info exists ::env(HANDOFF_LOADS)] ? $::env(HANDOFF_LOADS) : "-" }]
foreach load $loads {
  if { $load ne "-" } {
    set_load $load $outputs
    read_parasitics $::env(HANDOFF_SPEF)
  }
  foreach clock_slew $::view_clock_slews {
    set_view_edges $clock_slew "" {}
    foreach port $outputs {
      set name [get_full_name $port]
      foreach transition {rise fall} {
        foreach edge {rise fall} {
          foreach side {max min} {
            set path_ends [find_timing_paths -${edge}_from $clock -${transition}_to $port -path_delay $side \
                             -group_path_count 1 -endpoint_path_count 1]
            foreach path_end $path_ends {
              set delay [$path_end data_arrival_time]
              if { $edge eq "fall" } {
                set delay [expr { $delay - $period * 0.5e-9 }]
              }
              puts "ARC clock_to_output_$side $name $transition $edge $clock_slew $load [ns $delay]"
            }
          }
        }
      }
    }
  }
}

# CLOCK TREE
# Arrival at every register clock pin of this level, macros left out, from an ideal edge at the clock pin
set_view_edges 0 "" {}
set skip [::clock_arrival::macros]
foreach side {min max} {
  foreach edge {rise fall} {
    set found {}
    foreach pin [all_registers -clock_pins] {
      if { [[[$pin instance] cell] name] in $skip } {
        continue
      }
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge $side] {
        lappend found $time
      }
    }
    if { [llength $found] } {
      puts "ARC clock_tree_$side [get_full_name [lindex $clock_ports 0]] $edge - - - [ns [tcl::mathfunc::$side {*}$found]]"
    }
  }
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_CONSTRAINTS)
puts "READBACK DONE"
