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
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08}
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
