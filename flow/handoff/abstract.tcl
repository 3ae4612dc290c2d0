source flow/handoff/session.tcl

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_VIEWS)

load_design $::env(HANDOFF_ODB) {}

# LEF
# The antenna figures of the pins are added by antenna_lef.py, since write_abstract_lef writes none.
write_abstract_lef -bloat_occupied_layers $out/$level.abstract.lef

# NETLISTS
# Cells without a signal pin (fill, taps) have no place in a netlist.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { !$signals } {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v
puts "wrote the abstract and netlists of $level, without [join $physical {, }]"
