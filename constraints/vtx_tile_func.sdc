# CLOCK
source [file join [file dirname [file normalize [info script]]] speed_grade.sdc]
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]

# MODE
# Functional mode: the scan multiplexers select the functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset reaches the tile through its retiming register.
set_case_analysis 0 [get_ports test_mode]

# PORTS AND VARIATION
source constraints/vtx_tile_shared.sdc
