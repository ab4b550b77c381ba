# Scan chain stitching

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
if {$lockup_master eq "NULL"} {
  error "no lockup latch $::env(SCAN_LOCKUP)"
}

# Keep new cells out of the macros and their halos
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Move a point out of every macro and its halo, then into the core
proc free_spot {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  return [list $x $y]
}

# Add a cell at a point, left for detailed placement to legalize
proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [free_spot $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Add a lockup latch that opens on the low phase of the launching clock,
# and return the net that it drives
set lockups 0
proc lockup {net clock x y {output NULL}} {
  set block [ord::get_db_block]
  set latch [add_cell $::lockup_master scan_lockup_$::lockups $x $y]
  incr ::lockups
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$latch getName]_q]
  }
  [$latch findITerm Q] connect $output
  return $output
}

# Chain flops from a net, with a lockup latch wherever the clock changes.
# Returns the last net and its launching clock, and adds the distance from
# flop to flop to the chain wire.
set chain_wire 0
proc stitch {flops net} {
  set clock [lindex $flops 0 3]
  lassign [lindex $flops 0] inst previous_x previous_y
  foreach flop $flops {
    lassign $flop inst x y flop_clock
    set ::chain_wire [expr {$::chain_wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
    if {$flop_clock ne $clock} {
      set net [lockup $net $clock $x $y]
      set clock $flop_clock
    }
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $net
    remove_unloaded $old
    set net [[$inst findITerm QN] getNet]
  }
  return [list $net $clock]
}

# Remove the buffers and ties that drive a net without a load, back to the
# first cell that has other loads or does other work
set removed 0
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master] && ![string match INV* $master]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr ::removed
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Find the driver of a net behind any buffers and inverters
proc driver_behind_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Free a port's net of the tie that drives it in the RTL
proc release_port {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        error "$name is driven by [$inst getName] ($master), not by a tie"
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr ::removed
      remove_unloaded $input
    }
  }
  return $net
}

# Arrange flops in columns along one axis, each column run in turn up and
# down the other axis, from the low end of the first axis or the high end
proc serpentine {flops along from_high} {
  set across [expr {3 - $along}]
  set sorted [lsort -real -index $along $flops]
  if {$from_high} {
    set sorted [lreverse $sorted]
  }
  set count [llength $sorted]
  set length [expr {abs([lindex $sorted end $along] - [lindex $sorted 0 $along]) + 1.0}]
  set positions [lsort -real -index $across $sorted]
  set width [expr {[lindex $positions end $across] - [lindex $positions 0 $across] + 1.0}]
  set columns [expr {max(1, min($count, round(sqrt($count * $length / $width))))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set slice [lsort -real -index $across [lrange $sorted $first $last]]
    if {$column % 2} {
      set slice [lreverse $slice]
    }
    lappend ordered {*}$slice
  }
  return $ordered
}

# Split flops into compact groups of the given sizes by halving their area
# across its longer side, again and again
proc split_groups {flops sizes} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set half [expr {[llength $sizes] / 2}]
  set first [tcl::mathop::+ {*}[lrange $sizes 0 [expr {$half - 1}]]]
  set by_x [lsort -real -index 1 $flops]
  set by_y [lsort -real -index 2 $flops]
  set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  set sorted [expr {$width >= $height ? $by_x : $by_y}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] [lrange $sizes 0 [expr {$half - 1}]]] \
    [split_groups [lrange $sorted $first end] [lrange $sizes $half end]]]
}

# Collect the scan flops, each with its place and clock
set flops {}
set clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    error "[$inst getName] ($master) is not a rising-edge scan flop"
  }
  if {[driver_behind_buffers [[$inst findITerm SI] getNet]] ne [$inst findITerm QN]} {
    error "the scan input of [$inst getName] does not hold its own flop, so it is stitched already"
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
  dict incr clocks $clock
}
puts "scan flops: [llength $flops], by clock: $clocks"

