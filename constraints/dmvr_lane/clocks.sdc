# Lane clock and derates

# Create the core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Set the clock margins
set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register files
# The register-file macros have one typical view for every corner, so their
# delays get 10% each way in place of the 5% of characterized cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Limit the slew on the clock trees
# Sign-off holds every register clock pin to 60 ps at the typical corner. A
# clock buffer's output slew is 1.37 to 1.53 times its typical figure at the
# slow corner, so 75 ps at SS keeps the pins under 55 ps at TT.
set_max_transition -clock_path 75.0 [all_clocks]
