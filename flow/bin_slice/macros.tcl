set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

proc macros_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# list banks along the south edge, in two pairs whose pins face a shared
# channel; the kit's RAM has its pins on the west edge, so the western bank of
# each pair is mirrored
set bank_channel 16.0
set bank_0 [macros_named u_bank_0*]
set bank_1 [macros_named u_bank_1*]
set bank_2 [macros_named u_bank_2*]
set bank_3 [macros_named u_bank_3*]
set bank_width [width_of $bank_0]
set bank_height [height_of $bank_0]

place_macro -macro_name [$bank_0 getName] -orientation MY \
  -location [list $core_left $core_bottom]
place_macro -macro_name [$bank_1 getName] -orientation R0 \
  -location [list [expr {$core_left + $bank_width + $bank_channel}] $core_bottom]
place_macro -macro_name [$bank_3 getName] -orientation R0 \
  -location [list [expr {$core_right - $bank_width}] $core_bottom]
place_macro -macro_name [$bank_2 getName] -orientation MY \
  -location [list [expr {$core_right - 2 * $bank_width - $bank_channel}] $core_bottom]

# bin-table halves above the outer banks, against the core's edges, with their
# pins toward the append logic of their half
set table_0 [macros_named u_table_0*]
set table_1 [macros_named u_table_1*]
set table_width [width_of $table_0]
set table_bottom [expr {$core_bottom + $bank_height + 2.16}]

place_macro -macro_name [$table_0 getName] -orientation MY \
  -location [list $core_left $table_bottom]
place_macro -macro_name [$table_1 getName] -orientation R0 \
  -location [list [expr {$core_right - $table_width}] $table_bottom]

# mask store between the two halves, above the list-write logic that sits in
# the gap between the inner banks
set mask [macros_named u_mask*]
set gap_middle [expr {($core_left + $core_right) / 2.0}]
set mask_left [expr {0.054 * round(($gap_middle - [width_of $mask] / 2.0) / 0.054)}]

place_macro -macro_name [$mask getName] -orientation R0 \
  -location [list $mask_left $table_bottom]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
  }
}
