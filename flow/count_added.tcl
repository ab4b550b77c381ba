# Cells added after detailed placement

# The stages to compare, the placed one first and the final one last. Make
# runs this script once on each stage's database. Every run but the last
# lists its cells, and the last compares them with its own.
set stages $::env(ADDED_STAGES)
set database $::env(STAGE_INPUT)
set stage [file rootname [file tail $database]]
set list_dir $::env(REPORTS_DIR)/added_cells
if {[lsearch -exact $stages $stage] < 0} {
  error "$database is not one of the stages $stages"
}
# Stop on a missing stage, which make does not rebuild here. A folder
# without 7_1_groute.odb stopped with "no database of stage 7_1_groute".
if {![file exists $database]} {
  error "no database of stage $stage: $database"
}
file mkdir $list_dir
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
puts "count_added: read $stage, [llength [$block getInsts]] instances"

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}
}

# Cells that the stage figures count, without fillers, taps and macros,
# and those whose area they count, with the taps
proc counted {master} {
  expr {[occupied $master] && ![string match TAPCELL* [$master getName]]}
}

proc occupied {master} {
  expr {![$master isBlock] && [$master getType] ne "CORE_SPACER"}
}

# Hardened partitions, whose pins make the lane boundary
set partitions {dmvr_lane}

# Find the parts of the floorplan by query: the lanes' columns and rows
# from their boxes, the control strip from its region. A level without
# lanes has no places.
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set columns [lsort -unique -integer -index 0 [lmap box $lane_boxes {list [lindex $box 0] [lindex $box 2]}]]
set lane_rows [lsort -unique -integer -index 0 [lmap box $lane_boxes {list [lindex $box 1] [lindex $box 3]}]]
set places {}
if {[llength $lane_boxes] > 0} {
  if {[llength $columns] != 2 || [llength $lane_rows] < 2} {
    error "expected two columns of lanes, found [llength $columns] columns and [llength $lane_rows] rows"
  }
  set strip [$block findRegion control_strip]
  if {$strip eq "NULL"} {
    error "no control_strip region in [file tail $database]"
  }
  set strip_top 0
  foreach box [$strip getBoundaries] {
    set strip_top [expr {max($strip_top, [$box yMax])}]
  }

  # Take the widest gap between lane rows as the horizontal spine
  set gaps {}
  foreach lower [lrange $lane_rows 0 end-1] upper [lrange $lane_rows 1 end] {
    lappend gaps [list [lindex $lower 1] [lindex $upper 0]]
  }
  set widest 0
  set spine_gap 0
  for {set index 0} {$index < [llength $gaps]} {incr index} {
    lassign [lindex $gaps $index] bottom top
    if {$top - $bottom > $widest} {
      set widest [expr {$top - $bottom}]
      set spine_gap $index
    }
  }
  set places {"west spine" "central spine" "east spine" "horizontal spine" "channel" "control strip" "north margin" "over a lane"}
  puts [format "count_added: lane columns at x %s um, rows at y %s um, control strip below %.3f um, horizontal spine %.3f um wide" \
    [join [lmap column $columns {format %.3f-%.3f {*}[lmap value $column {expr {double($value) / $units}}]}] ", "] \
    [join [lmap row $lane_rows {format %.3f-%.3f {*}[lmap value $row {expr {double($value) / $units}}]}] ", "] \
    [expr {double($strip_top) / $units}] [expr {double($widest) / $units}]]
}

