# Setup paths by class: for each class, the endpoints that miss, their total negative slack, and the worst path with
# its logic depth, its buffers and its clock term. The clock term is the timer's clk_skew: launch clock arrival less
# capture arrival, plus the setup uncertainty, less reconvergence credit, so that a positive figure costs setup.
# Run in openroad:
#   PC_LEVEL      vtx_tile or vtx_top
#   PC_ODB        a database: a routed one with PC_SPEF (sign-off's extraction), or a synthesized one (ideal clocks)
#   PC_SPEF       optional: the slow corner's SPEF; without it the clocks stay ideal, nets have no wire and no
#                 buffer, and each path shows its logic depth and its fanout loads alone
#   PC_LIBS       the slow corner's Liberty files, the standard cells' first
#   PC_SDC        the functional SDC, read with CLK_CORE_PERIOD_NS from the environment
#   PC_OUT        the table to write (tab-separated)
#   PC_WINDOW     optional: the endpoints read are those with slack below this, in ns (default 1.0)
# A path falls into the first class whose pattern matches "STARTPOINT > ENDPOINT". A path that matches none stops
# the script, so that no failing path goes uncounted.
foreach var {PC_LEVEL PC_ODB PC_LIBS PC_SDC PC_OUT} {
  if {![info exists ::env($var)]} { error "path_classes: $var is not set" }
}
set level $::env(PC_LEVEL)

# CLASSES
# name, then a pattern on "STARTPOINT > ENDPOINT". Ports have no hierarchy in their names.
# Paths from the reset synchronizers come first. A synthesized netlist drives thousands of pins from them without a
# buffer, which the layout's trees mend, so there they are left out.
set classes(vtx_tile) {
  {reset}               {^u_reset_sync/}
  {port paths}          {^[^/]+ > |> [^/]+$}
  {cluster file read}   {^u_(lanes/pair|cluster_file)[^>]* > u_geometry/}
  {pair geometry}       { > u_geometry/}
  {vertex product}      { > u_product/}
  {normalize}           { > u_normalize/}
  {square root}         { > u_isqrt/}
  {scale}               { > u_scale/}
  {lanes and cluster file} { > u_(lanes|cluster_file|reset_sync)/}
}
set classes(vtx_top) {
  {reset}               {^u_(reset_sync|west_reset|east_reset)/}
  {SRAM read}           {u_sram/u_macro/[^>]* > }
  {broadcast}           { > g_tile\[0\]\.u_tile/bc_in_}
  {tile edges}          {g_tile\[[0-9]\]\.u_tile/[^/]* > | > g_tile\[[0-9]\]\.u_tile/[^/]*$}
  {intake write queue}  { > u_intake/g_queue}
  {intake}              { > u_intake/}
  {scheduler and cluster store} { > u_(scheduler|cluster_store)/}
  {result packer and store} { > u_(record_fifo|result_packer|result_store)/}
  {combiner}            { > u_combiner/}
  {port paths}          {^[^/]+ > |> [^/]+$}
  {scan}                { > (g_west_lockup|g_tile\[[0-9]\]\.u_lockup)}
}
if {![info exists classes($level)]} { error "path_classes: no classes for $level" }

foreach lib $::env(PC_LIBS) { read_liberty $lib }
read_db $::env(PC_ODB)
set routed [expr {[info exists ::env(PC_SPEF)] && $::env(PC_SPEF) ne ""}]
if {$routed} { set spef [file normalize $::env(PC_SPEF)] }

# PARASITICS
# The tree builder escapes the slashes in the names of the gated clocks' buffers and nets
# (clkbuf_0_u_scale\/stage_clk\[1\]), and sign-off extracts a copy of the layout in which they are plain. They are
# renamed here too, or the SPEF misses these nets and the gated trees time without their wires.
if {$routed} {
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
  }
}

# Sign-off's SPEF names its own hierarchy divider. The reader only warns about names that it cannot find, and a
# net that it found with a load that it did not is partly annotated, so the script stops on any such net.
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "path_classes: cannot read report_parasitic_annotation: $text"
  }
  if {$partial > 0} { error "path_classes: $partial nets are partly annotated from $spef" }
}

# The SPEF is read before the SDC, so that at_mean_arrival picks its reference register from the routed tree's
# latencies, and again after it, because the SDC's arrival requests keep the nets' reduced models from before the
# port loads.
if {$routed} { read_parasitics $spef }

# CONSTRAINTS
# The SDCs name their neighbours from the project's root.
cd [file join [file dirname [file normalize [info script]]] .. ..]
set ::clock_tree_built $routed
read_sdc $::env(PC_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$routed} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  read_parasitics $spef
} else {
  # Unbuffered, the reset synchronizers' paths would hide every other path into the same registers.
  set synchronizers [get_cells -quiet {u_reset_sync/* u_west_reset/* u_east_reset/*}]
  if {[llength $synchronizers]} { set_false_path -from $synchronizers }
}

proc is_buffer {inst} {
  set cell [[sta::sta_to_db_inst $inst] getMaster]
  return [regexp {^sg13g2_(buf|inv|dly)} [$cell getName]]
}

# Logic depth, buffers and their delay along one path, read from the timer's report of it: the line of each cell's
# output pin carries that cell's delay. The launching register is not counted in the depth.
proc walk {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set depth 0
  set buffers 0
  set buffer_delay 0.0
  set launched 0
  set read 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} break
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time name cell]} continue
    incr read
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [sta::pin_direction $pin] ne "output"} continue
    if {!$launched} { set launched 1; continue }
    if {[regexp {^sg13g2_(buf|inv|dly)} $cell]} {
      incr buffers
      set buffer_delay [expr {$buffer_delay + $delay}]
    } else {
      incr depth
    }
  }
  if {$read == 0} { error "path_classes: no line of the path report was read" }
  return [list $depth $buffers $buffer_delay]
}

set ns 1e9
set window [expr {[info exists ::env(PC_WINDOW)] ? $::env(PC_WINDOW) : 1.0}]
foreach {name pattern} $classes($level) {
  set count($name) 0
  set total($name) 0.0
}
set unclassified {}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window -sort_by_slack]
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [$path_end pin]]
  set key "$start > $end"
  set found ""
  foreach {name pattern} $classes($level) {
    if {[regexp $pattern $key]} { set found $name; break }
  }
  if {$found eq ""} { lappend unclassified $key; continue }
  set slack [expr {[$path_end slack] * $ns}]
  if {$slack < 0} {
    incr count($found)
    set total($found) [expr {$total($found) + $slack}]
  }
  if {![info exists worst($found)]} {
    lassign [walk $path_end] depth buffers buffer_delay
    set worst($found) [list [format %.3f $slack] $depth $buffers [format %.3f $buffer_delay] \
      [format %.3f [expr {[$path_end clk_skew] * $ns}]] $start $end]
  }
}
if {[llength $unclassified]} {
  puts "path_classes: FAIL, [llength $unclassified] paths in no class, the first: [lindex $unclassified 0]"
  exit 1
}

set out [open $::env(PC_OUT) w]
puts $out [join {class failing tns_ns worst_ns depth buffers buffer_ns clock_ns startpoint endpoint} \t]
foreach {name pattern} $classes($level) {
  if {[info exists worst($name)]} {
    puts $out [join [concat [list $name $count($name) [format %.3f $total($name)]] $worst($name)] \t]
  } else {
    puts $out [join [list $name 0 0.000 "-" "-" "-" "-" "-" "none within $window ns" "-"] \t]
  }
}
close $out
puts "path_classes: [llength $ends] endpoints within $window ns, table in $::env(PC_OUT)"
