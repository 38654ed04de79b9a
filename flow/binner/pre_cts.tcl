# The slices' clock pins leave clk while the tree builder works, so that it
# builds the tree of the top's registers alone; the clock tree hook gives
# them a branch of their own.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::slice_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "bin_slice"} continue
  lappend ::slice_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
if {[llength $::slice_clock_pins] != 8} {
  utl::error FLW 30 "[llength $::slice_clock_pins] slice clock pins found on clk, not 8"
}
utl::info FLW 31 "slice clock pins taken off clk: [llength $::slice_clock_pins]"

# A clock gate far from its registers moves to their middle before the tree
# is built: the builder roots a gate's branch at its registers and takes the
# gate where placement left it. The return queue's gates stood 33 to 39 um
# from their entries, and one drove its root with an 83 ps edge and clocked
# a port register 52 ps after the mean.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
  if {$distance > $::env(CLOCK_GATE_REACH)} {
    $inst setLocation $x $y
    utl::info FLW 39 [format "clock gate %s moved %.1f um to its registers" [$inst getName] $distance]
  }
}
detailed_placement

