source [file join [file dirname [info script]] flat_design.tcl]
set label "$::env(CORNER) $::env(MODE)"

# worst paths of the whole design
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# each endpoint's worst path, by where it starts and ends
proc kind {start end} {
  set outside {top port}
  if {$start in $outside && $end in $outside} {
    return top
  } elseif {$start in $outside} {
    return [expr {$start eq "port" ? "port_to_slice" : "into_slice"}]
  } elseif {$end in $outside} {
    return [expr {$end eq "port" ? "slice_to_port" : "out_of_slice"}]
  } elseif {$start eq $end} {
    return inside_slice
  }
  return slice_to_slice
}

# the timer frees the paths it found at its next search, so each side is
# reported before the other is searched
set kinds {top into_slice out_of_slice port_to_slice slice_to_port inside_slice slice_to_slice}
foreach side {max min} {
  foreach kind $kinds {
    set worst($kind) ""
    set count($kind) 0
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack eq "INF"} continue
    set kind [kind [level [get_property $end startpoint]] [level [get_property $end endpoint]]]
    incr count($kind)
    if {$worst($kind) eq "" || $slack < [get_property $worst($kind) slack]} {
      set worst($kind) $end
    }
  }
  foreach kind $kinds {
    set end $worst($kind)
    if {$end eq ""} {
      puts [format "flat: %s %-4s %-14s no paths" $label $side $kind]
      continue
    }
    puts [format "flat: %s %-4s %-14s %6d endpoints, worst %7.1f ps from %s to %s" $label $side $kind \
      $count($kind) [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  foreach kind {into_slice out_of_slice} {
    if {$worst($kind) ne ""} {
      puts "flat: worst $side path $kind"
      sta::report_path_ends [list $worst($kind)]
    }
  }
}

# clock arrival at the registers of each level
set registers [registers]
set top_arrivals [clock_arrivals [dict get $registers top]]
set top_mean [mean $top_arrivals]
puts [format "flat: %s clock at the top's %d registers %.1f to %.1f ps, mean %.1f" $label [llength $top_arrivals] \
  [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] $top_mean]
foreach slice $slices {
  set arrivals [clock_arrivals [dict get $registers $slice]]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "flat: %s clock at %s's %d registers %.1f to %.1f ps, skew %.1f, mean %.1f, %+.1f from the top's" \
    $label $slice [llength $arrivals] $low $high [expr {$high - $low}] [mean $arrivals] [expr {[mean $arrivals] - $top_mean}]]
}

# verdict
set setup [worst_slack -max]
set hold [worst_slack -min]
set result [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "flat-timing: %s setup %.1f ps (tns %.1f) hold %.1f ps (tns %.1f) %s" $label \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min] $result]
