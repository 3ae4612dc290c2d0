# CLOCK
# The flow copies this file into its results, so the neighbours are named from the project's root.
source constraints/speed_grade.sdc
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]

# MODE
# The reset reaches the tile through its retiming register, as in the functional mode.
set_case_analysis 0 [get_ports test_mode]

# PORTS AND VARIATION
source constraints/vtx_tile_shared.sdc

# SCAN ENABLE
# The sign-off modes hold scan_en by case analysis. Here it is left free so that repair_design buffers its load of
# every scan flop and clock gate, which it skips on a constant net. The control is static in both modes, so its
# paths are not timed. The scan inputs of the flops are timed either way, so hold repair covers the shift paths.
set_false_path -from [get_ports scan_en]
