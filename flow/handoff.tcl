# Hand-off views of the routed block

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)

# Load one corner alone. With several loaded, a fast view would take the
# slow corner's delays. The netlists and constraints are written at SS.
if {$step eq "corner"} {
  set corner $::env(HANDOFF_CORNER)
} else {
  set corner slow
}
set label [dict get {slow SS typical TT fast FF} $corner]
set corners [list $corner]
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/checks.tcl
set ::clock_tree_built 1

# figures: worst setup and hold slack and setup TNS of the loaded mode, in ps
proc figures {} {
  return [format "setup %.2f hold %.2f tns %.2f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

if {$step eq "corner"} {
  # Leave out the input drivers, whose delay would enter every arc of the
  # view. The lane's port budget drops them itself. The top's budget names
  # its driver in every case, so the command is skipped while it is read.
  set views_without_drivers 1
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints $::env(SDC_FILE)
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]

  # Extract the routed wires and give them to the timer through the SPEF.
  # The kit has one set of extraction rules, so the SPEF of every corner
  # holds the same parasitics.
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $out/spef/${design}_$label.spef
  read_spef $out/spef/${design}_$label.spef

  write_timing_model -library_name ${design}_$label -cell_name $design $out/lib/${design}_$label.lib
  puts "handoff: wrote the $label view and SPEF of $design"
}

if {$step eq "netlist"} {
  # Find the physical cells (fill, tap and decap), which have no signal pin
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        continue
      }
      set supplies_only 1
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set supplies_only 0
        }
      }
      if {$supplies_only} {
        lappend physical [$master getName]
      }
    }
  }
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} {
      dict incr placed $name
    }
  }
  puts "handoff: physical cells [dict get $placed]"

  # Write the netlist without them for simulation and timing, and with them
  # and the supplies for layout comparison
  write_verilog -remove_cells $physical $out/netlist/$design.v
  write_verilog -include_pwr_gnd $out/netlist/${design}_physical.v
  puts "handoff: wrote the netlists of $design"
}

if {$step eq "mode"} {
  # Read the wires before the mode, as sign-off does, so that the port
  # budgets take their reference pins from the routed tree
  read_spef $out/spef/${design}_$label.spef
  read_constraints $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  set mode $::env(HANDOFF_MODE)
  write_sdc $out/sdc/${design}_$mode.sdc
  set written [figures]
  set report [open $::env(REPORTS_DIR)/handoff_${mode}_figures.txt w]
  puts $report $written
  close $report
  puts "handoff: wrote the $mode constraints of $design, $written"
}

if {$step eq "check"} {
  # Time the written constraints again in a fresh session, which must give
  # the figures of the sources. Seen to fail on a bad input: the lane's
  # resolved func file without its two set_case_analysis lines printed FAIL
  # with setup -569.46 ps against 36.35 ps from the sources.
  read_spef $out/spef/${design}_$label.spef
  set mode $::env(HANDOFF_MODE)
  read_constraints $out/sdc/${design}_$mode.sdc
  check_constrained
  set report [open $::env(REPORTS_DIR)/handoff_${mode}_figures.txt r]
  set expected [string trim [read $report]]
  close $report
  set found [figures]
  if {$found ne $expected} {
    puts "FAIL $mode constraints of $design: $found from the written file, $expected from the sources"
    error "the written $mode constraints time $design differently from their sources"
  }
  puts "PASS $mode constraints of $design time as their sources, $found"
}
