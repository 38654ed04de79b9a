source [file join [file dirname [info script]] flat_design.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set judged $::env(PINS)
set input_budget $::env(INPUT_BUDGET)
set output_budget $::env(OUTPUT_BUDGET)
set input_hold $::env(INPUT_HOLD)
set output_hold $::env(OUTPUT_HOLD)
set setup_uncertainty $::env(SETUP_UNCERTAINTY)
set hold_uncertainty $::env(HOLD_UNCERTAINTY)
set period [get_property [get_clocks clk] period]
if {$judged ni {functional scan}} {
  error "port-budgets: PINS is $judged, not functional or scan"
}
set label [expr {$mode eq "func" ? $corner : "$corner $mode"}]

proc group {port} {
  switch -glob -- $port {
    desc_credit - end_retired - drop* { return credit/end/drop }
    desc_* { return desc_* }
    lookup_* { return lookup_* }
    ret_grant* { return ret_grant* }
    list_* { return list_* }
    grid_* { return grid_* }
    scan_* { return scan_* }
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

# the functional pins: every slice port but the clock and the scan ports;
# slice_id is tied at the top and carries no arrival
proc functional {slice} {
  lmap pin [get_pins $slice/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk" || [string match scan_* $port] || [string match slice_id* $port]} continue
    set pin
  }
}

# the chains' data pins; scan_en is held constant in either mode
proc scan {slice} {
  lmap pin [get_pins $slice/*] {
    set port [get_property $pin lib_pin_name]
    if {![string match scan_in* $port] && ![string match scan_out* $port]} continue
    set pin
  }
}

# the loads of each input and the drivers of each output inside the slice
proc boundary {pins} {
  set found {loads {} drivers {}}
  foreach pin $pins {
    set port [get_property $pin lib_pin_name]
    set leaves [inside $pin]
    if {![llength $leaves]} {
      puts "port-budgets: $::label [get_full_name $pin] is unconnected inside the slice"
    } elseif {[get_property $pin direction] eq "input"} {
      dict set found loads $port $leaves
    } else {
      dict set found drivers $port $leaves
    }
  }
  return $found
}

# the clock pins of the slice's registers that the boundary's inputs reach
# and its outputs come from
proc behind {slice ends} {
  set loads [concat {*}[dict values [dict get $ends loads]]]
  set drivers [concat {*}[dict values [dict get $ends drivers]]]
  set cells {}
  if {[llength $loads]} {
    foreach pin [get_fanout -from $loads -endpoints_only -flat] {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  if {[llength $drivers]} {
    foreach pin [get_fanin -to $drivers -startpoints_only -flat] {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  lmap pin [dict get $::registers $slice] {
    if {![dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} continue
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
  set ports [boundary [functional $slice]]

  # the port registers and the mean of their clock arrivals
  set clock_pins [behind $slice $ports]
  set arrivals [clock_arrivals $clock_pins]
  set mean [mean $arrivals]
  set all_mean [mean [clock_arrivals [dict get $registers $slice]]]
  puts [format "port-budgets: %s %s %d port registers clocked %.1f to %.1f ps, mean %.1f, %+.1f from all its registers' and %+.1f from the top's" \
    $label $slice [llength $clock_pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $mean [expr {$mean - $all_mean}] [expr {$mean - $top_mean}]]

  # The scan pins count from the same mean as the functional pins, so that
  # both modes hold the slice to one reference; the registers at the ends of
  # its chains are too few to set one and are only shown beside it. The
  # functional run judges them too, at the functional budgets, since the
  # chains' links are timed at the functional clock as well.
  set scan_ports [boundary [scan $slice]]
  set chain_arrivals [clock_arrivals [behind $slice $scan_ports]]
  puts [format "port-budgets: %s %s scan pins counted from the mean of its %d functional port registers, %.1f ps; the %d registers behind them are clocked at a mean of %.1f ps, %+.1f from it" \
    $label $slice [llength $clock_pins] $mean [llength $chain_arrivals] [mean $chain_arrivals] \
    [expr {[mean $chain_arrivals] - $mean}]]
  if {$judged eq "scan"} {
    set ports $scan_ports
  } else {
    dict for {side entries} $scan_ports {
      dict for {port pins} $entries {
        dict set ports $side $port $pins
      }
    }
  }
  set loads [dict get $ports loads]
  set drivers [dict get $ports drivers]

  # margins against the budgets, late and early
  dict for {port pins} $loads {
    set late [finite [concat {*}[lmap pin $pins {
      list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
    }]]]
    set early [finite [concat {*}[lmap pin $pins {
      list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
    }]]]
    if {![llength $late] || ![llength $early]} {
      puts "port-budgets: $label $slice/$port has no arrival"
      set failed 1
      continue
    }
    set late [tcl::mathfunc::max {*}$late]
    set early [tcl::mathfunc::min {*}$early]
    lappend margins($slice) [list early [expr {$early - $mean - $input_hold}] $port]

    # A slice's scan input is fed from its top port through the top's wire
    # alone, and the specification's budgets give both levels the same time
    # outside, so the wire belongs to neither budget. Its late side is shown
    # and left to flat timing.
    if {[string match scan_in* $port]} {
      puts [format "port-budgets: %s %s/%s late margin %.1f ps not judged, a feedthrough from the top's scan input port" \
        $label $slice $port [expr {$mean + $input_budget - $late}]]
      continue
    }
    lappend margins($slice) [list late [expr {$mean + $input_budget - $late}] $port]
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
      puts "port-budgets: $label $slice/$port has no required time at the top"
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
    $label $slice $late $late_port $early $early_port]
  if {$late < 0 || $early < 0} {
    set failed 1
  }
}
foreach name [lsort [array names by_group]] {
  lassign [worst $by_group($name) late] -> late late_port late_slice
  lassign [worst $by_group($name) early] -> early early_port early_slice
  puts [format "port-budgets: %s %-16s worst late margin %6.1f ps at %s/%s, early %6.1f ps at %s/%s" \
    $label $name $late $late_slice $late_port $early $early_slice $early_port]
}

# verdict
puts "port-budgets: $label [expr {$failed ? "FAIL" : "PASS"}]"
