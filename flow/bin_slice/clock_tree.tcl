set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc new_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  [$inst findITerm Y] getNet
}

proc worst_slack {delay args} {
  set path [find_timing_paths -path_delay $delay {*}$args]
  expr {$path eq "" ? 1e6 : [get_property $path slack]}
}

# how far a memory's clock misses its aims: setup at the slow corner, into
# and out of the memory, first, then its inputs' hold at the fast corner;
# zero once both are met
proc memory_error {inputs outputs} {
  estimate_parasitics -placement
  set hold [worst_slack min -to $inputs]
  set setup [tcl::mathfunc::min [worst_slack max -to $inputs] [worst_slack max -through $outputs]]
  if {$setup < $::env(MEMORY_SETUP_AIM)} {
    return [expr {1000.0 + $::env(MEMORY_SETUP_AIM) - $setup}]
  }
  expr {max(0.0, $::env(MEMORY_HOLD_AIM) - $hold)}
}

# memory branch
# The memories leave the register tree, whose ungated leaves they would load,
# and hang on a trunk buffer of their own after the tree's root, at the
# middle of their clock pins. Each memory gets a buffer beside its clock pins
# and up to two pads ahead of it: the fewest pads and the smallest buffer
# that meet the aims, since every clock cell costs power, or else those that
# come nearest.
set roots {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] != 1} {
  utl::error FLW 41 "clk drives [llength $roots] tree buffers, not one"
}
set root [lindex $roots 0]
set pins_by_memory [dict create]
set xs {}
set ys {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend pins_by_memory $inst_name $pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  lappend xs [$box xCenter]
  lappend ys [$box yCenter]
}
set trunk_master [[ord::get_db] findMaster $::env(MEMORY_TRUNK_BUFFER)]
set trunk [new_buffer $trunk_master clk_memory_trunk [output_net $root] \
  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
detailed_placement

set masters [lmap name $::env(MEMORY_CLOCK_BUFFERS) {[ord::get_db] findMaster $name}]
set pad_master [[ord::get_db] findMaster [lindex $::env(MEMORY_CLOCK_BUFFERS) 0]]
dict for {inst_name pin_names} $pins_by_memory {
  set inst [$block findInst $inst_name]
  set cell [get_cells $inst_name]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set name [regsub -all {[.]} $inst_name _]

  # beside the pins, outside the memory's keep-out
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set box [$inst getBBox]
  set gap [expr {2 * $dbu}]
  if {[$pin_box xCenter] - [$box xMin] < [$box xMax] - [$pin_box xCenter]} {
    set x [expr {[$box xMin] - $gap - [[lindex $masters end] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set y [$pin_box yCenter]
  set buffer [new_buffer [lindex $masters 0] ${name}_clock_buffer [output_net $trunk] $x $y]
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect [output_net $buffer]
  }

  set best ""
  set pads {}
  for {set count 0} {$count <= 2} {incr count} {
    if {$count > 0} {
      set input [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
      set pad [new_buffer $pad_master ${name}_clock_pad_$count $input $x $y]
      [$buffer findITerm A] connect [output_net $pad]
      lappend pads $pad
    }
    foreach master $masters {
      $buffer swapMaster $master
      set error [memory_error $inputs $outputs]
      if {$best eq "" || $error < [lindex $best 0] - 0.1} {
        set best [list $error $count $master]
      }
    }
    if {[lindex $best 0] == 0.0} break
  }

  # back to the best count of pads
  lassign $best error count master
  while {[llength $pads] > $count} {
    set pad [lindex $pads end]
    set input [[$pad findITerm A] getNet]
    set pad_output [output_net $pad]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_output
    [$buffer findITerm A] connect $input
    set pads [lrange $pads 0 end-1]
  }
  $buffer swapMaster $master
  estimate_parasitics -placement
  utl::info FLW 40 [format "%s: %s after %d pads, inputs' hold %.1f ps, setup %.1f ps in, %.1f ps out" $inst_name \
    [$master getName] $count [worst_slack min -to $inputs] [worst_slack max -to $inputs] [worst_slack max -through $outputs]]
}
detailed_placement
