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

  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  read_constraints $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
  set_dont_use [get_lib_cells $::env(HOLD_BUFFERS)]

  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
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
