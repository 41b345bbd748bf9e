# RTE clock

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and wires for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros twice as much, because they have only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
