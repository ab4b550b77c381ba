# Boundary paths, flat and from the lane's timing view

# Load the level flat, or with the lanes as their timing views
if {$::env(TRACE_VIEW) eq ""} {
  source [file join [file dirname [info script]] load_flat.tcl]
} else {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  read_liberty $::env(TRACE_VIEW)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design $::env(CHECK_TOP)
  read_spef $::env(CHECK_SPEF)
  set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
  set ::env(SIGNOFF_CORNER) $::env(CHECK_CORNER)
  set clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
}

# Report each path with its clock expanded
# A name with a wildcard stands for the lane's pins, the others for one pin
proc trace_pins {name} {
  if {[string first * $name] >= 0} {
    return [get_pins $name]
  }
  return $name
}
foreach {side from to} $::env(TRACE_PATHS) {
  puts "TRACE $side $from -> $to"
  report_checks -path_delay $side -from [trace_pins $from] -to [trace_pins $to] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2
}
puts "TRACE done"
