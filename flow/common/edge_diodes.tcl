# ANTENNA DIODES AT THE TILE EDGES
# The tile's abstract carries no gate area, so neither level's antenna repair sees a net that crosses the tile edge
# as a whole, and a stricter reading of the kit's deck found such nets over the ratio at the tile inputs (run p10).
# A diode is placed before global routing, in the tile beside each input pin and at the top beside each gate that a
# tile drives, then legalized.
proc edge_diode { net x y } {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] edge_diode_[incr ::edge_diodes]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

proc edge_signal { net } {
  return [expr {$net != "NULL" && [$net getSigType] eq "SIGNAL"}]
}

set ::edge_diodes 0
set edge_block [ord::get_db_block]
set edge_core [$edge_block getCoreArea]
set edge_tiles [lsearch -all -inline -not [lmap inst [$edge_block getInsts] {
  expr {[[$inst getMaster] getName] eq "vtx_tile" ? $inst : ""}}] {}]

if { [llength $edge_tiles] == 0 } {
  # Tile: one diode a signal input, at its pin, inside the core
  foreach bterm [$edge_block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || ![edge_signal [$bterm getNet]] } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$edge_core xMin]), [$edge_core xMax] - 1440)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$edge_core yMin]), [$edge_core yMax] - 3780)}]
    edge_diode [$bterm getNet] $x $y
  }
} else {
  # Top: one diode beside each cell input that a tile output drives
  foreach tile $edge_tiles {
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || ![edge_signal $net] } {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { ![$load isInputSignal] || [[$inst getMaster] isBlock] } {
          continue
        }
        lassign [$inst getLocation] x y
        edge_diode $net $x $y
      }
    }
  }
}
puts "edge diodes: $::edge_diodes placed"

detailed_placement
global_connect
check_placement -verbose
