# SCAN CHAINS
# Chain k runs from scan_in[k] through the west end, the RTL's lock-up latch, chain k of every tile and the east end
# to scan_out[k]. The stock chain builder would mix the two ends and leave the tiles out, so scan.py orders the flops
# of each end along its placement and the procedures below make the links.
set block [ord::get_db_block]

proc scan_iterm { name term } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 901 "scan: no instance $name"
  }
  return [$inst findITerm $term]
}

proc scan_attach { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# The net that a pin drives, made if it has none
proc scan_driven { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc scan_enable { flops } {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  foreach flop $flops {
    scan_attach [scan_iterm $flop SCE] $net
  }
}

proc scan_link { from to } {
  set net [scan_driven [scan_iterm $from Q] scan_q_[incr ::scan_nets]]
  scan_attach [scan_iterm $to SCD] $net
}

# The port buffer that the flow put on a port, or NULL
proc scan_port_buffer { net direction } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match "sg13g2_buf_*" [[$inst getMaster] getName]] } {
      continue
    }
    if { $direction == "INPUT" && [$iterm isInputSignal] } {
      return $inst
    }
    if { $direction == "OUTPUT" && [$iterm isOutputSignal] } {
      return $inst
    }
  }
  return "NULL"
}

# The chain starts behind the port's own buffer, so the port keeps its net and its buffer.
proc scan_from_port { port flop } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set buffer [scan_port_buffer [$bterm getNet] INPUT]
  if { $buffer == "NULL" } {
    scan_attach [scan_iterm $flop SCD] [$bterm getNet]
    return
  }
  set net [scan_driven [$buffer findITerm X] scan_port_[incr ::scan_nets]]
  scan_attach [scan_iterm $flop SCD] $net
}

# The last flop drives the port's own buffer, which keeps the port's net.
proc scan_to_port { flop port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [scan_driven [scan_iterm $flop Q] scan_q_[incr ::scan_nets]]
  set buffer [scan_port_buffer [$bterm getNet] OUTPUT]
  if { $buffer == "NULL" } {
    $bterm disconnect
    $bterm connect $net
    return
  }
  scan_attach [$buffer findITerm A] $net
}

# The west end's last flop feeds the lock-up latch's scan_en gate, which the RTL places ahead of tile 0.
proc scan_to_lockup { flop gate } {
  set net [scan_driven [scan_iterm $flop Q] scan_q_[incr ::scan_nets]]
  scan_attach [scan_iterm $gate A] $net
}

# A register kept out of the chains takes its functional data in shift too.
proc scan_hold { flop } {
  set net [[scan_iterm $flop D] getNet]
  if { $net == "NULL" } {
    utl::error FLW 902 "scan: $flop has no data net"
  }
  scan_attach [scan_iterm $flop SCD] $net
}

proc scan_tile { tile next chain } {
  set net [scan_driven [scan_iterm $tile scan_out\[$chain\]] scan_tile_[incr ::scan_nets]]
  scan_attach [scan_iterm $next scan_in\[$chain\]] $net
}

proc scan_from_tile { tile chain flop } {
  set net [scan_driven [scan_iterm $tile scan_out\[$chain\]] scan_tile_[incr ::scan_nets]]
  scan_attach [scan_iterm $flop SCD] $net
}

set ::scan_nets 0
set scan_odb $::env(OBJECTS_DIR)/scan_query.odb
set scan_plan $::env(OBJECTS_DIR)/scan_links.tcl
write_db $scan_odb
puts [exec $::env(OPENROAD_EXE) -python -exit -no_splash $::env(TOP_FLOW_DIR)/scan.py $scan_odb $scan_plan 2>@1]
source $scan_plan

# Nets that the links left with no pins
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
