# LAYER RC
# Fitted to sign-off's extraction of the routed top at the slow corner (run c01). Source it after the platform's
# setRC.tcl in every stage of the top flow that estimates parasitics. The tile flow keeps the platform's values,
# because on the tile's dense logic these values read setup 0.4 ns worse than sign-off (run c01).
# Sign-off's fast extraction carries 0.88/1.12 of the slow corner's capacitance and the same resistance, so the fast
# corner takes the slow capacitance scaled down, which keeps hold repair from counting on wire delay sign-off lacks.
set corners_found 0
foreach {corner scale} {slow 1.0 fast 0.7857} {
  if { [sta::find_scene $corner] eq "NULL" } {
    continue
  }
  incr corners_found

  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -corner $corner -layer Metal2 -resistance 6.76E-04 -capacitance [expr {1.599E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal3 -resistance 6.58E-04 -capacitance [expr {1.971E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal4 -resistance 4.89E-04 -capacitance [expr {2.088E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal5 -resistance 4.42E-04 -capacitance [expr {1.797E-04 * $scale}]

  # Placement estimate, per unit of Steiner length with the vias folded in
  set_wire_rc -corner $corner -signal -resistance 1.889E-03 -capacitance [expr {2.062E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.533E-03 -capacitance [expr {1.819E-04 * $scale}]

  # Cut resistance as sign-off sets it before extraction, ten times the platform's
  set_layer_rc -corner $corner -via Via1 -resistance 2.0E-02
  set_layer_rc -corner $corner -via Via2 -resistance 2.0E-02
  set_layer_rc -corner $corner -via Via3 -resistance 2.0E-02
  set_layer_rc -corner $corner -via Via4 -resistance 2.0E-02
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-03
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-03
}
if { $corners_found == 0 } {
  error "layer_rc: neither the slow nor the fast corner is defined"
}
