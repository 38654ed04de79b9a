foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source flow/common/wire_rc.tcl
estimate_parasitics -placement

set corner $::env(CORNER_NAME)
write_timing_model -library_name bin_slice_$corner $::env(OUT)/bin_slice_$corner.lib

# one LEF serves every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/bin_slice.lef
}
