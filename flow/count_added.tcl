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
  }
  foreach {pattern kind} {
    clkbuf* "clock buffer"
    clkload* "clock dummy load"
    hold* "hold buffer"
    rebuffer* "setup rebuffer"
    split* "setup load split"
    clone* "setup clone"
    load_slew* "slew and load buffer"
    max_cap* "slew and load buffer"
    max_length* "slew and load buffer"
    wire* "slew and load buffer"
    input* "port buffer"
    output* "port buffer"
    port_buffer* "port buffer"
    scan_lockup* "scan lockup latch"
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
      lappend kinds [list "macro pin" $full]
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
    if {$kind in {"scan input" "scan enable" "scan output"}} {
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

# Sort the added cells by kind, stage and mode
set final_stage [lindex $stages end]
set others {}
set rows [dict create]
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
  } elseif {[string match setup* $kind] || $kind eq "slew and load buffer"} {
    set mode func
  } elseif {$kind eq "other"} {
    lappend others "$name ([$master getName])"
  }
  set key [list $kind $mode [dict get $first_stage $name]]
  dict incr rows $key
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
