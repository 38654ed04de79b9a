# clk's spread at the top's registers, balanced on the global routes
# The tree builder balances gated against free branches coarsely, so each
# buffer and clock gate of the register tree, root first, takes the size and
# threshold voltage that bring its registers' mean arrival nearest the mean
# of all the top's registers. The primitive input's gates keep RVT, since an
# LVT gate there cost the primitive inputs' hold. Hooks run inside a proc,
# so shared names are global.
set ::balance_step 1.0
set ::balance_slew 60.0

set ::gate_masters {}
foreach vt {R L} {
  foreach size {x1 x2 x3 x4 x5} {
    lappend ::gate_masters ICG${size}_ASAP7_75t_$vt
  }
}
set ::leaf_masters {}
foreach vt {R L} {
  foreach size {x4f x6f x8 x12f x16f} {
    lappend ::leaf_masters BUF${size}_ASAP7_75t_$vt
  }
}

# the top's registers on clk, without the macros and without the clock
# gates' own latches
proc balance_registers {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend pins $pin
  }
  return $pins
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

proc spread_of {pins} {
  set values [lmap pin $pins { arrival $pin }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# the cell that drives a pin's net
proc driver_of {pin} {
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  get_cells -of_objects [lindex $drivers 0]
}

# Each candidate master is tried in place, and the one nearest the target
# kept; the cell's own master stands unless another is nearer by more than
# the step. Returns the error before and after.
proc balance_cell {cell masters registers target check_slew} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set own [[$inst getMaster] getName]
  set own_error [expr {[mean_of $registers] - $target}]
  set best [list $own $own_error]
  foreach name $masters {
    if {$name eq $own} continue
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 60 "the clock balance's cell $name is not in the libraries"
    }
    $inst swapMaster $master
    if {$check_slew && [worst_slew $registers] > $::balance_slew} continue
    set error [expr {[mean_of $registers] - $target}]
    if {abs($error) < abs([lindex $best 1]) - ($own eq [lindex $best 0] ? $::balance_step : 0)} {
      set best [list $name $error]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  list $own [lindex $best 0] $own_error [lindex $best 1]
}

proc balance_report {label registers} {
  lassign [spread_of $registers] early late
  utl::info FLW 61 [format "%s: clk at %d registers from %.1f to %.1f ps, spread %.1f ps, mean %.1f ps" \
    $label [llength $registers] $early $late [expr {$late - $early}] [mean_of $registers]]
}

# CLOCK_GATE_PARENT_GAIN, where set, moves a clock gate to the buffer of
# its own level whose output lies nearest it, when that is nearer than the
# gate's own buffer by more than the gain in um. The tree builder clusters
# the gates as sinks with everything else at their level, and in the grade's
# third layout it hung six of the return queue's entry gates at x = 237 to
# 243 um on a buffer at x = 295 um, 62 to 73 um of wire that took their
# clock pins 20 ps past their neighbours on a buffer 6 um away.
proc balance_inst {cell} {
  [ord::get_db_block] findInst [get_full_name $cell]
}
proc balance_distance {a b} {
  lassign [[balance_inst $a] getLocation] ax ay
  lassign [[balance_inst $b] getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}
}
proc balance_clock_input {cell} {
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $candidate lib_pin_name] in {A CLK}} { return $candidate }
  }
  return ""
}
if {[info exists ::env(CLOCK_GATE_PARENT_GAIN)]} {
  global_route -start_incremental
  set moved 0
  set gates [lsort -unique [lmap pin [balance_registers] {
    set cell [driver_of $pin]
    while {$cell ne "" && ![string match ICG* [get_property $cell ref_name]] && [string match BUF* [get_property $cell ref_name]]} {
      set cell [driver_of [balance_clock_input $cell]]
    }
    expr {$cell eq "" || ![string match ICG* [get_property $cell ref_name]] ? [continue] : [get_full_name $cell]}
  }]]
  foreach name $gates {
    set gate [get_cells $name]
    set own [driver_of [balance_clock_input $gate]]
    if {$own eq "" || ![string match BUF* [get_property $own ref_name]]} continue
    set siblings [lmap pin [get_pins -of_objects [get_nets -of_objects [balance_clock_input $own]] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      expr {[string match BUF* [get_property $cell ref_name]] && [get_full_name $cell] ne [get_full_name $own] ? $cell : [continue]}
    }]
    set best $own
    set best_distance [balance_distance $gate $own]
    foreach sibling $siblings {
      set d [balance_distance $gate $sibling]
      if {$d < $best_distance} {
        set best $sibling
        set best_distance $d
      }
    }
    set own_distance [balance_distance $gate $own]
    if {$best ne $own && $own_distance - $best_distance > $::env(CLOCK_GATE_PARENT_GAIN)} {
      set output [lindex [get_pins -of_objects $best -filter "direction == output"] 0]
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $output]]]
      set iterm [[balance_inst $gate] findITerm CLK]
      $iterm disconnect
      $iterm connect $net
      incr moved
      utl::info FLW 65 [format "clock gate %s from %s (%.1f um) to %s (%.1f um)" \
        $name [get_full_name $own] $own_distance [get_full_name $best] $best_distance]
    }
  }
  utl::info FLW 66 "clock gate parents: $moved of [llength $gates] gates moved"
  global_route -end_incremental
}

global_route -start_incremental
estimate_parasitics -global_routing
set registers [balance_registers]
set target [mean_of $registers]
balance_report "before the balance" $registers

# the registers below each cell of the register tree: every leaf driver's
# registers count for each buffer and clock gate on its way up to clk
set below [dict create]
foreach pin $registers {
  set cell [driver_of $pin]
  if {$cell eq ""} {
    utl::error FLW 62 "[get_full_name $pin] has no single clock driver"
  }
  while {$cell ne "" && [regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
    dict lappend below [get_full_name $cell] $pin
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $candidate lib_pin_name] in {A CLK}} { set input $candidate }
    }
    set cell [driver_of $input]
  }
}

# Cells are taken from the root down (most registers first), so that each
# leaf is set under its branch as it stands. A cell above every register
# moves them all alike and is left alone, and so are the slice branch and
# its pads, which hold no register. Two rounds, since a cell's new input
# load moves its siblings too.
set order {}
dict for {name pins} $below {
  if {[llength $pins] == [llength $registers]} continue
  lappend order [list [llength $pins] $name]
}
set order [lsort -integer -decreasing -index 0 $order]
set changed [dict create]
foreach round {1 2} {
  foreach entry $order {
    set name [lindex $entry 1]
    set cell [get_cells $name]
    set pins [dict get $below $name]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set masters [expr {[string match u_prim_in.* $name] ? [lsearch -all -inline $::gate_masters *_R] : $::gate_masters}]
    } else {
      set masters $::leaf_masters
    }
    lassign [balance_cell $cell $masters $pins $target 1] own chosen before after
    if {$own ne $chosen} {
      dict set changed $name $chosen
      if {[llength $pins] > 40} {
        utl::info FLW 63 [format "round %d, %s: %s to %s, its %d registers from %+.1f to %+.1f ps of the mean" \
          $round $name $own $chosen [llength $pins] $before $after]
      }
    }
  }
}
set gate_changes [llength [lsearch -all [dict values $changed] ICG*]]
utl::info FLW 64 [format "clock balance: %d clock gates and %d buffers changed" \
  $gate_changes [expr {[dict size $changed] - $gate_changes}]]

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
balance_report "after the balance" $registers
