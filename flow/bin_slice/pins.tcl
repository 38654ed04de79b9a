set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# every pin on the north edge, which faces the spine in both rows, on M5
# tracks nine apart (0.432 um)
set pitch 0.432

proc bits_of {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_row {names start step top} {
  set x $start
  foreach name $names {
    set on_track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $on_track $top] \
      -pin_size {0.024 0.4} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# west of the clock: scan chain 0, pass control and the descriptor broadcast,
# then the credit and retirement pulses back to the spine, nearest the clock
set west {}
foreach pattern {
  scan_in[0] scan_out[0] scan_en rst clear slice_id* grid_* desc_valid desc_end
  desc_index* desc_x0* desc_x1* desc_d0* desc_d1* desc_col_* desc_row_*
  desc_credit end_retired drop*
} {
  lappend west {*}[bits_of $pattern]
}

# east of the clock: render lookups and grants, then the list words and
# scan chain 1
set east {}
foreach pattern {
  lookup_valid lookup_outside lookup_row* lookup_lcol* ret_grant ret_grant_tag
  list_valid list_last list_overflow list_data* scan_in[1] scan_out[1]
} {
  lappend east {*}[bits_of $pattern]
}

place_row clk $middle 0 $die_top
place_row [lreverse $west] [expr {$middle - $pitch}] [expr {-$pitch}] $die_top
place_row $east [expr {$middle + $pitch}] $pitch $die_top

set placed [llength [concat $west $east clk]]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "placed $placed pins of $ports ports"
}
