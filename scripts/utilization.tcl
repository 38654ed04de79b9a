foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set target 56.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# cells and macros over the core, fill and decap left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match -nocase *fill* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
  $utilization $cell_area $macro_area $core_area $target]
# the outline is sized for the target: a slice more than two points off it
# was either built at another outline or grew in repair
if {abs($utilization - $target) > 2.0} {
  puts [format "utilization: FAIL, more than 2 points from the %.0f%% target" $target]
  exit 1
}
puts "utilization: PASS"
