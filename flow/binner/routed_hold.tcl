# hold on the routed top's extracted wires, mended by threshold voltage
# The global routes' estimate left the north inputs a few ps short of the
# hold floor once routed. A buffer or delay cell on such a path takes the
# next slower threshold voltage of the same cell, which keeps its footprint
# and pins, so no wire changes. A swap that takes the cell's setup below the
# setup floor is undone. Hooks run inside a proc, so shared names are global.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc ::slower_master {name} {
  foreach suffix {_SL _L} next {_L _R} {
    if {[string match "*$suffix" $name]} {
      return [string range $name 0 end-[string length $suffix]]$next
    }
  }
  return ""
}

proc ::swap_candidate {path_end} {
  set found ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![regexp {^(BUF|HB)} $master]} continue
    if {[::slower_master $master] eq ""} continue
    set found $inst
  }
  return $found
}

set swapped 0
set undone 0
for {set round 1} {$round <= 4} {incr round} {
  set short [find_timing_paths -path_delay min -slack_max $::env(ROUTED_HOLD_FLOOR) \
    -group_path_count 5000 -endpoint_path_count 1]
  puts "routed_hold: round $round, [llength $short] endpoints below $::env(ROUTED_HOLD_FLOOR) ps of hold"
  if {![llength $short]} break

  set changed 0
  foreach path_end $short {
    set inst [::swap_candidate $path_end]
    if {$inst eq ""} continue
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    replace_cell $name [::slower_master $master]
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    if {[get_property $output slack_max] < $::env(ROUTED_SETUP_FLOOR)} {
      replace_cell $name $master
      incr undone
      continue
    }
    incr swapped
    incr changed
  }
  if {!$changed} break
}

set left [llength [find_timing_paths -path_delay min -slack_max $::env(ROUTED_HOLD_FLOOR) \
  -group_path_count 5000 -endpoint_path_count 1]]
puts "routed_hold: $swapped cells to a slower threshold voltage, $undone swaps undone for setup,\
  $left endpoints left below $::env(ROUTED_HOLD_FLOOR) ps"
