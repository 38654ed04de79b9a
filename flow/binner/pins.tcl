set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {$found eq ""} {
      utl::error FLW 10 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# the track of a layer nearest a position, and the layer's track step, in um
proc track {layer position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [list [expr {($origin + $index * $step) / double($dbu)}] [expr {double($step) / $dbu}]]
}

# one row of pins along an edge, from the first position on in steps of pitch
proc place_row {names edge layer first pitch} {
  global die_width die_height
  set depth 0.4
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set position $first
  foreach name $names {
    switch $edge {
      north {set location [list $position [expr {$die_height - $depth / 2}]]}
      south {set location [list $position [expr {$depth / 2}]]}
      west  {set location [list [expr {$depth / 2}] $position]}
      east  {set location [list [expr {$die_width - $depth / 2}] $position]}
    }
    if {$edge in {north south}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

# the centre channel and the spine's middle, on each layer's track grid
set slice_master [[ord::get_db] findMaster bin_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set centre_x [expr {$::env(SLICE_EDGE) + 2 * $slice_width + 1.5 * $::env(SLICE_CHANNEL)}]
set centre_y [expr {$::env(SLICE_EDGE) + $slice_height + $::env(SPINE_HEIGHT) / 2.0}]

# north: the primitive link west of the clock, requests and returns east of it
# The buses leave the pins on M7, two tracks apart, which pass over the middle
# slices and down the centre channel to the spine.
lassign [track M7 $centre_x] clock_x step
set pitch [expr {2 * $step}]
place_row {clk rst_n} north M7 $clock_x $pitch
set west [ports {prim_valid prim_ready prim_data*}]
place_row [lreverse $west] north M7 [expr {$clock_x - $pitch}] [expr {-$pitch}]
set east [ports {req_valid req_ready req_bin* ret_valid ret_ready ret_last ret_overflow ret_data*}]
place_row $east north M7 [expr {$clock_x + 2 * $pitch}] $pitch

# south: sensor outputs and scan, below the centre channel, three M5 tracks apart
set south [ports {sens_alarm sens_droop* sens_temp_valid sens_temp* scan_en scan_in* scan_out*}]
set pitch [expr {3 * [lindex [track M5 0] 1]}]
set first [lindex [track M5 [expr {$centre_x - $pitch * ([llength $south] - 1) / 2.0}]] 0]
place_row $south south M5 $first $pitch

# west and east: the register ring, level with the spine, three M4 tracks apart
set pitch [expr {3 * [lindex [track M4 0] 1]}]
set west [ports {ring_clk ring_rst_n ring_in_valid ring_in_write ring_in_addr* ring_in_data*}]
set first [lindex [track M4 [expr {$centre_y - $pitch * ([llength $west] - 1) / 2.0}]] 0]
place_row $west west M4 $first $pitch
set east [ports {ring_out_valid ring_out_write ring_out_addr* ring_out_data*}]
set first [lindex [track M4 [expr {$centre_y - $pitch * ([llength $east] - 1) / 2.0}]] 0]
place_row $east east M4 $first $pitch

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {$unplaced ne ""} {
  utl::error FLW 11 "ports without a place: $unplaced"
}
