source $::env(TOP_FLOW_DIR)/../../constraints/vtx_top_func.sdc

# TEST CONTROLS
# The flow times both modes in one session, so scan_en and test_mode are left free here, where the sign-off modes
# hold them by case analysis. Shift paths then get hold repair with the functional ones. Both controls come in
# at the north edge, and their trees to every scan flop, clock gate and tile must fit in what 2.0 ns leaves.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
# test_mode selects the raw reset in place of the synchronized one. It is static in both modes, and its path
# through the reset multiplexers to every register's reset pin is a recovery check that the functional mode holds
# at 0 by case analysis, so it is not timed here.
set_false_path -from [get_ports test_mode]

# SCAN INPUTS
# The shift mode gives scan_in a minimum input delay of 0.0 ns against the functional mode's 0.1 ns. The flow takes
# the shift mode's, since its hold repair would otherwise stop 0.1 ns short on the first stage of each chain (run
# r10: +0.014 ns at sign-off, scan_in[1] into u_intake/word_payload[28]).
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
