foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set corner $::env(CORNER_NAME)
write_timing_model -library_name binner_$corner $::env(OUT)/binner_$corner.lib

# one LEF serves every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/binner.lef
}
