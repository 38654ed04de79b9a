set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(SLICE_CHANNEL)
set edge $::env(SLICE_EDGE)
set spine $::env(SPINE_HEIGHT)
set halo $::env(SENSOR_HALO)

# slices by spine half
# The two halves are told apart by the broadcast register that drives each
# slice's desc_valid, so a change of the halves in the RTL moves the slices.
set halves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bin_slice"} {
    set net [[$inst findITerm desc_valid] getNet]
    dict lappend halves [$net getName] [$inst getName]
  }
}
if {[dict size $halves] != 2} {
  utl::error FLW 1 "expected slices on two spine halves, found [dict size $halves]"
}
set groups {}
dict for {net names} $halves {
  if {[llength $names] != 4} {
    utl::error FLW 2 "half $net drives [llength $names] slices, expected 4"
  }
  lappend groups [lsort -dictionary $names]
}
set groups [lsort -dictionary -index 0 $groups]

set master [[$block findInst [lindex $groups 0 0]] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# south row R0 and north row MX, so every slice's pins face the spine
set south_y $edge
set north_y [expr {$edge + $slice_height + $spine}]
foreach group $groups half {0 1} {
  foreach name $group position {0 1 2 3} {
    set column [expr {2 * $half + $position % 2}]
    set x [expr {$edge + $column * ($slice_width + $channel)}]
    if {$position < 2} {
      place_macro -macro_name $name -location [list $x $south_y] -orientation R0
    } else {
      place_macro -macro_name $name -location [list $x $north_y] -orientation MX
    }
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# sensor at the centre of the array, on the site grid
set centre_x [expr {($edge + 2 * $slice_width + 1.5 * $channel)}]
set centre_y [expr {($edge + $slice_height + $spine / 2.0)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "droop_temp_sensor"} {
    set sensor $inst
  }
}
set sensor_width [expr {double([[$sensor getMaster] getWidth]) / $dbu}]
set sensor_height [expr {double([[$sensor getMaster] getHeight]) / $dbu}]
set sensor_x [expr {0.054 * round(($centre_x - $sensor_width / 2.0) / 0.054)}]
set sensor_y [expr {0.27 * round(($centre_y - $sensor_height / 2.0) / 0.27)}]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -exact
$sensor setPlacementStatus FIRM

# sensor halo
# The instance halo keeps rows, and so taps and endcaps, 3 um away from the
# sensor, and the hard blockage keeps the placer out of the same ring.
set box [$sensor getBBox]
set halo_dbu [expr {round($halo * $dbu)}]
odb::dbBox_create $sensor $halo_dbu $halo_dbu $halo_dbu $halo_dbu
set keepout [odb::dbBlockage_create $block \
  [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
  [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]

utl::info FLW 3 [format "sensor centre at %.3f %.3f, array centre %.3f %.3f" \
  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
  $centre_x $centre_y]
