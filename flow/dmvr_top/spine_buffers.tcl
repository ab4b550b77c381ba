# Spine repeaters

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set repeater_cell $::env(SPINE_REPEATER)
set pitch [expr {round($::env(SPINE_PITCH) * $units)}]
set halo [expr {round(($::env(MACRO_HALO) + 1) * $units)}]

# Find the lanes' columns and the horizontal spine from the lane boxes
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dmvr_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set columns [lsort -unique -integer -index 0 [lmap box $lane_boxes {list [lindex $box 0] [lindex $box 2]}]]
set lane_rows [lsort -unique -integer -index 0 [lmap box $lane_boxes {list [lindex $box 1] [lindex $box 3]}]]
if {[llength $columns] != 2 || [llength $lane_rows] != 4} {
  error "expected two columns of four lanes, found [llength $columns] columns and [llength $lane_rows] rows"
}
lassign [lindex $columns 0] west_left west_right
lassign [lindex $columns 1] east_left east_right
set spine_bottom [lindex $lane_rows 1 1]
set spine_top [lindex $lane_rows 2 0]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# spine_of X: the vertical spine that holds x (0 west, 1 central, 2 east),
# with the lanes' edge pins in the spine that they face, or -1 inside a
# column
proc spine_of {x} {
  set edge [expr {$::units / 2}]
  if {$x <= $::west_left + $edge} {
    return 0
  } elseif {$x >= $::west_right - $edge && $x <= $::east_left + $edge} {
    return 1
  } elseif {$x >= $::east_right - $edge} {
    return 2
  }
  return -1
}

# route_of FROM TO: the corners of the way through the spines. A run that
# stays in one vertical spine goes along it and then into the pin, and
# any other runs along the horizontal spine.
proc route_of {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set spine [spine_of $x1]
  if {$spine >= 0 && $spine == [spine_of $x2]} {
    return [list $from [list $x1 $y2] $to]
  }
  set y $::spine_middle
  if {$y1 >= $::spine_bottom && $y1 <= $::spine_top} {
    set y $y1
  }
  return [list $from [list $x1 $y] [list $x2 $y] $to]
}

