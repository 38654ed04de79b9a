# the early side of the slice inputs' budgets
# The port budgets let a slice input change no earlier than the slice's
# port registers are clocked, at their mean arrival, and the release keeps
# 4 ps of margin on that at the fast corner. The slice's own view no longer
# asks for it: once the slice pads its input paths inside, its view's hold
# checks at the pins lie 23 ps and more below what the top delivers, and
# u_slice_6's scan_in[0] came out 3.8 ps early of its budget. Each input pin
# that is reached less than SLICE_INPUT_KEEP after the slice's mean port
# arrival at the fast corner (its clock pin's arrival, taken back from the
# early derate, and the slice's port arrival behind it) gets a delay cell in
# front of it, in up to three rounds. A pin whose setup slack against the
# slice's budgeted view would fall under 90 ps is left alone and reported.
set keep $::env(SLICE_INPUT_KEEP)
set early_derate 0.95
set file [open [file join [file dirname $::env(SLICE_PORT_ARRIVAL)] bin_slice_port_arrival_fast.txt]]
set port_arrival_fast [lindex [read $file] 0]
close $file
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc input_shortfalls {keep port_arrival_fast early_derate} {
  set short [dict create]
  foreach slice [get_cells -filter "ref_name == bin_slice" *] {
    set clock [get_pins [get_full_name $slice]/clk]
    set mean [expr {[get_property $clock arrival_min_rise] / $early_derate + $port_arrival_fast}]
    foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} continue
      set arrivals {}
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_min_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend arrivals $arrival }
      }
      if {![llength $arrivals]} continue
      set margin [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
      if {$margin < $keep} {
        dict set short [get_full_name $pin] [expr {$keep - $margin}]
      }
    }
  }
  return $short
}

set added 0
set skipped [dict create]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set short [input_shortfalls $keep $port_arrival_fast $early_derate]
  foreach pin [dict keys $skipped] { dict unset short $pin }
  if {![dict size $short]} break
  dict for {name shortfall} $short {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < 90.0} {
      dict set skipped $name $setup
      utl::warn FLW 44 [format "%s: %.1f ps short of its early budget, left alone at %.1f ps of setup" $name $shortfall $setup]
      continue
    }
    set cell [lindex $delay_cells [expr {min(3, int($shortfall / 8.0))}]]
    set iterm [[ord::get_db_block] findITerm $name]
    lassign [[$iterm getInst] getLocation] x y
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold -net_name hold_net \
      -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    incr added
  }
  detailed_placement
  utl::info FLW 45 [format "round %d: %d slice inputs reached early of their budget, one delay cell each" $round [dict size $short]]
}
utl::info FLW 46 "$added delay cells before slice inputs, [dict size $skipped] inputs left short"
