# ECO on the routed block, one mode a session
#
# Times the routed block in the mode ECO_MODE on its extracted wires, at the
# slow corner for setup and the fast one for hold. Where an end misses, it
# repairs setup or hold, legalizes the changed cells, routes again only the
# nets that changed, extracts the wires again
# and times once more. The make rule runs every mode in turn, and runs them
# all again after any change, until one round passes with no change.
#
# Inputs beside the database: ECO_SDC, the mode's constraints; ECO_SPEF,
# the extracted wires of the database, which a repair rewrites; ECO_REPORT,
# the report that each session adds its lines to; ECO_CHANGED, a file that
# a repair creates. An end misses when its slack is below ECO_SETUP_MARGIN
# or ECO_HOLD_MARGIN by more than half the 0.1 ps to which every report
# rounds: a lockup latch that borrows time ends at 0 ps, which the timer
# gives within 0.0001 ps either side.

set corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/repair.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

set resolution 0.05
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# eco_line TEXT: one line of the log and of the stage's report
proc eco_line {text} {
  puts "7_3_eco: $text"
  set out [open $::env(ECO_REPORT) a]
  puts $out $text
  close $out
}

# eco_times LABEL: worst setup and hold slack of the mode, with the ends
# that miss listed in the report; returns {setup hold setup_misses hold_misses}
proc eco_times {label} {
  global mode round setup_margin hold_margin resolution
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_miss [expr {$setup < $setup_margin - $resolution}]
  set hold_miss [expr {$hold < $hold_margin - $resolution}]
  eco_line [format "round %d mode %-8s %-7s setup worst %9.4f ps (aim %s) hold worst %9.4f ps (aim %s)%s" \
    $round $mode $label $setup $setup_margin $hold $hold_margin \
    [expr {$setup_miss || $hold_miss ? " MISS" : ""}]]
  if {$setup_miss} {
    with_output_to_variable ends {
      report_checks -path_delay max -format end -group_path_count 20 -sort_by_slack -digits 2 \
        -slack_max [expr {$setup_margin - $resolution}]
    }
    eco_line $ends
  }
  if {$hold_miss} {
    with_output_to_variable ends {
      report_checks -path_delay min -format end -group_path_count 20 -sort_by_slack -digits 2 \
        -slack_max [expr {$hold_margin - $resolution}]
    }
    eco_line $ends
  }
  return [list $setup $hold $setup_miss $hold_miss]
}

# Time the input on its extracted wires
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
lassign [eco_times before] setup hold setup_miss hold_miss
if {!$setup_miss && !$hold_miss} {
  eco_line "round $round mode $mode: nothing to repair, the database is left as it is"
  exit 0
}

# Record each cell's place and master and each net's pins, to find the nets
# that the repair touches
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set count_before [llength [$block getInsts]]

# Global routes for the incremental update, then the repair on the
# extracted wires. A cell that the repair moves or resizes has its nets
# routed again, as a new one has.
global_route -congestion_report_file $::env(REPORTS_DIR)/7_3_eco_congestion.rpt
global_route -start_incremental
if {$setup_miss} {
  repair_timing -setup -setup_margin $setup_margin
}
# Pad the ends under the aim, with the options that keep the repair off the
# ends that meet it
if {$hold_miss} {
  unset_dont_use [get_lib_cells $::env(HOLD_BUFFERS)]
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS) -max_buffer_percent 20
  set_dont_use [get_lib_cells $::env(HOLD_BUFFERS)]
  place_hold_cells
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_3_eco_congestion.rpt

# Nets whose pins changed, or whose cells moved or changed master, lose
# their wires and are routed again
set touched_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    dict set touched_cells $name 1
  }
}
set touched_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    incr touched_nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
eco_line [format "round %d mode %s: %d cells added, %d cells placed or changed, %d nets routed again" \
  $round $mode [expr {[llength [$block getInsts]] - $count_before}] [dict size $touched_cells] $touched_nets]

set violations $::env(REPORTS_DIR)/7_3_eco_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set markers 0
if {[file exists $violations]} {
  set file [open $violations]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
eco_line "round $round mode $mode: $markers router violations after the ECO route"
if {$markers > 0} {
  error "$markers router violations after the ECO route"
}
global_connect
check_supplies

# Time the result on its new wires; a miss left is for the next round
annotate_routed $::env(ECO_SPEF)
eco_times after
write_db $::env(STAGE_INPUT)
close [open $::env(ECO_CHANGED) w]
