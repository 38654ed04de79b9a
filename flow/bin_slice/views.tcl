foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set corner $::env(CORNER_NAME)
write_timing_model -library_name bin_slice_$corner $::env(OUT)/bin_slice_$corner.lib

# one LEF serves every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/bin_slice.lef
}

# mean clock arrival at the port registers, from which the top's budgeted
# view of the slice and its hold on slice outputs count the port budgets, at
# each corner
set inputs [lmap port [all_inputs] {
  expr {[regexp {^(clk|scan_|slice_id)} [get_name $port]] ? [continue] : $port}
}]
set outputs [lmap port [all_outputs] {
  expr {[string match scan_* [get_name $port]] ? [continue] : $port}
}]
set port_cells [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || ![dict exists $port_cells [get_full_name $cell]]} continue
  lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set file [open $::env(OUT)/bin_slice_port_arrival[expr {$corner eq "slow" ? "" : "_$corner"}].txt w]
puts $file [format "%.1f %d" $mean [llength $arrivals]]
close $file
