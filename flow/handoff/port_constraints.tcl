source flow/handoff/session.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)

load_design $::env(HANDOFF_ODB) $::env(HANDOFF_LIBS)
read_mode $sdc $::env(HANDOFF_SPEF)

# CONSTRAINTS AS THE TIMER HOLDS THEM
set written [file rootname $::env(HANDOFF_PORT_SDC)].written.sdc
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set text [read $stream]
close $stream
regsub -all {\\\n\s*} $text " " text
set lines [split $text \n]

# PORT BUDGETS FROM THE CLOCK PIN
# The SDC counts each budget from a register near the mean clock arrival. Here that register's arrival at this
# corner, late for -max and early for -min, is added to the budget, so the delay counts from the clock edge at
# the block's clk_core pin. Lines that name pins, cells or nets inside the block are left out.
proc arrival { pin side } {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [dict values [::clock_arrival::edges $vertex rise $side]]
  if { ![llength $times] } {
    error "no clock arrival at the reference pin $pin"
  }
  return [tcl::mathfunc::$side {*}$times]
}

report_worst_slack -max
set kept {}
set references {}
foreach line $lines {
  if { [regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
          -> command delay before pin after] } {
    set side [expr { [string match "*-min*" "$before $after"] ? "min" : "max" }]
    set reference [expr { [arrival $pin $side] * 1e9 }]
    dict set references $pin $side [format %.4f $reference]
    lappend kept "$command [format %.4f [expr { $delay + $reference }]] $before $after"
  } elseif { [regexp {get_pins|get_cells|get_nets} $line] } {
    continue
  } elseif { [regexp {^#} $line] || $line eq "" } {
    continue
  } else {
    lappend kept $line
  }
}

set stream [open $::env(HANDOFF_PORT_SDC) w]
puts $stream "# Written by flow/handoff/port_constraints.tcl from $sdc, $mode mode, at the $corner corner\n"
puts $stream "# Port delays count from the clock edge at the clk_core pin. Each includes the clock arrival at\n# the register nearest the mean arrival, from which the budgets of $sdc count:"
dict for {pin sides} $references {
  dict for {side value} $sides {
    puts $stream "#   $pin, $side: $value ns"
  }
}
puts $stream [join $kept \n]
close $stream
file delete $written
puts "wrote the $mode constraints of $level at the $corner corner"