# place_of INST: the part of the floorplan that holds the cell's centre.
# The vertical spines run the full height above the control strip, so
# their crossings with the horizontal spine count as theirs.
proc place_of {inst} {
  if {[llength $::places] == 0} {
    return -
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [lindex $::columns 0] west_left west_right
  lassign [lindex $::columns 1] east_left east_right
  if {$y < $::strip_top} {
    return "control strip"
  } elseif {$x < $west_left} {
    return "west spine"
  } elseif {$x > $east_right} {
    return "east spine"
  } elseif {$x > $west_right && $x < $east_left} {
    return "central spine"
  } elseif {$y >= [lindex $::lane_rows end 1]} {
    return "north margin"
  }
  for {set index 0} {$index < [llength $::gaps]} {incr index} {
    lassign [lindex $::gaps $index] bottom top
    if {$y >= $bottom && $y < $top} {
      return [expr {$index == $::spine_gap ? "horizontal spine" : "channel"}]
    }
  }
  return "over a lane"
}

# List this stage's cells
set out [open $list_dir/$stage.txt w]
puts $out "database $database [file mtime $database] [file size $database]"
foreach inst [$block getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
puts "count_added: listed $stage in $list_dir/$stage.txt"
if {$stage ne [lindex $stages end]} {
  exit
}

# Read every stage's list, refusing one left from another build
set first_stage {}
foreach name $stages {
  set file [open $list_dir/$name.txt]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  lassign [split [lindex $lines 0] " "] word path mtime size
  if {$word ne "database" || ![file exists $path] || [file mtime $path] != $mtime || [file size $path] != $size} {
    error "the list of $name does not match its database [file dirname $database]/$name.odb"
  }
  set cells($name) [dict create]
  # Split the lines by hand, since the names hold backslashes
  foreach line [lrange $lines 1 end] {
    lassign [split $line " "] cell master
    dict set cells($name) $cell $master
    if {![dict exists $first_stage $cell]} {
      dict set first_stage $cell $name
    }
  }
}
set placed [lindex $stages 0]

# Name the kind of an added cell by its master and the prefix that the
# command which made it gives
proc kind_of {name master} {
  set leaf [lindex [split $name /] end]
  if {[string match FILLER* $master]} {
    return fill
  } elseif {[string match TIE* $master]} {
    return "tie cell"
  }
  foreach {pattern kind} {
    spine_repeater* "spine repeater"
    clkbuf* "clock buffer"
    clkload* "clock dummy load"
    hold* "hold buffer"
    rebuffer* "setup rebuffer"
    split* "setup load split"
    clone* "setup clone"
    remap* "setup remap"
    load_slew* "slew and load buffer"
    max_cap* "slew and load buffer"
    max_length* "slew and load buffer"
    wire* "slew and load buffer"
    input* "port buffer"
    output* "port buffer"
    port_buffer* "port buffer"
    scan_lockup* "scan lockup latch"
    scan_out_gate* "scan output gate"
  } {
    if {[string match $pattern $leaf]} {
      return $kind
    }
  }
  return other
}

# Pins that a net reaches through buffers and inverters, each named by the
# part of the test or function that it serves, as pairs of kind and pin
proc buffer_like {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc sink_kinds {net depth} {
  set kinds {}
  if {$depth > 64} {
    error "buffer chain deeper than 64 at net [$net getName]"
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend kinds [list "scan output" [$bterm getName]]
    } else {
      lappend kinds [list "output port" [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set full "[$inst getName]/$pin"
    if {[$master isBlock]} {
      if {[$master getName] ni $::partitions} {
        lappend kinds [list "macro pin" $full]
      } elseif {[string match scan_in* $pin]} {
        lappend kinds [list "lane scan input" $full]
      } elseif {$pin eq $::env(SCAN_ENABLE)} {
        lappend kinds [list "lane scan enable" $full]
      } else {
        lappend kinds [list "lane input" $full]
      }
    } elseif {[buffer_like $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend kinds {*}[sink_kinds [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {$pin eq "SI" || [string match scan_lockup* [$inst getName]]} {
      lappend kinds [list "scan input" $full]
    } elseif {$pin eq "SE"} {
      lappend kinds [list "scan enable" $full]
    } elseif {[regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]} {
      lappend kinds [list "register data" $full]
    } else {
      lappend kinds [list "logic input" $full]
    }
  }
  return [lsort -unique $kinds]
}

# Give a hold buffer the mode whose paths it pads: shift where it reaches
# only scan inputs, scan enables and scan outputs, func where it reaches none
proc hold_mode {inst} {
  set kinds {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend kinds {*}[sink_kinds [$iterm getNet] 0]
    }
  }
  set scan 0
  set other 0
  foreach pair $kinds {
    lassign $pair kind pin
    dict set ::hold_pins($kind) $pin 1
  }
  foreach kind [lsort -unique [lmap pair $kinds {lindex $pair 0}]] {
    if {$kind in {"scan input" "scan enable" "scan output" "lane scan input" "lane scan enable"}} {
      incr scan
    } else {
      incr other
    }
    incr ::hold_sinks($kind)
  }
  if {$scan + $other == 0} {
    error "hold buffer [$inst getName] drives nothing"
  }
  if {$other == 0} {
    return shift
  } elseif {$scan == 0} {
    return func
  }
  return "func and shift"
}

# Hold buffers that a net reaches through buffers and inverters
proc buffered_holds {net depth} {
  set found {}
  if {$depth > 64} {
    error "buffer chain deeper than 64 at net [$net getName]"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![buffer_like [$inst getMaster]]} {
      continue
    }
    if {[kind_of [$inst getName] [[$inst getMaster] getName]] eq "hold buffer"} {
      lappend found [$inst getName]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[buffered_holds [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# source_of INST: what drives the cell's input, traced back through
# buffers and inverters, as a port's bus, a lane's output bus or the unit
# that holds the driving cell
proc source_of {inst depth} {
  if {$depth > 64} {
    error "buffer chain deeper than 64 ahead of [$inst getName]"
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      break
    }
  }
  if {$net eq "NULL"} {
    return "no input"
  }
  foreach bterm [$net getBTerms] {
    return "port [regsub {\[.*} [$bterm getName] {}]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master isBlock]} {
      return "lane [regsub {\[.*} [[$iterm getMTerm] getName] {}]"
    } elseif {[buffer_like $master]} {
      return [source_of $driver [expr {$depth + 1}]]
    }
    set unit [lindex [split [$driver getName] .] 0]
    return [expr {[string match u_* $unit] ? $unit : "glue logic"}]
  }
  return "undriven"
}

# sequential MASTER: whether the cell ends a timing path
proc sequential {master} {
  regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]
}

# from_lane NET DEPTH: whether the net's fan-in, through logic up to the
# first registers, starts at a lane's output pin
proc from_lane {net depth} {
  if {$depth > 16} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[[$cell getMaster] isBlock]} {
      return [expr {[[$cell getMaster] getName] in $::partitions}]
    } elseif {[sequential [$cell getMaster]]} {
      return 0
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [from_lane [$input getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# to_lane NET DEPTH: whether the net's fan-out, through logic up to the
# first registers, ends at a lane's input pin
proc to_lane {net depth} {
  if {$depth > 16} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[[$cell getMaster] isBlock]} {
      if {[[$cell getMaster] getName] in $::partitions} {
        return 1
      }
      continue
    } elseif {[sequential [$cell getMaster]]} {
      continue
    }
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [to_lane [$output getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# boundary_of INST: whether a hold buffer pads a path into a lane's input
# pins, out of a lane's output pins, or neither, through any logic between
# the buffer and the registers
proc boundary_of {inst} {
  set into 0
  set from 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [to_lane [$iterm getNet] 0]} {
      set into 1
    } elseif {[$iterm isInputSignal] && [from_lane [$iterm getNet] 0]} {
      set from 1
    }
  }
  if {$into && $from} {
    return "lane to lane"
  } elseif {$into} {
    return "into a lane"
  } elseif {$from} {
    return "out of a lane"
  }
  return "inside the level"
}

# Sort the added cells by kind, stage and mode
set final_stage [lindex $stages end]
set others {}
set rows [dict create]
set place_rows [dict create]
set master_rows [dict create]
set source_rows [dict create]
set boundary_rows [dict create]
set hold_paths [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $cells($placed) $name]} {
    continue
  }
  set kind [kind_of $name [$master getName]]
  set mode -
  if {$kind eq "hold buffer"} {
    set mode [hold_mode $inst]
  } elseif {$kind eq "clock buffer" || $kind eq "clock dummy load" || $kind eq "fill"} {
    set mode all
  } elseif {[string match setup* $kind] || $kind eq "slew and load buffer" || $kind eq "spine repeater"} {
    set mode func
  } elseif {$kind eq "other"} {
    lappend others "$name ([$master getName])"
  }
  set key [list $kind $mode [dict get $first_stage $name]]
  dict incr rows $key
  if {$kind ne "fill"} {
    dict incr place_rows [list $kind $mode [place_of $inst]]
    dict incr master_rows [list $kind [$master getName]]
    if {$kind ni {"clock buffer" "clock dummy load" "scan lockup latch"}} {
      dict incr source_rows [list $kind [source_of $inst 0]]
    }
    if {$kind eq "hold buffer"} {
      dict incr boundary_rows [list $mode [boundary_of $inst]]
      set reached {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach pair [sink_kinds [$iterm getNet] 0] {
            lassign $pair sink pin
            if {$sink eq "register data"} {
              set sink [regsub {\\?\[.*} [lindex [split $pin /] 0] {}]
            }
            lappend reached $sink
          }
        }
      }
      dict incr hold_paths [list [source_of $inst 0] [join [lsort -unique $reached] ", "]]
    }
  }
  if {![dict exists $area $key]} {
    dict set area $key 0.0
  }
  dict set area $key [expr {[dict get $area $key] + [master_area $master]}]
}

# Find the cells that repair removed or resized
set removed_count 0
set removed_area 0.0
set resized 0
set threshold_swaps 0
set resized_area 0.0
foreach {name master_name} $cells($placed) {
  set master [$db findMaster $master_name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed_count
    incr removed_by([kind_of $name $master_name])
    set removed_area [expr {$removed_area + [master_area $master]}]
  } elseif {[[$inst getMaster] getName] ne $master_name} {
    incr resized
    set new [$inst getMaster]
    if {[regsub {_ASAP7_75t_\w+$} $master_name {}] eq [regsub {_ASAP7_75t_\w+$} [$new getName] {}]} {
      incr threshold_swaps
    }
    set resized_area [expr {$resized_area + [master_area $new] - [master_area $master]}]
  }
}

# Count each stage's cells as its figures do
set stage_counts {}
foreach name $stages {
  set count 0
  set cell_area 0.0
  foreach {cell master_name} $cells($name) {
    set master [$db findMaster $master_name]
    if {[counted $master]} {
      incr count
    }
    if {[occupied $master]} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  lappend stage_counts $name $count $cell_area
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  }
}

# Write the report
set report $::env(REPORTS_DIR)/added_cells.rpt
set out [open $report w]
puts $out "Cells added after $placed, counted on [file dirname $database]"
puts $out ""
puts $out "Cells by stage, without fillers, taps and macros, and their area with the taps"
puts $out [format "%-12s %8s %10s %8s" stage cells "area um2" util]
foreach {name count cell_area} $stage_counts {
  puts $out [format "%-12s %8d %10.1f %7.1f%%" $name $count $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
puts $out ""
puts $out "Added cells by kind, mode and first stage"
puts $out [format "%-22s %-15s %-12s %7s %9s" kind mode stage cells "area um2"]
set total 0
set total_area 0.0
foreach key [lsort [dict keys $rows]] {
  lassign $key kind mode first
  puts $out [format "%-22s %-15s %-12s %7d %9.1f" $kind $mode $first [dict get $rows $key] [dict get $area $key]]
  if {$kind ne "fill"} {
    incr total [dict get $rows $key]
    set total_area [expr {$total_area + [dict get $area $key]}]
  }
}
puts $out [format "%-22s %-15s %-12s %7d %9.1f" "added without fill" "" "" $total $total_area]
puts $out ""
puts $out "Added cells by kind and mode, all stages"
set by_kind [dict create]
set by_kind_area [dict create]
foreach key [dict keys $rows] {
  set short [lrange $key 0 1]
  dict incr by_kind $short [dict get $rows $key]
  if {![dict exists $by_kind_area $short]} {
    dict set by_kind_area $short 0.0
  }
  dict set by_kind_area $short [expr {[dict get $by_kind_area $short] + [dict get $area $key]}]
}
foreach key [lsort [dict keys $by_kind]] {
  puts $out [format "%-22s %-15s %7d %9.1f" {*}$key [dict get $by_kind $key] [dict get $by_kind_area $key]]
}
if {[llength $places] > 0} {
  puts $out ""
  puts $out "Added cells by kind, mode and place"
  set short {west central east horiz channel strip north lane}
  puts $out [format "%-22s %-15s %s" kind mode [join [lmap name $short {format %7s $name}] " "]]
  set kinds [lsort -unique [lmap key [dict keys $place_rows] {lrange $key 0 1}]]
  foreach pair $kinds {
    set counts {}
    foreach place $places {
      set key [list {*}$pair $place]
      lappend counts [format %7d [expr {[dict exists $place_rows $key] ? [dict get $place_rows $key] : 0}]]
    }
    puts $out [format "%-22s %-15s %s" {*}$pair [join $counts " "]]
  }
  set unplaced [lsearch -all -inline -index 2 [dict keys $place_rows] -]
  if {[llength $unplaced] > 0} {
    error "added cells without a place: $unplaced"
  }
}
puts $out ""
puts $out "Hold buffers by mode and lane boundary"
puts $out [format "%-15s %-15s %7s" mode boundary buffers]
foreach key [lsort [dict keys $boundary_rows]] {
  puts $out [format "%-15s %-15s %7d" {*}$key [dict get $boundary_rows $key]]
}
puts $out ""
puts $out "Hold buffers by what drives them and what they reach"
puts $out [format "%-34s %-40s %7s" "driven from" "reaches (registers by name)" buffers]
foreach key [lsort [dict keys $hold_paths]] {
  puts $out [format "%-34s %-40s %7d" {*}$key [dict get $hold_paths $key]]
}
puts $out ""
puts $out "Added buffers by kind and what drives them"
puts $out [format "%-22s %-34s %7s" kind "driven from" cells]
foreach key [lsort [dict keys $source_rows]] {
  puts $out [format "%-22s %-34s %7d" {*}$key [dict get $source_rows $key]]
}
puts $out ""
puts $out "Added cells by kind and master"
puts $out [format "%-22s %-24s %7s" kind master cells]
foreach key [lsort [dict keys $master_rows]] {
  puts $out [format "%-22s %-24s %7d" {*}$key [dict get $master_rows $key]]
}
puts $out ""
puts $out "Pins that the hold buffers reach"
puts $out [format "%-22s %7s %7s" kind buffers pins]
foreach kind [lsort [array names hold_sinks]] {
  puts $out [format "%-22s %7d %7d" $kind $hold_sinks($kind) [dict size $hold_pins($kind)]]
}
puts $out ""

# Count the hold buffers behind the input ports, by port name
set port_holds [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set port [regsub {\[\d+\]$} [$bterm getName] {}]
  foreach name [buffered_holds $net 0] {
    if {![dict exists $port_holds $name]} {
      dict set port_holds $name $port
    }
  }
}
puts $out "Hold buffers behind input ports: [dict size $port_holds]"
set by_port [dict create]
foreach port [dict values $port_holds] {
  dict incr by_port $port
}
foreach port [lsort [dict keys $by_port]] {
  puts $out [format "  %-20s %7d" $port [dict get $by_port $port]]
}
puts $out ""
puts $out "Cells of $placed removed or resized by $final_stage"
puts $out [format "removed %d cells, %.1f um2" $removed_count $removed_area]
foreach kind [lsort [array names removed_by]] {
  puts $out [format "  %-20s %7d" $kind $removed_by($kind)]
}
puts $out [format "resized %d cells, %d of them to another threshold alone, %+.1f um2" $resized $threshold_swaps $resized_area]
puts $out ""
puts $out "Added cells of no known kind: [llength $others]"
foreach other [lrange $others 0 19] {
  puts $out "  $other"
}
close $out
puts "count_added: wrote $report"
