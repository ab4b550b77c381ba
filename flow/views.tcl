# Timing view of the routed block at one corner

# Load one corner alone. With several loaded, every view takes the slow
# corner's clock-to-output, which would hide hold misses at the level above.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/checks.tcl

# Leave out the input drivers, whose delay would enter every arc of the view
set views_without_drivers 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Give the extracted wires to the timer before the view is written
# Extraction alone leaves the timer on pin loads only. Views written so left
# out the wires of the clock tree and of every boundary path: clock to output
# read 235 ps in place of 469 at SS, and the level above missed setup and
# hold by 31 and 11 ps in flat timing while passing on the views.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RESULTS_DIR)/view_$corner.spef
read_spef $::env(RESULTS_DIR)/view_$corner.spef
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(RESULTS_DIR)/$::env(DESIGN)_$corner.lib
