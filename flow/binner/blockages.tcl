# signal routing over the sensor
# The sensor's LEF blocks M1 to M5. M6 and M7 are barred here for signal nets
# only, after the power grid, because pdngen reads any obstruction as a bar to
# the sensor's own via stacks from M8.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "droop_temp_sensor"} {
    set box [$inst getBBox]
    foreach layer {M6 M7} {
      set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $obstruction setExceptPGNetsObstruction
    }
  }
}
