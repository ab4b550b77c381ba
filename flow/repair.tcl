# Hold repair in every mode

# repair_hold: repair hold at every loaded corner in the functional mode,
# then in scan shift, where scan_en is live and the short paths from that
# port are timed. The shift constraints are read over the functional ones
# with scan_en freed, and the functional ones are read again at the end.
proc repair_hold {} {
  # Free the hold delay cells that the dont-use list bars for logic. Each
  # register-file input needs about 50 ps of hold, which one of these gives
  # where plain buffers take four or five.
  unset_dont_use [get_lib_cells $::env(HOLD_BUFFERS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

  # Drop the functional clocks before the shift constraints, and with them
  # the exceptions between clocks. Read over them, the functional bound of
  # 943 ps on the APB crossings held scan_en to the pclk flip-flops' scan
  # enables, 4.1 ns short in shift. Where a shift hold end then could not be
  # padded, hold repair handed those ends to setup repair, which added
  # 16,415 buffers at the top.
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  delete_clock -all
  read_constraints $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
  set_dont_use [get_lib_cells $::env(HOLD_BUFFERS)]
  place_hold_cells

  delete_clock -all
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# place_hold_cells: move every hold cell that drives a load further than
# HOLD_CELL_REACH beside the loads that it delays. Hold repair can put its
# cell beside the driver, where the weak delay cell then drives the whole
# wire: on the top of run top-10 an HB2xp67 101 um from its flop gave
# 390 ps of slew at SS against 320 ps. Beside the loads it leaves the wire
# to the driver that carried it before the repair. A chain of hold cells
# moves as one. Detailed placement legalizes the new places.
proc place_hold_cells {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(HOLD_CELL_REACH) * $units)}]
  set halo [expr {round($::env(MACRO_HALO) * $units)}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  set checked 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr checked
    set loads [hold_cell_loads $inst 0]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [inst_center $inst] x y
    set far 0
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
      incr sum_x $load_x
      incr sum_y $load_y
    }
    if {$far <= $reach} {
      continue
    }
    set target_x [expr {$sum_x / [llength $loads]}]
    set target_y [expr {$sum_y / [llength $loads]}]

    # Step out of any block and its halo to the nearest edge
    foreach box $blocks {
      lassign $box x0 y0 x1 y1
      if {$target_x > $x0 && $target_x < $x1 && $target_y > $y0 && $target_y < $y1} {
        set steps [list [list [expr {$target_x - $x0}] $x0 $target_y] [list [expr {$x1 - $target_x}] $x1 $target_y] \
          [list [expr {$target_y - $y0}] $target_x $y0] [list [expr {$y1 - $target_y}] $target_x $y1]]
        lassign [lindex [lsort -integer -index 0 $steps] 0] step target_x target_y
      }
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$target_x - [$master getWidth] / 2}] [expr {$target_y - [$master getHeight] / 2}]
    incr moved
  }
  puts "place_hold_cells: $moved of $checked hold cells moved beside their loads"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# hold_cell_loads INST DEPTH: the places of the pins that a hold cell
# delays, through any hold cells behind it
proc hold_cell_loads {inst depth} {
  set places {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]] && $depth < 16} {
        lappend places {*}[hold_cell_loads $load [expr {$depth + 1}]]
      } else {
        set box [$iterm getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $places
}

# repair_rules ARGS: repair slew, load and fan-out with the test ports free.
# The functional constraints hold scan_en and test_mode at 0, and the timer
# takes no slew on a net that a constant holds, so their trees were left
# out of the repair, while sign-off reads their slew in every mode. The
# constraints of the stage are read again afterwards.
proc repair_rules {args} {
  foreach port $::env(TEST_PORTS) {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  read_constraints $::env(SDC_FILE)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}
