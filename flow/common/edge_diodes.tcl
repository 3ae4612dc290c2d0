# ANTENNA DIODES AT THE TILE EDGES
# The tile's abstract carries no gate area, so neither level's antenna repair sees a net that crosses the tile edge
# as a whole, and a stricter reading of the kit's deck found such nets over the ratio at the tile inputs (run p10).
# A diode is placed beside each gate that a tile input drives, in the tile, and at the top beside each gate that a
# tile drives, then legalized. The top places them before global routing. The tile places them after detailed
# placement and sources this script again before global routing, where only the held nets are collected.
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
set edge_tiles [lsearch -all -inline -not [lmap inst [$edge_block getInsts] {
  expr {[[$inst getMaster] getName] eq "vtx_tile" ? $inst : ""}}] {}]

if { [llength $edge_tiles] == 0 } {
  # Tile: one diode beside each gate on a signal input's net, and the net kept as it is from here on. A diode at the
  # pin itself was legalized 69 um away in the crowded pin band, and the hold repair at global route then put a delay
  # cell between them, on wiring that reached Metal4: the stricter deck read a ratio of 601 at that cell's input in
  # the top's GDS (run r03). Held unchanged, the net keeps its gate beside its diode; later repair buffers behind it.
  set ::edge_input_buffers 0
  set ::edge_held_nets {}
  foreach bterm [$edge_block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || ![edge_signal $net] } {
      continue
    }

    # Diodes from placement
    if { [$net isDoNotTouch] } {
      lappend ::edge_held_nets $net
      continue
    }

    # A scan input reaches its first flop's SCD directly, since the chains are stitched after the ports were
    # buffered. It gets its buffer here, beside the pin, as the held net would keep it from the hold repair that
    # used to put a delay cell there.
    set bare {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && ![regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]] } {
        lappend bare [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if { [llength $bare] } {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set core [$edge_block getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1440)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3780)}]
      # In the detailed placement session every diode and supply connection made since the last estimate leaves
      # the placement parasitics stale, and insert_buffer stops on them (EST-0104).
      estimate_parasitics -placement
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $bare \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name edge_input_buffer_[incr ::edge_input_buffers]
    }

    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      edge_diode $net $x $y
    }
    $net setDoNotTouch 1
    lappend ::edge_held_nets $net
  }

  # The flow's antenna repair stops on a held net (ODB-0373) where it would add a diode or a jumper, which leave the
  # net's gates and buffers as they are. The held nets are released just before it.
  rename repair_antennas repair_antennas_on_held_nets
  proc repair_antennas { args } {
    foreach net $::edge_held_nets {
      $net setDoNotTouch 0
    }
    repair_antennas_on_held_nets {*}$args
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
if { [info exists ::edge_input_buffers] } {
  puts "edge input buffers: $::edge_input_buffers inserted"
}

detailed_placement
global_connect
check_placement -verbose

# Tile: each diode and its gate are held where the legalizer put them. The tree's buffers and the repairs' cells
# are legalized around them, since those legalizations moved diodes and gates of the crowded lanes apart by up to
# 22 um.
if { [info exists ::edge_input_buffers] } {
  foreach net $::edge_held_nets {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        [$iterm getInst] setPlacementStatus FIRM
      }
    }
  }
}
