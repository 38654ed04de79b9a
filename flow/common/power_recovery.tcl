# power recovery on the global routes
# The clock network, the clock gates and every cell in a port's cone keep
# their cells, since the tree's balance and the port budgets were set with
# them. Hooks run inside a proc, so the floors are global.
global_route -start_incremental
estimate_parasitics -global_routing
set ::setup_floor $::env(RECOVERY_SETUP_FLOOR)
set ::hold_floor $::env(RECOVERY_HOLD_FLOOR)
set ::slew_floor $::env(RECOVERY_SLEW_LIMIT)
set ::kept_out $::env(DONT_USE_CELLS)

proc kept_out {master} {
  foreach pattern $::kept_out {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc lib_cell_exists {master} {
  expr {[llength [get_lib_cells -quiet */$master]] > 0}
}

proc cell_slacks {cell} {
  set setup 1e6
  set hold 1e6
  foreach pin [get_pins -of_objects $cell] {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {$late ne "" && $late < $setup} { set setup $late }
    if {$early ne "" && $early < $hold} { set hold $early }
  }
  list $setup $hold
}

# the cones of the ports, up to their registers, and every other load of a
# net that feeds them: a smaller input there would speed up the port's path
set port_cells [dict create]
set cone [concat [get_fanout -from [all_inputs -no_clocks] -flat -only_cells] [get_fanin -to [all_outputs] -flat -only_cells]]
foreach cell $cone {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell $cone {
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      dict set port_cells [get_full_name [get_cells -of_objects $load]] 1
    }
  }
}

set candidates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} continue
  if {[regexp {^(ICG|TAPCELL|FILLER|DECAP)} $master]} continue
  if {[dict exists $port_cells [get_full_name $cell]]} continue
  set clocked 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} { set clocked 1 }
  }
  if {$clocked} continue
  lappend candidates [list [lindex [cell_slacks $cell] 0] $cell]
}
set candidates [lmap entry [lsort -real -decreasing -index 0 $candidates] {lindex $entry 1}]

# the slowest edge that a cell drives, at its outputs and their loads
proc driven_slew {cell} {
  set worst 0.0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    set pins [list $out]
    foreach net [get_nets -quiet -of_objects $out] {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    foreach pin $pins {
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
      }
    }
  }
  return $worst
}

# one trial change, kept only if both floors still hold and the edges it
# drives stay within the slew floor (or no slower than before, where they
# were already beyond it): a smaller drive slows every load of its net,
# and in a trial without this, an INVx1 left by the recovery on a net of 35
# loads drove them at 450 ps at the slow corner, over the libraries' 320 ps
proc try_master {cell master} {
  if {[kept_out $master] || ![lib_cell_exists $master]} {
    return 0
  }
  set before [get_property $cell ref_name]
  set hold_before [lindex [cell_slacks $cell] 1]
  set slew_before [driven_slew $cell]
  replace_cell $cell $master
  lassign [cell_slacks $cell] setup hold
  set slew [driven_slew $cell]
  if {$setup < $::setup_floor || ($hold < $::hold_floor && $hold < $hold_before)
      || ($slew > $::slew_floor && $slew > $slew_before)} {
    replace_cell $cell $before
    return 0
  }
  return 1
}

# threshold voltage: straight to RVT where the slack allows, else one step
set vt_changes 0
foreach cell $candidates {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} continue
  if {[try_master $cell ${base}_ASAP7_75t_R]} {
    incr vt_changes
  } elseif {$vt eq "SL" && [try_master $cell ${base}_ASAP7_75t_L]} {
    incr vt_changes
  }
}

# drive: the smallest drive of the same cell that meets both floors
proc drive_value {drive} {
  if {[string index $drive 0] eq "p"} {
    return [expr {double("0.[string range $drive 1 end]")}]
  }
  expr {double([string map {p .} $drive])}
}

set drives_by_base [dict create]
foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
  set name [get_name $lib_cell]
  if {[regexp {^(\w+?)x(p\d+|\d+(?:p\d+)?)(f?)(_ASAP7_75t_\w+)$} $name -> base drive fast suffix]} {
    dict lappend drives_by_base $base$fast$suffix [list [drive_value $drive] $name]
  }
}

set size_changes 0
foreach cell $candidates {
  set master [get_property $cell ref_name]
  if {![regexp {^(\w+?)x(p\d+|\d+(?:p\d+)?)(f?)(_ASAP7_75t_\w+)$} $master -> base drive fast suffix]} continue
  set value [drive_value $drive]
  set smaller {}
  foreach entry [lsort -real -index 0 -unique [dict get $drives_by_base $base$fast$suffix]] {
    if {[lindex $entry 0] < $value} { lappend smaller [lindex $entry 1] }
  }
  foreach option $smaller {
    if {[try_master $cell $option]} {
      incr size_changes
      break
    }
  }
}

# the whole design against both floors once more, since a smaller input
# also speeds up its driver's other loads
proc worst_slack_of {delay} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $delay] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set worst_setup [worst_slack_of max]
set worst_hold [worst_slack_of min]
utl::info FLW 51 [format "after power recovery: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]

utl::info FLW 50 [format "power recovery: %d of %d cells to a higher threshold voltage, %d to a smaller drive" \
  $vt_changes [llength $candidates] $size_changes]

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
