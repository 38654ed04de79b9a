set block [ord::get_db_block]

# leaves of a clock's tree: nets reached from its root through buffers and an
# even number of inverters, with register clock pins among their loads
proc tree_leaves {net inverted} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[tree_leaves $output [expr {$inverted ^ [string match INV* $master]}]]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr registers
    }
  }
  if {$registers > 0 && !$inverted} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  [$driver getInst] getLocation
}

# Each memory gets a clock buffer of its own beside its clock pins, driven
# from the net two levels above the leaf nearest to it. Hung on a leaf, a
# memory 60 um from the leaf's driver was clocked up to 100 ps late; one level
# above, still 35 ps after the registers, and with the memories' 50 ps hold
# time their inputs took 1,600 hold buffers.
set dbu [$block getDbUnitsPerMicron]
set pins_by_macro [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend pins_by_macro $inst_name [list $pin_name $net_name]
}

dict for {inst_name pins} $pins_by_macro {
  set inst [$block findInst $inst_name]
  set first [$inst findITerm [lindex $pins 0 0]]
  set pin_box [$first getBBox]
  set net_name [lindex $pins 0 1]

  set nearest ""
  set nearest_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name] 0] {
    set location [driver_location $leaf]
    if {$location eq ""} continue
    lassign $location x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the $net_name tree for $inst_name"
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set upper [$parent getFirstOutput]
  if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set parent [[[$upper getInst] findITerm A] getNet]
  }

  regsub -all {[.]} $inst_name {_} name
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }

  # beside the pins, outside the macro's keep-out
  set box [$inst getBBox]
  set gap [expr {2 * $dbu}]
  if {[$pin_box xCenter] - [$box xMin] < [$box xMax] - [$pin_box xCenter]} {
    set x [expr {[$box xMin] - $gap - [[$leaf_buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  puts [format "%s: clock buffer %s from %s" $inst_name [$buffer getName] [$parent getName]]
}
global_connect
detailed_placement

# port budgets count from the built tree's mean arrival, so the constraints
# are read again before timing is repaired
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
