# clk's spread at the top's registers, balanced on the global routes
# The tree builder balances gated against free branches coarsely: after
# routing, the return queue's gated leaves reached their registers up to
# 18 ps after the mean arrival and the free leaves near the tree's west root
# up to 16 ps before it, while within any one leaf the registers lay within
# 3 ps. Each clock gate, and then each leaf buffer, takes the size and
# threshold voltage that bring the mean arrival of its registers nearest the
# mean of all the top's registers. The gates of the primitive input stay as
# the RTL gives them (RVT), since an LVT gate there cost the primitive
# inputs' hold. A change must bring its registers nearer by more than
# BALANCE_STEP, and a leaf buffer keeps the clock's edge at its registers
# within BALANCE_SLEW. The parasitics are the global routes', which after
# the tree stood within about 9 ps of extraction at a leaf, against the
# placement's estimate. Hooks run inside a proc, so shared names are global.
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

global_route -start_incremental
estimate_parasitics -global_routing
set registers [balance_registers]
set target [mean_of $registers]
balance_report "before the balance" $registers

# registers by leaf driver, and leaf drivers by clock gate
set leaves [dict create]
foreach pin $registers {
  set driver [driver_of $pin]
  if {$driver eq ""} {
    utl::error FLW 62 "[get_full_name $pin] has no single clock driver"
  }
  dict lappend leaves [get_full_name $driver] $pin
}
set gates [dict create]
dict for {name pins} $leaves {
  set cell [get_cells $name]
  while {$cell ne "" && ![string match ICG* [get_property $cell ref_name]]} {
    if {![string match BUF* [get_property $cell ref_name]]} {
      set cell ""
      break
    }
    set cell [driver_of [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {$cell ne ""} {
    dict lappend gates [get_full_name $cell] {*}$pins
  }
}

# gates first, since each moves all its leaves, then leaves
set gate_changes 0
dict for {name pins} $gates {
  if {[string match u_prim_in.* $name]} continue
  lassign [balance_cell [get_cells $name] $::gate_masters $pins $target 0] own chosen before after
  if {$own ne $chosen} {
    incr gate_changes
    utl::info FLW 63 [format "%s: %s to %s, its %d registers from %+.1f to %+.1f ps of the mean" \
      $name $own $chosen [llength $pins] $before $after]
  }
}
set leaf_changes 0
dict for {name pins} $leaves {
  set cell [get_cells $name]
  if {![string match BUF* [get_property $cell ref_name]]} continue
  lassign [balance_cell $cell $::leaf_masters $pins $target 1] own chosen before after
  if {$own ne $chosen} {
    incr leaf_changes
  }
}
utl::info FLW 64 "clock balance: $gate_changes clock gates and $leaf_changes leaf buffers changed"

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
balance_report "after the balance" $registers
