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
# The first slice of each row is snapped to the pin tracks, and the others
# follow in whole track pitches, so that every channel has the same width.
set pin_layer [[lindex [[lindex [[$master findMTerm desc_valid] getMPins] 0] getGeometry] 0] getTechLayer]
set track [expr {double([$pin_layer getPitch]) / $dbu}]
set step [expr {$track * floor(($slice_width + $channel) / $track + 1e-6)}]
foreach positions {{0 1} {2 3}} orient {R0 MX} y [list $edge [expr {$edge + $slice_height + $spine}]] {
  set first [lindex $groups 0 [lindex $positions 0]]
  place_macro -macro_name $first -location [list $edge $y] -orientation $orient
  set origin [[$block findInst $first] getBBox]
  set x0 [expr {double([$origin xMin]) / $dbu}]
  set y0 [expr {double([$origin yMin]) / $dbu}]
  foreach group $groups half {0 1} {
    foreach position $positions column {0 1} {
      set name [lindex $group $position]
      if {$name ne $first} {
        set x [expr {$x0 + (2 * $half + $column) * $step}]
        place_macro -macro_name $name -location [list $x $y0] -orientation $orient -exact
      }
      [$block findInst $name] setPlacementStatus FIRM
    }
  }
}

# sensor at the centre of the array, on the site grid
# x0 and y0 are the north row's first slice.
set centre_x [expr {$x0 + (3 * $step + $slice_width) / 2.0}]
set centre_y [expr {$y0 - $spine / 2.0}]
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
