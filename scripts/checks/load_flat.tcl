# One level with its lanes, for one mode and corner

# Link the levels from Liberty, with the lanes kept as instances
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(CHECK_TOP)

set lanes {}
if {$::env(CHECK_LANE) ne ""} {
  set lanes [get_cells -filter "ref_name == $::env(CHECK_LANE)"]
  puts "FLAT lanes [llength $lanes]"
  if {[llength $lanes] == 0} {
    error "no instance of $::env(CHECK_LANE) in $::env(CHECK_TOP)"
  }
}

# Read the parasitics, the lane's at each of its instances
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(CHECK_LANE_SPEF)
  }
}

# Record each clock-path slew limit as the constraints set it
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits $args
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Hide the lanes' registers from the port budgets
# The constraints count each port delay from the mean clock arrival at the
# registers once the tree is built. Sign-off times the top with its lanes as
# blocks, so that mean covers the top's own registers alone, and the lanes'
# are left out of all_registers while the constraints are read.
set lane_prefixes [lmap lane $lanes { string cat [get_full_name $lane] / }]
set hide_lane_registers 0
rename all_registers flat_all_registers
proc all_registers {args} {
  set found [flat_all_registers {*}$args]
  if {!$::hide_lane_registers} {
    return $found
  }
  set kept {}
  foreach object $found {
    set name [get_full_name $object]
    set inside 0
    foreach prefix $::lane_prefixes {
      if {[string first $prefix $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $object
    }
  }
  return $kept
}

# Read the mode's constraints
# On a routed netlist the constraints must know that the trees are built.
# Otherwise they count the port delays from the clock's edge at its port,
# ahead of the registers by the insertion delay, which the routed top showed
# as a 0.46 ns hold miss at the window inputs.
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::env(SIGNOFF_CORNER) $::env(CHECK_CORNER)
set clock_tree_built $::env(CHECK_TREE_BUILT)
set hide_lane_registers 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Report where the port budgets start
# Seen to fail on a bad input: with the lanes' registers left in the mean,
# the core clock's budgets started at a register inside u_lane_2.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_virtual] || [llength [get_ports -quiet $name]] == 0} {
    continue
  }
  set budget [at_mean_arrival $name]
  set start [expr {[llength $budget] == 4 ? [get_full_name [lindex $budget 3]] : "the clock's edge"}]
  puts "FLAT reference $name $start"
  foreach prefix $lane_prefixes {
    if {[string first $prefix $start] == 0} {
      error "the port budgets of $name start inside a lane, at $start"
    }
  }
}
set hide_lane_registers 0

# Derate the register files inside the lanes
# The top's constraints never see the macros, which have one typical view
# for every corner, so they get the lane's 10% each way here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Hold each lane's own case analysis of this mode
# Case analysis stops at a register, so the lane's constraints also hold
# registers behind its ports (the BIST select), which the top's cannot reach.
foreach {value pattern} $::env(CHECK_LANE_CASES) {
  foreach lane $lanes {
    set pins [get_pins -quiet "[get_full_name $lane]/$pattern"]
    if {[llength $pins] == 0} {
      error "the lane's case analysis on $pattern matches nothing in [get_full_name $lane]"
    }
    set_case_analysis $value $pins
  }
}

set time_scale [expr {[sta::unit_scale time] / 1e-9}]
