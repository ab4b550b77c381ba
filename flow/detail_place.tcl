# Detailed placement

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/repair.tcl
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer every port, so that the level above sees one cell behind each pin.
# The buffering command leaves out the ports that case analysis holds, such
# as scan_en in the functional mode, so those get their buffer one by one.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set buffered 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set name [get_name $port]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_name $net] \
      -buffer_name port_buffer -net_name port_net
    puts "buffered the held port $name"
  }
}

# Repeat the level's spines as planned, where it has them
set spine_script $::env(FLOW_DIR)/$::env(DESIGN)/spine_buffers.tcl
if {[file exists $spine_script]} {
  source $spine_script
}

# Apply the level's own settings of the layout tool, which the database
# keeps for the later stages. They start here, after the chains are
# stitched, so that placement and stitching stay as they were.
if {$::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# Repair slew, load and fan-out, then legalize
estimate_parasitics -placement
repair_rules
detailed_placement
check_placement -verbose

# Hold the result to the stage's rules
global_connect
check_macros
check_supplies
check_grid {VDD VSS}
check_constrained

estimate_parasitics -placement
report_stage 5_2_detail
report_design_area

write_db $::env(RESULTS_DIR)/5_2_detail.odb
write_def $::env(RESULTS_DIR)/5_2_detail.def
write_verilog $::env(RESULTS_DIR)/5_2_detail.v
