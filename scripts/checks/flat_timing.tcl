# Flat timing of the top with its lanes

source [file join [file dirname [info script]] load_flat.tcl]

# Report the worst path of one side, slack in ns
proc report_side {side label args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts "FLAT $label none"
    return
  }
  set path [lindex $paths 0]
  puts [format "FLAT %s %.4f %s -> %s" $label [expr {[get_property $path slack] * $::time_scale}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Count the loaded nets without parasitics
# A lane's parasitics that match no name in its instance leave its nets
# unannotated, which would time them as ideal wires.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set drivers 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr drivers
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    lappend loaded $name
  }
}
puts "FLAT unannotated [llength $loaded] of $drivers [lrange $loaded 0 2]"

report_side max setup
report_side min hold

# Report the worst setup past the latches
# A latch that borrows time has a slack of zero at its D pin, which would
# hide the worst flop or port behind the lockup latches.
set latches [dict create]
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}
set past_latches none
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_property $path endpoint]
  set cells [get_cells -quiet -of_objects $endpoint]
  if {[llength $cells] == 0 || ![dict exists $latches [get_full_name $cells]]} {
    set past_latches [format "%.4f %s -> %s" [expr {[get_property $path slack] * $time_scale}] \
      [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
    break
  }
}
puts "FLAT setup_past_latches $past_latches"

# Report the worst setup at the register files' input pins
set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile_*"] \
  -filter "direction == input"]
if {[llength $macro_inputs] == 0} {
  puts "FLAT setup_at_macros none"
} else {
  report_side max setup_at_macros -to $macro_inputs
}
puts [format "FLAT setup_tns %.4f" [expr {[total_negative_slack -max] * $time_scale}]]
puts [format "FLAT hold_tns %.4f" [expr {[total_negative_slack -min] * $time_scale}]]

# Report both sides into and out of each lane
foreach lane $lanes {
  set name [get_full_name $lane]
  report_side min "hold_into/$name" -through [get_pins $name/* -filter "direction == input"]
  report_side min "hold_out_of/$name" -through [get_pins $name/* -filter "direction == output"]
  report_side max "setup_into/$name" -through [get_pins $name/* -filter "direction == input"]
  report_side max "setup_out_of/$name" -through [get_pins $name/* -filter "direction == output"]
}
puts "FLAT done"
