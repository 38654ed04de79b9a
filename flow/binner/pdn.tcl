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

# a second M5 pair in the centre channel
# The channel's rows hold the port buffers and the north link logic, 6 um
# wide, and the one pair of the pattern above lies at their west end; the
# cells at the east end dropped VSS by 1.5% through 5 um of rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_east [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "bin_slice" && [[$inst getBBox] xMin] > $middle ? [[$inst getBBox] xMin] : [continue]}
}]]
set pair_x [expr {double($channel_east) / $dbu - $::env(MACRO_ROWS_HALO_X) - 1.2}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 50.0 -number_of_straps 1 \
  -offset [format %.3f [expr {$pair_x - double([$core xMin]) / $dbu}]]

# M8 straps over the slices' M6 supply pins
# The slice's straps repeat every 11.28 um, VSS and VDD halfway apart and
# symmetric about its middle, and the rows' origins lie twelve pitches apart,
# so one M8 pattern lies over the same net's M6 in both rows.
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m8_width 2.0
set m8_pitch 11.28
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set south_slice {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bin_slice" && [$inst getOrient] eq "R0"} {
    set south_slice $inst
    break
  }
}
set slice_vss {}
foreach mpin [[[$south_slice getMaster] findMTerm VSS] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[[$shape getTechLayer] getName] eq "M6"} {
      lappend slice_vss [expr {double([$shape yMin] + [$shape yMax]) / 2 / $dbu}]
    }
  }
}
set vss_centre [expr {double([[$south_slice getBBox] yMin]) / $dbu + [tcl::mathfunc::min {*}$slice_vss]}]
set m8_vss_offset [expr {fmod($vss_centre - $core_bottom, $m8_pitch)}]
set m8_vdd_offset [expr {fmod($m8_vss_offset + $m8_pitch / 2, $m8_pitch)}]
set m8_first [expr {min($m8_vss_offset, $m8_vdd_offset)}]
set m8_first_net [expr {$m8_first == $m8_vss_offset ? "GROUND" : "POWER"}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [format %.3f $m8_spacing] -pitch $m8_pitch \
  -offset [format %.3f $m8_first] -starts_with $m8_first_net
utl::info FLW 31 [format "M8 straps every %.2f um, VSS from %.3f um and VDD from %.3f um above the core" \
  $m8_pitch $m8_vss_offset $m8_vdd_offset]
# M9 pairs every 10.8 um, 2 um wide: sign-off reads M9 as thin, and at
# 21.6 um and 1.6 um the north slices dropped VDD by 1.42% through it
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stacks from M5 to M8 pass M6 as pads one via wide and as tall as their
# cut rows; at 20 rows these stood 1.57 um tall, over M6's largest width
# across its direction of 0.64 um (M6.W.2), so a stack takes 7 rows at most.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their M6 supply straps meet M7 straps that rise to M8
# pdngen's default V6 arrays break the cut spacing rule, hence the cut pitch.
define_pdn_grid -name slices -macro -cells bin_slice -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
# M7 pairs every 5.4 um: at 10.8 um, with one M8 strap of each net every
# 11.28 um, the slices' supply pins met the grid through 80 to 90 stacks each
# and dropped 1.7% on VDD
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 1.6 -pitch 5.4 -offset 1.0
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
