# The memories' M4 supply rails start 48 nm inside the edge that holds their
# signal pins, and the router's wires end on those pins 24 nm inside it. A
# via from an M5 strap that crosses a rail there leaves its M4 enclosure
# 27 nm from a wire's end, against the 40 nm of M4.S.2, so the grid's M4 to
# M5 vias within 0.2 um of a memory's pin edge are taken out. Every rail
# keeps the vias of the straps further in.
set block [ord::get_db_block]
set reach [expr {round(0.2 * [$block getDbUnitsPerMicron])}]

# the pin edge of each memory: the side of its box nearest its signal pins
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west + $east == 0} continue
  lappend edges [list [expr {$west >= $east ? [$box xMin] : [$box xMax]}] [$box yMin] [$box yMax]]
}
if {[llength $edges] == 0} {
  error "post_pdn: no memory found"
}

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      foreach edge $edges {
        lassign $edge x y_low y_high
        if {[$sbox yMax] < $y_low || [$sbox yMin] > $y_high} continue
        if {[$sbox xMax] < $x - $reach || [$sbox xMin] > $x + $reach} continue
        odb::dbSBox_destroy $sbox
        incr removed
        break
      }
    }
  }
}
puts "post_pdn: [llength $edges] memories, $removed M4 to M5 vias within 0.2 um of their pin edges removed"
