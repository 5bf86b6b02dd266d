# Witney-DAN scan shift

# clk_core
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# The reset pins drive the flops directly in test mode.
set_case_analysis 1 [get_ports test_mode]

# Crossings and the reset release: one functional clk_core period of the 80 MHz grade
set crossing_bound_ns 12.5

source constraints/witney_dan_io.sdc
