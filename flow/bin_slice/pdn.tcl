add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the slice's
# supply pins
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um: at 5.4 um, a memory's clock buffer in the short rows
# beside a bin-table half sat 3 um of rail from the nearest VSS strap, whose
# neighbour the table's keep-out had cut, and dropped 0.79%
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# VSS every 11.28 um from 4.56 um, VDD halfway between: symmetric about the
# slice's middle, so the straps keep their places when the top mirrors a
# slice (MX), and with the slice and spine heights a whole number of pitches
# apart they lie under the top's M8 straps of the same net in both rows
add_pdn_stripe -grid slice -layer M6 -width 0.544 -spacing 5.096 -pitch 11.28 -offset 4.02 \
  -starts_with GROUND

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# list banks, bin tables and mask store: M4 pins joined from the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
