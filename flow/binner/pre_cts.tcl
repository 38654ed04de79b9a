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
