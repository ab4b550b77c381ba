# Slew at every pin of the clock trees

source [file join [file dirname [info script]] load_flat.tcl]

if {[llength $clock_slew_limits] == 0} {
  error "the constraints of this mode set no clock-path slew limit"
}

# Find the limit of each clock, the tightest where several apply
set limits {}
foreach call $clock_slew_limits {
  set words [lsearch -all -inline -not -exact $call -clock_path]
  set words [lsearch -all -inline -not -regexp $words {^-(rise|fall)$}]
  lassign $words value objects
  foreach clock [get_clocks $objects] {
    set name [get_full_name $clock]
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}
dict for {name value} $limits {
  puts [format "SLEW limit %s %.4f" $name [expr {$value * $time_scale}]]
}

# Compare the slew of every leaf pin on a clock network with its clocks' limits
# A lane's clock pin at the top is read at the loads inside the lane, which
# share its net.
set pins [get_pins -hierarchical -filter "is_clock == 1 && is_hierarchical == 0" *]
puts "SLEW pins [llength $pins]"
if {[llength $pins] == 0} {
  error "no clock pin found"
}
set over 0
set worst_margin ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    if {![dict exists $limits $name]} {
      continue
    }
    set margin [expr {([dict get $limits $name] - $slew) * $time_scale}]
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
      set worst_pin "[get_full_name $pin] ($name)"
    }
    if {$margin < 0} {
      incr over
      if {$over <= 20} {
        puts [format "SLEW over %s %s %.4f ns, limit %.4f" [get_full_name $pin] $name \
          [expr {$slew * $time_scale}] [expr {[dict get $limits $name] * $time_scale}]]
      }
    }
  }
}
if {$worst_margin eq ""} {
  error "no clock pin carries a clock with a slew limit"
}
puts [format "SLEW worst_margin %.4f %s" $worst_margin $worst_pin]
puts "SLEW over_count $over"
puts "SLEW done"