proc route_length {route} {
  set length 0
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    incr length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

# point_along ROUTE DISTANCE: the point that far along the route
proc point_along {route distance} {
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $step} {
      if {$step == 0} {
        return $a
      }
      return [list [expr {$x1 + ($x2 - $x1) * $distance / $step}] [expr {$y1 + ($y2 - $y1) * $distance / $step}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $route end]
}

# off_lanes POINT: the point moved out of a lane and its halo, sideways
# into the spine beside it
proc off_lanes {point} {
  lassign $point x y
  foreach box $::lane_boxes {
    lassign $box left bottom right top
    if {$x > $left - $::halo && $x < $right + $::halo && $y > $bottom - $::halo && $y < $top + $::halo} {
      set x [expr {$x - $left < $right - $x ? $left - $::halo : $right + $::halo}]
    }
  }
  return [list $x $y]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins -quiet [string map {"\\" "\\\\"} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# plan_net NET FROM REACH: give the loads that lie more than REACH away
# a repeater one pitch along their way, one for the loads whose ways meet
# there, and go on from each repeater
proc plan_net {net from reach} {
  set steps {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set route [route_of $from [pin_point $iterm]]
    if {[route_length $route] > $reach} {
      lappend steps [list [point_along $route $::pitch] $iterm]
    }
  }
  set groups {}
  foreach step $steps {
    lassign $step point iterm
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed members
      if {abs([lindex $seed 0] - [lindex $point 0]) + abs([lindex $seed 1] - [lindex $point 1]) < $::pitch / 4} {
        lset groups $index 1 [concat $members [list $iterm]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $point [list $iterm]]
    }
  }
  # A repeater takes only the loads that it brings at least half a pitch
  # nearer. One moved out of a lane can fall back beside the last one, and
  # the same loads would then be repeated without end.
  foreach group $groups {
    lassign $group point members
    set place [off_lanes $point]
    set nearer {}
    foreach iterm $members {
      set pin [pin_point $iterm]
      if {[route_length [route_of $place $pin]] + $::pitch / 2 <= [route_length [route_of $from $pin]]} {
        lappend nearer $iterm
      } else {
        incr ::left_to_repair
      }
    }
    if {[llength $nearer] > 0} {
      plan_net [repeat $nearer $place] $place [expr {1.25 * $::pitch}]
    }
  }
}

# repeat LOADS PLACE: a repeater at the place that drives the loads, and
# its output net
proc repeat {loads place} {
  set pins [lmap iterm $loads {sta_pin $iterm}]
  set repeater [insert_buffer -buffer_cell $::repeater_cell -load_pins $pins \
    -location [lmap value $place {expr {double($value) / $::units}}] \
    -buffer_name spine_repeater -net_name spine_net]
  incr ::repeaters
  set inst [$::block findInst [get_full_name $repeater]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "repeater [$inst getName] has no output net"
}

# start_net NET FROM: a net that runs further than half a pitch starts
# with a repeater beside its driver, because the registers, the inverters
# of synthesis and the lanes' own port buffers are too weak for such a
# run. Loads within a tenth of a pitch stay on the driver.
proc start_net {net from} {
  set far {}
  set longest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set length [route_length [route_of $from [pin_point $iterm]]]
    set longest [expr {max($longest, $length)}]
    if {$length > $::pitch / 10} {
      lappend far $iterm
    }
  }
  if {$longest <= $::pitch / 2 || [llength $far] == 0} {
    return
  }
  set place [off_lanes $from]
  plan_net [repeat $far $place] $place [expr {1.25 * $::pitch}]
}

# driver_point NET: where the net's driver stands, a cell's output or a
# lane's output pin
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  return {}
}

# Find the spine nets from the data flow: into the branch registers, from
# the branch registers into the lanes, from the lanes' result pins into
# the pair merge, and from the pair registers to the east-edge merge. The
# buffers that timed global placement put on them are taken out first.
proc spine_roots {} {
  set roots {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^(win_|org_|res_)} $pin]} {
          dict set roots [$net getName] 1
        }
      } elseif {[string match u_input_spine.branch_* $name] && $pin eq "D"} {
        dict set roots [$net getName] 1
      } elseif {[string match u_result_merge.pair_* $name] && [$iterm isOutputSignal]} {
        dict set roots [$net getName] 1
        # Follow the register's output through the inverter that
        # synthesis put behind its QN
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && [string match INV* [[$cell getMaster] getName]]} {
            foreach output [$cell getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                dict set roots [[$output getNet] getName] 1
              }
            }
          }
        }
      }
    }
  }
  return [dict keys $roots]
}

# placed_buffers NET DEPTH: the buffers of global placement that the net
# feeds, through one another
proc placed_buffers {net depth} {
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match rebuffer* [$inst getName]]} {
      lappend found [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[placed_buffers [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Walk up from each root through the placement buffers to the net that
# the spine's own cell drives
proc spine_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "buffer chain deeper than 32 ahead of [$net getName]"
}

# Take out the buffers of timed global placement on the spine nets
set sources [lsort -unique [lmap name [spine_roots] {[spine_source [$block findNet $name]] getName}]]
set removed [lsort -unique [concat {*}[lmap name $sources {placed_buffers [$block findNet $name] 0}]]]
puts "spine_buffers: [llength $sources] spine nets, [llength $removed] placement buffers on them"

# Check that every name matched before the removal, because an empty or
# unmatched argument makes remove_buffers take out every buffer
if {[llength $removed] > 0} {
  set cells [get_cells [lmap name $removed {string map {"\\" "\\\\"} $name}]]
  if {[llength $cells] != [llength $removed]} {
    error "matched [llength $cells] of the [llength $removed] placement buffers on the spine nets"
  }
  remove_buffers $cells
}

# Repeat every spine net along its way at the pitch
set repeaters 0
set left_to_repair 0
set planned 0
foreach name [lsort -unique [spine_roots]] {
  set net [$block findNet $name]
  set from [driver_point $net]
  if {$from ne ""} {
    incr planned
    start_net $net $from
  }
}
puts "spine_buffers: $repeaters repeaters of $repeater_cell every [expr {double($pitch) / $units}] um on $planned spine nets,\
  $left_to_repair loads left to repair"
