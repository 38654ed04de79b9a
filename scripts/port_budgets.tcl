source [file join [file dirname [info script]] flat_design.tcl]
set corner $::env(CORNER)
set input_budget $::env(INPUT_BUDGET)
set output_budget $::env(OUTPUT_BUDGET)
set input_hold $::env(INPUT_HOLD)
set output_hold $::env(OUTPUT_HOLD)
set setup_uncertainty $::env(SETUP_UNCERTAINTY)
set hold_uncertainty $::env(HOLD_UNCERTAINTY)
set period [get_property [get_clocks clk] period]

proc group {port} {
  switch -glob -- $port {
    desc_credit - end_retired - drop* { return credit/end/drop }
    desc_* { return desc_* }
    lookup_* { return lookup_* }
    ret_grant* { return ret_grant* }
    list_* { return list_* }
    grid_* { return grid_* }
  }
  return $port
}

# the first cells inside the slice on an input, and its driver of an output
proc inside {pin} {
  if {[get_property $pin direction] eq "input"} {
    return [lmap leaf [get_fanout -from $pin -levels 1 -flat] {
      if {[get_property $leaf direction] ne "input"} continue
      set leaf
    }]
  }
  lmap leaf [get_fanin -to $pin -levels 1 -flat] {
    if {[get_property $leaf direction] ne "output"} continue
    set leaf
  }
}

proc finite {values} {
  lmap value $values { if {![string is double -strict $value]} continue; set value }
}

# the pins under budget: every slice port but the clock and the scan ports;
# slice_id is tied at the top and carries no arrival
proc budgeted {slice} {
  lmap pin [get_pins $slice/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk" || [string match scan_* $port] || [string match slice_id* $port]} continue
    set pin
  }
}

# An input's arrival is taken at the first cells inside the slice and an
# output's required time at the slice's own driver, both of which stand at
# the pin, so the whole boundary net counts on the top's side, as the budget
# split assumes.
set failed 0
set registers [registers]
set top_mean [mean [clock_arrivals [dict get $registers top]]]
foreach slice $slices {
  set loads {}
  set drivers {}
  foreach pin [budgeted $slice] {
    set port [get_property $pin lib_pin_name]
    set leaves [inside $pin]
    if {![llength $leaves]} {
      puts "port-budgets: $corner $slice/$port is unconnected inside the slice"
    } elseif {[get_property $pin direction] eq "input"} {
      dict set loads $port $leaves
    } else {
      dict set drivers $port $leaves
    }
  }

  # the port registers and the mean of their clock arrivals
  set ports {}
  foreach pin [get_fanout -from [concat {*}[dict values $loads]] -endpoints_only -flat] {
    dict set ports [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [concat {*}[dict values $drivers]] -startpoints_only -flat] {
    dict set ports [get_full_name [get_cells -of_objects $pin]] 1
  }
  set clock_pins [lmap pin [dict get $registers $slice] {
    if {![dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} continue
    set pin
  }]
  set arrivals [clock_arrivals $clock_pins]
  set mean [mean $arrivals]
  set all_mean [mean [clock_arrivals [dict get $registers $slice]]]
  puts [format "port-budgets: %s %s %d port registers clocked %.1f to %.1f ps, mean %.1f, %+.1f from all its registers' and %+.1f from the top's" \
    $corner $slice [llength $clock_pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $mean [expr {$mean - $all_mean}] [expr {$mean - $top_mean}]]

  # margins against the budgets, late and early
  dict for {port pins} $loads {
    set late [finite [concat {*}[lmap pin $pins {
      list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
    }]]]
    set early [finite [concat {*}[lmap pin $pins {
      list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
    }]]]
    if {![llength $late] || ![llength $early]} {
      puts "port-budgets: $corner $slice/$port has no arrival"
      set failed 1
      continue
    }
    set late [tcl::mathfunc::max {*}$late]
    set early [tcl::mathfunc::min {*}$early]
    lappend margins($slice) [list late [expr {$mean + $input_budget - $late}] $port]
    lappend margins($slice) [list early [expr {$early - $mean - $input_hold}] $port]
  }
  dict for {port pins} $drivers {
    set required {}
    set held {}
    foreach pin $pins {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_max_$edge]
        if {[string is double -strict $slack]} {
          lappend required [expr {[get_property $pin arrival_max_$edge] + $slack}]
        }
        set slack [get_property $pin slack_min_$edge]
        if {[string is double -strict $slack]} {
          lappend held [expr {[get_property $pin arrival_min_$edge] - $slack}]
        }
      }
    }
    if {![llength $required] || ![llength $held]} {
      puts "port-budgets: $corner $slice/$port has no required time at the top"
      set failed 1
      continue
    }
    set leaves [expr {$mean + $period - $output_budget - $setup_uncertainty}]
    lappend margins($slice) [list late [expr {[tcl::mathfunc::min {*}$required] - $leaves}] $port]
    lappend margins($slice) [list early [expr {$mean + $output_hold + $hold_uncertainty - [tcl::mathfunc::max {*}$held]}] $port]
  }
}

# worst margins by slice and by group of pins
proc worst {entries side} {
  set chosen ""
  foreach entry $entries {
    if {[lindex $entry 0] eq $side && ($chosen eq "" || [lindex $entry 1] < [lindex $chosen 1])} {
      set chosen $entry
    }
  }
  return $chosen
}

foreach slice $slices {
  foreach entry $margins($slice) {
    lappend by_group([group [lindex $entry 2]]) [list {*}$entry $slice]
  }
  lassign [worst $margins($slice) late] -> late late_port
  lassign [worst $margins($slice) early] -> early early_port
  puts [format "port-budgets: %s %s worst late margin %6.1f ps at %s, early %6.1f ps at %s" \
    $corner $slice $late $late_port $early $early_port]
  if {$late < 0 || $early < 0} {
    set failed 1
  }
}
foreach name [lsort [array names by_group]] {
  lassign [worst $by_group($name) late] -> late late_port late_slice
  lassign [worst $by_group($name) early] -> early early_port early_slice
  puts [format "port-budgets: %s %-16s worst late margin %6.1f ps at %s/%s, early %6.1f ps at %s/%s" \
    $corner $name $late $late_slice $late_port $early $early_slice $early_port]
}

# verdict
puts "port-budgets: $corner [expr {$failed ? "FAIL" : "PASS"}]"
