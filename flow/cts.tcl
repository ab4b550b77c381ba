# Clock tree

set corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/repair.tcl
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on M5, where the router puts the trunks. The
# platform's figure is that of the thin lower layers, 2.7 times M5's.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Build the tree, with the trunks on a rule of double spacing
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW) -apply_ndr half
report_cts -out_file $::env(REPORTS_DIR)/6_cts_tree.rpt

# Read the constraints again, so that the port budgets count from the
# mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at both
repair_rules
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

repair_hold

detailed_placement
check_placement -verbose

# Hold the result to the stage's rules
global_connect
check_macros
check_supplies
check_grid {VDD VSS}
check_constrained

estimate_parasitics -placement
report_stage 6_cts
report_clock_latencies 6_cts

write_db $::env(RESULTS_DIR)/6_cts.odb
