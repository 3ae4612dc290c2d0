source /opt/signoff/sdc.tcl

# CLOCK
source [file join [file dirname [file normalize [info script]]] speed_grade.sdc]
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk_core]

# MODE
# Scan enable low and the reset bypass off, as in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# TILE ROW
# Every tile drives its top pair lane low at its east edge, which its timing view cannot show, so the constant is
# restated here. The next tile's inputs on that lane are then not taken for unconstrained endpoints.
set tiles [get_cells -filter "ref_name == vtx_tile"]
set top_lane [expr {[llength [get_pins -of_objects [lindex $tiles 0] -filter "name =~ pr_out_valid*"]] - 1}]
set lane_pins [list pr_out_valid\[$top_lane\] pr_out_last\[$top_lane\]]
for {set bit [expr {4 * $top_lane}]} {$bit < 4 * $top_lane + 4} {incr bit} {
  lappend lane_pins pr_out_i\[$bit\] pr_out_j\[$bit\]
}
set_case_analysis 0 [get_pins -of_objects $tiles -filter "name =~ [join $lane_pins " || name =~ "]"]

# SCAN BETWEEN TILES
# A tile's scan_out is its lock-up latch, which opens on the falling edge, and it drives only the next tile's
# scan_in. Inside the tile that input reaches only scan data inputs of flip-flops that scan_en selects
# (checks/scan_input_loads.py, make check-scan-inputs), and scan_en is held at 0 above, so no such path is
# functional. The shift mode times it at its own period, and its hold check stays here.
set_false_path -setup -through [get_pins -of_objects $tiles -filter "name =~ scan_out*"] \
  -to [get_pins -of_objects $tiles -filter "name =~ scan_in*"]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 [get_ports {cl_valid cl_data[*] rst_n scan_en test_mode scan_in[*]}]
set_load 0.010 [get_ports cl_almost_full]
set_load 0.025 [get_ports {dec_valid dec_data[*]}]
set_load 0.020 [get_ports {scan_out[*]}]

# DESIGN RULES
# The design limit equals the smallest limit of the standard cells and binds nothing else.
set_max_capacitance 0.3 [current_design]
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for 64 fF, so the read data is held to
# 64 fF here. The limit is set on the SRAM masters, whose only outputs are A_DOUT, because the timer ignores a limit
# on a leaf pin and takes none on an instance. write_sdc leaves it out of the flow's stage files.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_max_capacitance 0.064 [lsort -unique [lmap sram $srams { $sram cell }]]

set outside [at_mean_arrival clk_core]

# CLUSTER FINDER
set_input_delay {*}$outside -max 2.9 [get_ports {cl_valid cl_data[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {cl_valid cl_data[*]}]
set_output_delay {*}$outside -max 2.9 [get_ports cl_almost_full]
set_output_delay {*}$outside -min 0.0 [get_ports cl_almost_full]

# TRIGGER DECISION UNIT
set_output_delay {*}$outside -max 3.3 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dec_valid dec_data[*]}]

# SCAN PORTS
# The chains only shift in test, but the ports still reach flops here, so they get the budgets of their edge neighbours.
set_input_delay {*}$outside -max 2.9 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asserted asynchronously and released through the synchronizer, so its paths are bounded rather than
# clocked. One period keeps the assertion within a cycle of every register that it clears directly.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes care of the release, so the asynchronous input has no hold or removal check.
set_false_path -hold -from [get_ports rst_n]