if {$::env(SCAN_LANE_MAP) eq ""} {

  # Find the clock gate behind a clock pin, or the clock port where no gate
  # stands between them
  proc clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        return [$inst getName]
      }
      if {![string match BUF* $master] && ![string match INV* $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    error "no clock gate or clock port found behind [[$iterm getInst] getName]"
  }

  # Drive a long scan hop from a buffer beside the launching flop, so that
  # the hop's wire loads the buffer and not the flop's functional net.
  # Returns the net that the buffer drives.
  set branch_master [$db findMaster $::env(SCAN_BRANCH_BUFFER)]
  if {$branch_master eq "NULL"} {
    error "no scan branch buffer $::env(SCAN_BRANCH_BUFFER)"
  }
  set branches 0
  proc branch_net {launch} {
    set box [$launch getBBox]
    set buffer [add_cell $::branch_master scan_branch_$::branches [$box xMin] [$box yMin]]
    set branch [odb::dbNet_create [ord::get_db_block] scan_branch_${::branches}_out]
    incr ::branches
    [$buffer findITerm A] connect [[$launch findITerm QN] getNet]
    [$buffer findITerm Y] connect $branch
    return $branch
  }
  set branch_length [expr {round($::env(SCAN_BRANCH_LENGTH) * $units)}]

  # Cut the lane into bands from south to north, one segment each, with
  # lengths within one flop of each other
  set sorted [lsort -real -index 2 $flops]
  set count [llength $sorted]
  set first 0
  set bands {}
  set order_input $::env(RESULTS_DIR)/scan_bands.txt
  set out [open $order_input w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$count / $chain_count + ($chain < $count % $chain_count)}]
    set band [lrange $sorted $first [expr {$first + $length - 1}]]
    incr first $length
    lappend bands $band
    set start [[$block findBTerm scan_in\[$chain\]] getBBox]
    puts $out "band $chain [$start xMin] [$start yMin]"
    set index 0
    foreach flop $band {
      puts $out "flop $chain $index [lindex $flop 1] [lindex $flop 2] [clock_gate [[lindex $flop 0] findITerm CLK]]"
      incr index
    }
  }
  close $out

  # Order each band in tiles of a clock gate's flops. A hop between two
  # gates parts the launch and capture clocks high in the tree and needs
  # hold buffers in shift, while a gate's flops run whole would sweep the
  # ground of the gates among them again.
  set order_output $::env(RESULTS_DIR)/scan_order.txt
  puts [exec python3 scripts/scan_order.py $order_input --out $order_output \
    --tile [expr {round($::env(SCAN_GATE_TILE) * $units)}]]
  set orders [dict create]
  set changes [dict create]
  set file [open $order_output]
  foreach line [split [read $file] "\n"] {
    switch -- [lindex $line 0] {
      order { dict set orders [lindex $line 1] [lrange $line 2 end] }
      changes { dict set changes [lindex $line 1] [lindex $line 2] }
    }
  }
  close $file

  set crossings 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lindex $bands $chain]
    set length [llength $band]
    if {![dict exists $orders $chain] || [llength [dict get $orders $chain]] != $length} {
      error "no complete scan order for band $chain"
    }
    set ordered [lmap index [dict get $orders $chain] {lindex $band $index}]
    incr crossings [dict get $changes $chain]
    lassign [stitch $ordered [[$block findBTerm scan_in\[$chain\]] getNet]] net clock

    # Buffer the hops that are longer than the branch length, the last one
    # to the lockup latch beside the scan output included
    set buffered $branches
    foreach launch [lrange $ordered 0 end-1] capture [lrange $ordered 1 end] {
      if {abs([lindex $launch 1] - [lindex $capture 1]) + abs([lindex $launch 2] - [lindex $capture 2]) > $branch_length} {
        set scan_input [[lindex $capture 0] findITerm SI]
        $scan_input disconnect
        $scan_input connect [branch_net [lindex $launch 0]]
      }
    }
    set port [[$block findBTerm scan_out\[$chain\]] getBBox]
    set last [lindex $ordered end]
    if {abs([lindex $last 1] - [$port xMin]) + abs([lindex $last 2] - [$port yMin]) > $branch_length} {
      set net [branch_net [lindex $last 0]]
    }

    # End the segment in a lockup latch beside its scan output
    lockup $net $clock [$port xMin] [$port yMin] [release_port scan_out\[$chain\]]
    puts "segment $chain: $length flops, [dict get $changes $chain] changes of clock gate, [expr {$branches - $buffered}] hops buffered"
  }
  puts "segments cross from gate to gate $crossings times, and $branches hops over $::env(SCAN_BRANCH_LENGTH) um are buffered"

} else {

  # Read the lengths of the lane segments
  set segments [exec python3 scripts/chain_map.py lengths $::env(SCAN_LANE_MAP)]
  if {[llength $segments] != $chain_count} {
    error "the lane map gives [llength $segments] segments, not $chain_count"
  }

  # Order the lanes up the east column and down the west one, so that every
  # chain ends in the south row next to the scan outputs
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
      set box [$inst getBBox]
      lappend lanes [list $inst [$box xMin] [$box yMin]]
    }
  }
  set west_edge [lindex [lsort -integer -index 1 $lanes] 0 1]
  set east_edge [lindex [lsort -integer -index 1 $lanes] end 1]
  set east_column [lsort -integer -index 2 [lsearch -all -inline -index 1 -exact $lanes $east_edge]]
  set west_column [lsort -integer -decreasing -index 2 [lsearch -all -inline -index 1 -exact $lanes $west_edge]]
  set order {}
  foreach lane [concat $east_column $west_column] {
    lappend order [lindex $lane 0]
  }
  if {[llength $order] != [llength $lanes]} {
    error "the lanes do not stand in two columns"
  }
  set lane_clock [clock_source [[lindex $order 0] findITerm clk]]
  set names {}
  foreach lane $order {
    lappend names [$lane getName]
  }
  puts "lane order: $names, clocked by $lane_clock"

  # Share out the top's flops so that the full chains differ by at most one
  set lane_count [llength $order]
  set total [expr {[llength $flops] + $lane_count * [tcl::mathop::+ {*}$segments]}]
  set shares {}
  foreach segment $segments {
    lappend shares [expr {$total / $chain_count - $lane_count * $segment}]
  }
  set spare [expr {[llength $flops] - [tcl::mathop::+ {*}$shares]}]
  for {set chain 0} {$chain < $spare} {incr chain} {
    lset shares $chain [expr {[lindex $shares $chain] + 1}]
  }

  # Legalize before taking the flops' places. Detailed placement moves some
  # of the control strip's flops by up to 65 um from their global places,
  # and an order made on those would not survive it.
  detailed_placement
  set placed {}
  foreach flop $flops {
    lassign $flop inst x y clock
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
  }
  set flops $placed

  # Give the flops of the other clocks to the first shares, one clock after
  # another, and the lanes' clock's flops to the rest, each clock's split
  # into compact groups. The pclk flops lie among clk flops, and a group
  # that held both would have to be run over twice, once for each clock.
  set clock_order [concat [lsearch -all -inline -not -exact [lsort [dict keys $clocks]] $lane_clock] $lane_clock]
  set room $shares
  set groups [lrepeat $chain_count {}]
  set chain 0
  foreach clock $clock_order {
    set members [lsearch -all -inline -index 3 -exact $flops $clock]
    if {[llength $members] == 0} {
      continue
    }
    set sizes {}
    set left [llength $members]
    for {set next $chain} {$left > 0} {incr next} {
      set size [expr {min($left, [lindex $room $next])}]
      lappend sizes $size
      incr left -$size
    }
    foreach part [split_groups $members $sizes] {
      lset groups $chain [concat [lindex $groups $chain] $part]
      lset room $chain [expr {[lindex $room $chain] - [llength $part]}]
      if {[lindex $room $chain] == 0} {
        incr chain
      }
    }
  }

  # Order one clock's flops of a top share: nearest flop first from the
  # start point, then reverse stretches of the order (2-opt) while that
  # shortens it. The order ends at the finish point if one is given.
  proc order_top_share {members start finish} {
    lassign $start x y
    set remaining $members
    set ordered {}
    while {[llength $remaining] > 0} {
      set best 0
      set best_step -1
      set index 0
      foreach member $remaining {
        set step [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$best_step < 0 || $step < $best_step} {
          set best $index
          set best_step $step
        }
        incr index
      }
      set member [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      lappend ordered $member
      set x [lindex $member 1]
      set y [lindex $member 2]
    }

    # Points 1 to n are the flops, point 0 the start and point n + 1 the
    # finish, which an open order leaves out
    set xs [list [lindex $start 0]]
    set ys [list [lindex $start 1]]
    foreach member $ordered {
      lappend xs [lindex $member 1]
      lappend ys [lindex $member 2]
    }
    set count [llength $ordered]
    set open [expr {[llength $finish] == 0}]
    if {!$open} {
      lappend xs [lindex $finish 0]
      lappend ys [lindex $finish 1]
    }

    # Reverse points i + 1 to j where the edges (i, i + 1) and (j, j + 1)
    # are longer than (i, j) and (i + 1, j + 1)
    set improved 1
    while {$improved} {
      set improved 0
      for {set i 0} {$i < $count - 1} {incr i} {
        set ax [lindex $xs $i]
        set ay [lindex $ys $i]
        for {set j [expr {$i + 2}]} {$j <= $count} {incr j} {
          set bx [lindex $xs [expr {$i + 1}]]
          set by [lindex $ys [expr {$i + 1}]]
          set cx [lindex $xs $j]
          set cy [lindex $ys $j]
          set gain [expr {abs($bx - $ax) + abs($by - $ay) - abs($cx - $ax) - abs($cy - $ay)}]
          if {!$open || $j < $count} {
            set dx [lindex $xs [expr {$j + 1}]]
            set dy [lindex $ys [expr {$j + 1}]]
            set gain [expr {$gain + abs($dx - $cx) + abs($dy - $cy) - abs($dx - $bx) - abs($dy - $by)}]
          }
          if {$gain > 0} {
            set first [expr {$i + 1}]
            set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
            set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
            set ordered [lreplace $ordered $i [expr {$j - 1}] {*}[lreverse [lrange $ordered $i [expr {$j - 1}]]]]
            set improved 1
          }
        }
      }
    }
    return $ordered
  }

  set gate_master [$db findMaster $::env(SCAN_OUTPUT_GATE)]
  if {$gate_master eq "NULL"} {
    error "no scan output gate $::env(SCAN_OUTPUT_GATE)"
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  set ties {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [lindex $groups $chain]

    # Order each clock's flops of the group from the scan input, with the
    # lanes' clock last and ending beside the first lane
    set port [[$block findBTerm scan_in\[$chain\]] getBBox]
    set start [list [$port xMin] [$port yMin]]
    set box [[[lindex $order 0] findITerm scan_in\[$chain\]] getBBox]
    set lane_entry [list [$box xMin] [$box yMin]]
    set share_clocks {}
    foreach clock $clock_order {
      if {[lsearch -index 3 -exact $group $clock] >= 0} {
        lappend share_clocks $clock
      }
    }
    set share {}
    foreach clock $share_clocks {
      set members [lsearch -all -inline -index 3 -exact $group $clock]
      set finish {}
      if {$clock eq [lindex $share_clocks end]} {
        set finish $lane_entry
      }
      set members [order_top_share $members $start $finish]
      lappend share {*}$members
      set start [lrange [lindex $members end] 1 2]
    }
    set wire_before $chain_wire
    lassign [stitch $share [[$block findBTerm scan_in\[$chain\]] getNet]] net clock
    set share_wire [expr {double($chain_wire - $wire_before) / $units}]

    # End the top's share in a lockup latch beside the first lane
    set net [lockup $net $clock {*}$lane_entry]

    # Pass the chain's segment of every lane in turn
    foreach lane $order {
      set lane_input [$lane findITerm scan_in\[$chain\]]
      lappend ties [[$lane_input getNet] getName]
      $lane_input disconnect
      $lane_input connect $net
      set lane_output [$lane findITerm scan_out\[$chain\]]
      set net [$lane_output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$lane getName]_scan_out_$chain]
        $lane_output connect $net
      }
    }

    # Hold scan_out at 0 unless scan_en is set. Outside shift the last lane
    # latch passes whatever its flop holds, which is unknown after reset, so
    # the gate keeps the port known in mission mode.
    set port [[$block findBTerm scan_out\[$chain\]] getBBox]
    set gate [add_cell $gate_master scan_out_gate_$chain [$port xMin] [$port yMin]]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect [release_port scan_out\[$chain\]]
    puts [format "chain %d: %d top flops over %.0f um, then %d segments of %d" $chain [llength $share] $share_wire \
      [llength $order] [lindex $segments $chain]]
  }

  # Remove the ties that held the lanes' scan inputs
  foreach name [lsort -unique $ties] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded $net
    }
  }
}
puts [format "stitched %d chains with %d lockup latches, %.0f um from flop to flop, %d buffers and ties removed" \
  $chain_count $lockups [expr {double($chain_wire) / $units}] $removed]

# Check that scan_en reaches every scan flop through buffers alone
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set depth 0
set widest 0
set enables 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr depth
}
puts "scan_en tree: $buffers buffers in $depth levels, at most $widest loads a net, $enables of [llength $flops] scan enables"
if {$enables != [llength $flops]} {
  error "scan_en reaches [expr {[llength $flops] - $enables}] scan flops through other logic or not at all"
}

write_db $::env(RESULTS_DIR)/5_1_stitch.odb
write_verilog $::env(RESULTS_DIR)/5_1_stitch.v
