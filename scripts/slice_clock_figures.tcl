# clock and memory figures of a slice database at one corner, for the plan of
# its clock tree
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_TCL)
  estimate_parasitics -$::env(PARASITICS)
}
# arrivals without derates and with the constraints' driver on clk, which
# sign-off's own figures differ from by some 10 ps
set_timing_derate -late 1.0
set_timing_derate -early 1.0
set corner $::env(CORNER_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

proc location {inst_name} {
  set box [[[ord::get_db_block] findInst $inst_name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

proc is_memory {cell} {
  [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc arrival {pin} {
  expr {$::corner eq "fast" ? [get_property $pin arrival_min_rise] : [get_property $pin arrival_max_rise]}
}

# the delay that named hold buffers add on a path
proc hold_delay {path_end} {
  set delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {$previous ne "" && [regexp {^(hold\d+)/Y$} $name -> cell] && [lindex $previous 0] eq "$cell/A"} {
      set delay [expr {$delay + [get_property $point arrival] - [lindex $previous 1]}]
    }
    set previous [list $name [get_property $point arrival]]
  }
  return $delay
}

# registers by module
set groups [dict create]
set register_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[is_memory $cell]} continue
  set name [get_full_name $cell]
  set group [expr {[regexp {^(u_[a-z_]+[0-9]*)[.]} $name -> module] ? $module : "other"}]
  lassign [location $name] x y
  dict lappend groups $group [list [arrival $pin] $x $y]
  lappend register_arrivals [arrival $pin]
}
set register_mean [mean $register_arrivals]
puts $out [format "corner %s: %d registers, clock arrival mean %.1f ps, earliest %.1f, latest %.1f" $corner \
  [llength $register_arrivals] $register_mean [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
# port registers, as the hand-off views count them
set inputs [lmap port [all_inputs] {
  expr {[regexp {^(clk|scan_|slice_id)} [get_name $port]] ? [continue] : $port}
}]
set outputs [lmap port [all_outputs] {
  expr {[string match scan_* [get_name $port]] ? [continue] : $port}
}]
set port_arrivals {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  set cell [get_cells -of_objects $pin]
  if {[is_memory $cell]} continue
  foreach clock [get_pins -of_objects $cell -filter "is_clock == 1"] {
    dict set port_arrivals [get_full_name $clock] [arrival $clock]
  }
}
puts $out [format "port registers: %d, clock arrival mean %.1f ps" [dict size $port_arrivals] [mean [dict values $port_arrivals]]]
puts $out ""
puts $out "register group, count, centre x y (um), spread x y (um), arrival mean earliest latest (ps)"
dict for {group members} $groups {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set arrivals [lmap member $members {lindex $member 0}]
  puts $out [format "%-14s %5d  %6.1f %6.1f  %5.1f %5.1f  %6.1f %6.1f %6.1f" $group [llength $members] \
    [mean $xs] [mean $ys] [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
    [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# memories: clock pin, the registers on either side, input groups
puts $out ""
puts $out "memory, clock pin x y (um), clock arrival (ps), drivers' mean arrival, receivers' mean arrival"
set memories [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
foreach memory $memories {
  set clock_pins [get_pins -of_objects [get_cells $memory] -filter "is_clock == 1"]
  set inputs [get_pins -of_objects [get_cells $memory] -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects [get_cells $memory] -filter "direction == output"]
  set drivers [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {
    expr {[get_property $pin is_register_clock] ? [arrival $pin] : [continue]}
  }]
  set receivers {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[is_memory $cell]} continue
    foreach clock [get_pins -of_objects $cell -filter "is_clock == 1"] {
      lappend receivers [arrival $clock]
    }
  }
  foreach clock_pin $clock_pins {
    set clock_box [[[$block findInst $memory] findITerm [get_property $clock_pin lib_pin_name]] getBBox]
    puts $out [format "%-16s %-5s %6.1f %6.1f  %6.1f  %6.1f (%d)  %6.1f (%d)" $memory [get_property $clock_pin lib_pin_name] \
      [expr {[$clock_box xCenter] / double($dbu)}] [expr {[$clock_box yCenter] / double($dbu)}] [arrival $clock_pin] \
      [mean $drivers] [llength $drivers] [mean $receivers] [llength $receivers]]
  }

}

# slack as sign-off takes it, with the constraints' derates
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set group_lines {}
foreach memory $memories {
  set cell [get_cells $memory]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set by_group [dict create]
  foreach pin $inputs {
    regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} group
    dict lappend by_group $group $pin
  }
  dict for {group pins} $by_group {
    set setup {}
    set hold {}
    set raw {}
    foreach pin $pins {
      set late [find_timing_paths -path_delay max -to $pin]
      set early [find_timing_paths -path_delay min -to $pin]
      if {$late ne ""} {
        lappend setup [get_property $late slack]
      }
      if {$early ne ""} {
        lappend hold [get_property $early slack]
        lappend raw [expr {[get_property $early slack] - [hold_delay $early]}]
      }
    }
    if {[llength $hold] == 0} continue
    set short [llength [lmap value $raw {expr {$value < 0 ? $value : [continue]}}]]
    lappend group_lines [format "%-16s %-10s %3d  setup %7.1f  hold %6.1f  without hold buffers %6.1f (%d short)" \
      $memory $group [llength $pins] [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : 0}] \
      [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$raw] $short]
  }

  set read [find_timing_paths -path_delay max -through $outputs]
  set read_hold [find_timing_paths -path_delay min -through $outputs]
  lappend group_lines [format "%-16s %-10s      setup %7.1f  hold %6.1f" $memory "read" \
    [expr {$read ne "" ? [get_property $read slack] : 0}] [expr {$read_hold ne "" ? [get_property $read_hold slack] : 0}]]
}
puts $out ""
puts $out "memory input groups: worst setup and hold slack (ps), and the hold slack with the named hold buffers' delay taken off"
foreach line $group_lines {
  puts $out $line
}

# clock tree by level
puts $out ""
puts $out "clock tree: level, buffers by cell"
set net [[$block findBTerm clk] getNet]
set level 0
set frontier [list $net]
while {[llength $frontier] > 0} {
  incr level
  set next {}
  set masters [dict create]
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master]} continue
      dict incr masters $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  if {[dict size $masters] == 0} break
  puts $out "level $level: [dict keys $masters] -> [dict values $masters]"
  set frontier $next
}
close $out
