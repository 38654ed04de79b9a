add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the kit's rules give M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cell rows, spine and channels
# M5 straps in the logic reach the M8 mesh through stacked vias, which leaves
# M6 and M7 free for the broadcast and return buses.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
set m8_width 1.6
set m8_spacing 2.0
set m8_pitch 10.8
set m8_offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0

# edge bands
# The rows along the south and north edges, between the core edge and the
# slices, lie under an M8 strap of one net only, so their M5 straps reach the
# other net's M8 only through the cell rails, which dropped the north band's
# VSS by 4%. Each band gets an M6 strap of that other net, in the part of the
# band clear of the M8 strap and its stacked vias, at the widest of M6's
# allowed widths that fits. It joins the band's M5 straps of its net and so
# the channels' M5 straps, which rise to M8 of both nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set slice_bottoms {}
set slice_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bin_slice"} {
    lappend slice_bottoms [expr {double([[$inst getBBox] yMin]) / $dbu}]
    lappend slice_tops [expr {double([[$inst getBBox] yMax]) / $dbu}]
  }
}
set halo $::env(MACRO_ROWS_HALO_Y)
set bands [list \
  [list $core_bottom [expr {[tcl::mathfunc::min {*}$slice_bottoms] - $halo}]] \
  [list [expr {[tcl::mathfunc::max {*}$slice_tops] + $halo}] [expr {double([$core yMax]) / $dbu}]]]
set gap 0.2
foreach band $bands {
  lassign $band bottom top
  set middle [expr {($bottom + $top) / 2.0}]
  foreach net {VSS VDD} first [list [expr {$core_bottom + $m8_offset}] [expr {$core_bottom + $m8_offset + $m8_width + $m8_spacing}]] {
    set centre [expr {$first + $m8_pitch * round(($middle - $first) / $m8_pitch)}]
    if {$centre - $m8_width / 2 < $top && $centre + $m8_width / 2 > $bottom} {
      set covered $net
      set low [expr {$centre - $m8_width / 2}]
      set high [expr {$centre + $m8_width / 2}]
    }
  }
  set other [expr {$covered eq "VDD" ? "VSS" : "VDD"}]
  if {$low - $bottom > $top - $high} {
    lassign [list $bottom [expr {$low - $gap}]] from to
  } else {
    lassign [list [expr {$high + $gap}] $top] from to
  }
  foreach width {0.544 0.416 0.288 0.16} {
    if {$width <= $to - $from} {
      break
    }
  }
  add_pdn_stripe -grid top -layer M6 -nets $other -width $width \
    -pitch 200 -offset [format %.3f [expr {($from + $to - $width) / 2 - $core_bottom}]] -number_of_straps 1
  utl::info FLW 30 [format "edge band %.2f to %.2f um: %s strap on M6, %.3f um wide" $bottom $top $other $width]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The stacks from M5 to M8 pass M6 as pads one via wide and as tall as their
# cut rows; at 20 rows these stood 1.57 um tall, over M6's largest width
# across its direction of 0.64 um (M6.W.2), so a stack takes 7 rows at most.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their M6 supply straps meet M7 straps that rise to M8
# pdngen's default V6 arrays break the cut spacing rule, hence the cut pitch.
define_pdn_grid -name slices -macro -cells bin_slice -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 1.6 -pitch 10.8 -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# sensor: its own via stacks from M8 down to its supply pins
set sensor_master [[ord::get_db] findMaster droop_temp_sensor]
set sensor_pin [lindex [[$sensor_master findMTerm VDD] getMPins] 0]
set sensor_pin_layer [[lindex [$sensor_pin getGeometry] 0] getTechLayer]
define_pdn_grid -name sensor -macro -cells droop_temp_sensor -voltage_domains CORE
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 1.0 -pitch 4.0 -offset 1.0
add_pdn_connect -grid sensor -layers [list [$sensor_pin_layer getName] M7] -cut_pitch {0.08 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
