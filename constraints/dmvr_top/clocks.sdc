# Top clocks and derates

# Create the core, APB and TAP clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
create_clock -name tck -period 20000.0 [get_ports tck]

# Set the clock margins
set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Limit the slew on the clock trees
# Sign-off holds every register clock pin to 60 ps at the typical corner. A
# clock buffer's output slew is 1.37 to 1.53 times its typical figure at the
# slow corner, so 75 ps at SS keeps the pins under 55 ps at TT.
set_max_transition -clock_path 75.0 [all_clocks]
