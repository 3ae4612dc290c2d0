# EAST END WITH THE ECO'S CELLS
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The ECO's cells green (group 0) and the combiner's other cells magenta (group 3)
set stream [open $::env(IMAGE_CELLS)]
set names [split [string trim [read $stream]] \n]
close $stream
proc pattern { name } {
  return [string map {\\[ * \\] * [ * ] * $ *} $name]
}
set count 0
foreach name $names {
  if { [$block findInst $name] == "NULL" } {
    error "picture: $name is not in the database"
  }
  set added($name) 1
  if { [select -type Inst -name [pattern $name] -highlight 0] } {
    incr count
  }
}
set combiner 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match u_combiner/* $name] && ![info exists added($name)] } {
    if { [select -type Inst -name [pattern $name] -highlight 3] } {
      incr combiner
    }
  }
}
puts "picture: [llength $names] cells of the ECO, $count highlighted, and $combiner other cells of the combiner"
gui::clear_selections

# From the west result SRAM to the east edge
set west [[$block findInst {u_result_store/g_bank\[0\].u_sram/u_macro}] getBBox]
set die [$block getDieArea]
save_image -area [list [ord::dbu_to_microns [expr {[$west xMin] - 20000}]] 0 \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1400 $::env(IMAGE_PREFIX)_eco.png
