source flow/handoff/session.tcl

load_design $::env(HANDOFF_ODB) $::env(HANDOFF_LIBS)

# MODE WITHOUT PORT BUDGETS
# The model's arcs count from the clock edge at the clk_core pin, so the SDC's budgets are held back while it is
# read and every port is timed from or to that edge instead. A delay with a reference pin cannot be removed later.
drop_clock_drivers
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

# Delay of the SDC's driving cell at an input, in seconds: the earliest arrival at a gate on the port's net, since
# the port's own vertex arrives at the input delay and the wire to the nearest gate is short
proc driver_delay { port transition side } {
  set found ""
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $load eq "" } {
      continue
    }
    set time [get_property $load arrival_${side}_${transition}]
    if { $time ne "" && $time ne "INF" && $time ne "-INF" && ($found eq "" || $time < $found) } {
      set found $time
    }
  }
  if { $found eq "" } {
    error "no arrival at a gate on input [get_full_name $port]"
  }
  return [expr { $found * 1e-9 }]
}

# INPUTS
# Setup margin is the period less the slack, hold margin the negative hold slack, both from the port's own edge.
# The SDC's driving cell gives each input its edge rate, but its delay is taken out of the margin, since at the chip
# the driving cell's delay is part of the path to the pin (run r03: 0.099 ns on a tile's scan input).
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
      if { [dict size $worst] } {
        set driver [driver_delay $port $transition $side]
      }
      dict for {edge margin} $worst {
        set margin [expr { $side eq "max" ? $margin - $driver : $margin + $driver }]
        puts "ARC $check $name $transition $edge [ns $margin]"
      }
    }
  }
}

# OUTPUTS
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
# The model holds one delay for each launch edge, which serves both setup and hold at the chip, so the earliest
# arrival is compared with it as well as the latest.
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
          puts "ARC clock_to_output_$side $name $transition $edge [ns $delay]"
        }
      }
    }
  }
}

# CLOCK TREE
# Arrival at every register clock pin of this level, macros left out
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
      puts "ARC clock_tree_$side [get_full_name [lindex $clock_ports 0]] $edge - [ns [tcl::mathfunc::$side {*}$found]]"
    }
  }
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_CONSTRAINTS)
puts "READBACK DONE"
