set west_inputs [get_ports {bc_in_* pr_in_* rs_in_* scan_in*}]
set east_outputs [get_ports {bc_out_* pr_out_* rs_out_* scan_out*}]

# DRIVERS AND LOADS
# Every port faces a port buffer of the neighbour tile or of the top. The load is that buffer's input, the 20 um
# channel and the wire to the buffer.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $west_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n scan_en test_mode}]
set_load 0.010 $east_outputs
# The timing views are written without a driver on the clock, because write_timing_model would count it into every
# arc. The top's clock tree ends in a strong buffer at the tile's clock pin.
if { ![info exists ::timing_view] } {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# PORT BUDGETS
# The neighbour's port flop (sg13g2_sdfrbpq_1) and port buffer (sg13g2_buf_2) sit at its edge, across a channel of
# at most 20 um. Its port registers clock within 0.167 ns of the mean arrival at the slow corner and 0.075 ns at the
# fast corner. Slow corner, inputs: 0.167 + clock-to-output 0.28 + buffer 0.13 + channel 0.01 ns, with the 5% late
# derate, is 0.62 ns. Outputs: 0.167 + channel 0.01 + buffer 0.12 + setup 0.36 ns, derated, is 0.69 ns. Both are set
# to 0.7 ns. Fast corner, inputs: clock-to-output 0.12 + buffer 0.05 - 0.075 ns is 0.095 ns. Outputs: buffer 0.05 -
# hold -0.10 - 0.075 ns is 0.075 ns. Both are set to 0. The budgets do not scale with the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# West edge
set_input_delay {*}$outside -max 0.7 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# East edge
set_output_delay {*}$outside -max 0.7 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Reset
# rst_n leaves the top's synchronizer at a clock edge, so its release is timed like data into the retiming register
# (recovery and removal). The top keeps 3.0 ns for its route from the synchronizer along the corridor.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
