# gatesyn script for the top level: gatesyn tools/synth_binner.tcl NETLIST SDC MACRO_LIBS RTL_FILES..
# bin_slice and droop_temp_sensor stay black boxes, timed by the Liberty views in MACRO_LIBS.

lassign $argv netlist sdc macro_libs
set rtl_files [lrange $argv 3 end]
set kit_libs $::env(PLATFORM_DIR)/lib/NLDM
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

set_thread_count $threads

foreach vt {RVT LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit_libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $macro_libs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

read_rtl -top binner -blackbox bin_slice -blackbox droop_temp_sensor -ignore_assertions {*}$rtl_files

# the sign-off rtl check follows registers by name, so none is merged or dropped
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

read_sdc -read_dir /opt/signoff $sdc
synthesize -effort high
report_results
write_netlist $netlist
