foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# SLVT cells among the standard cells, macros and physical cells left out
set limit 35.0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "slvt_share: no standard cells in $::env(DEF)"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %.1f%% (%d of %d cells), limit %.0f%%" $share $slvt $cells $limit]
if {$share > $limit} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
