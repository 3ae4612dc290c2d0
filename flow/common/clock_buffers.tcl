# TREE BUFFERS
# CTS_ARGS replaces every other flag of the tree builder, so a buffer list given anywhere else is dropped without a
# message and the tree is built of sg13g2_buf_16 alone. Every buffer that the builder made must come from the list
# and root buffer in CTS_ARGS.
set cts_args $::env(CTS_ARGS)
set list_index [lsearch -exact $cts_args -buf_list]
set root_index [lsearch -exact $cts_args -root_buf]
if { $list_index < 0 || $root_index < 0 } {
  error "clock buffers: CTS_ARGS has no -buf_list or -root_buf"
}
set tree_masters [concat [lindex $cts_args [expr {$list_index + 1}]] [lindex $cts_args [expr {$root_index + 1}]]]

set tree_cells 0
set wrong_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^(clkbuf|delaybuf)_} [$inst getName]] } {
    continue
  }
  incr tree_cells
  if { [lsearch -exact $tree_masters [[$inst getMaster] getName]] < 0 } {
    lappend wrong_cells "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if { $tree_cells == 0 } {
  error "clock buffers: no buffer of the tree builder found"
}
if { [llength $wrong_cells] } {
  error "clock buffers: [llength $wrong_cells] of $tree_cells tree buffers are not in CTS_ARGS ($tree_masters),\
    for example [lrange $wrong_cells 0 2]"
}
puts "clock buffers: $tree_cells tree buffers, all of $tree_masters"
