# SPEED GRADE
# One layout serves two speed grades, 137.5 MHz (7.27 ns) and 150 MHz (6.666 ns). The functional constraints of the
# two differ in the period alone (specification, Speed grades). Each sign-off configuration gives the period as
# CLK_CORE_PERIOD_NS in its functional mode; the Makefile gives the flow and the project's checks the period that the
# layout is built for, 6.666 ns. A session without it, or with another period, stops here.
if {![info exists ::env(CLK_CORE_PERIOD_NS)]} {
  error "speed grade: CLK_CORE_PERIOD_NS is not set (7.27 or 6.666 ns)"
}
set clk_core_period $::env(CLK_CORE_PERIOD_NS)
if {$clk_core_period ni {7.27 6.666}} {
  error "speed grade: CLK_CORE_PERIOD_NS is $clk_core_period, not one of the grades' periods 7.27 and 6.666 ns"
}
