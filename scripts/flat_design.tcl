# cells and macros
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# both levels, linked at the top
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(SLICE)" *] { get_full_name $cell }]]
puts "flat: [llength [get_cells -hierarchical *]] instances, slices [join $slices { }]"

# the top's parasitics, for the clock arrivals that its SDC asks for
read_spef $::env(TOP_SPEF)

# the clock arrival at each pin, midway between early and late
proc clock_arrivals {pins} {
  lmap pin $pins {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the top, a top-level port or the slice that holds a pin
proc level {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name $pin]
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

# the clock pins of the registers at each level, memories and clock gates
# left out
proc registers {} {
  set found {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    dict lappend found [level $pin] $pin
  }
  return $found
}

# constraints of the top for the mode, with the tree built
# The top's port budgets count from the mean clock arrival at its own
# registers, as at its sign-off, where the slices are macros. The first cells
# on each slice's clock are cut while the SDC is read, so that the slices'
# registers stay out of that mean.
set slice_clock_cells {}
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend slice_clock_cells [get_cells -of_objects $pin]
    }
  }
}
set_disable_timing $slice_clock_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_disable_timing $slice_clock_cells
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach name [array names ::clock_arrival::chosen] {
  puts "flat: port budgets of the top count from $name"
}

# memories inside the slices have a typical view alone and take 10% each way,
# as in the slice's own constraints
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# The SDC asked for clock arrivals before it set the loads on the top's
# ports, and the timer keeps each net's reduced model from then until the
# parasitics are read again. The slices' parasitics are read once, after the
# top's second read: a second read with -path counted each slice net's wire
# capacitance twice, and a later read of the top's cut the nets across the
# slice boundary from their part inside.
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
report_parasitic_annotation
