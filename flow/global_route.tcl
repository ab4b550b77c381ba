# Global routing

set corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/repair.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route signals on M2 and up, and the clock trunks on M5 and M6. M1 serves
# only to reach the cells' pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

# Stop on any overflow, with the congestion map written for the reason, so
# that a stage that writes its database has none
set congestion $::env(REPORTS_DIR)/7_1_congestion.rpt
global_route -congestion_report_file $congestion -verbose

# Repair timing on the routed estimate and route the changes
estimate_parasitics -global_routing
global_route -start_incremental
repair_rules -slew_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

# The kit has no antenna rules, so this must find nothing
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_1_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}
puts "PASS no antenna violation on the global routes"

global_connect
check_supplies
estimate_parasitics -global_routing
report_stage 7_1_groute
add_figure 7_1_groute overflow 0
report_clock_latencies 7_1_groute

write_guides $::env(RESULTS_DIR)/7_1_groute.guide
write_db $::env(RESULTS_DIR)/7_1_groute.odb
