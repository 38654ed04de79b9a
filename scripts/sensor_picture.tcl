foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sensor [$block findInst $::env(SENSOR)]
if {$sensor eq "NULL"} {
  puts "sensor_picture: FAIL no instance $::env(SENSOR) in $::env(DEF)"
  exit 1
}

# the halo and as much again around it
set box [$sensor getBBox]
set margin [expr {2.0 * $::env(HALO)}]
set area [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
  [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
puts [format "sensor_picture: %s, %.3f %.3f to %.3f %.3f um" $::env(PNG) {*}$area]

# cells, the sensor's supply pins and its M7 stacks; the signal wires, the
# cell rails, the M5 straps and the M8 and M9 mesh would hide them
save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M5 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Tracks/Pref false} \
  $::env(PNG)
