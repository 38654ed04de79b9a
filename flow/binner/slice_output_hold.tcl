# hold on paths from slice outputs, by the port budgets
# The slices' views give each output the delay of the slice's own logic,
# long after the port budgets let it change, so hold repair at the top sees
# nothing to do on paths from slice outputs. The budgets let an output change
# as soon as the slice's port registers are clocked at their mean arrival:
# the slice's port arrival after an ideal edge at its clock pin, and later as
# the view's insertion delay grows with the edge's slew there. That is set as
# each output's earliest delay at each corner, and each register that such a
# path reaches too early gets a delay cell before its data pin. Hold timing
# takes the slice pin's clock and this delay 5% early, where the budgets
# count from the mean, so both are given back in the delay. The 4 ps of early
# margin that the budgets keep at the fast corner are asked for at both. The scan
# outputs count too, since each leads to the scan input of a top flop.
# Given to the stage's own hold repair, the same delays took six and more
# hold buffers for each register, 771 to 1,206 in all.
set block [ord::get_db_block]
set derate 0.05
set views [file dirname $::env(SLICE_PORT_ARRIVAL)]

set port_arrival [dict create]
foreach {corner name} {slow bin_slice_port_arrival.txt fast bin_slice_port_arrival_fast.txt} {
  set file [open [file join $views $name]]
  dict set port_arrival $corner [lindex [read $file] 0]
  close $file
}
set keep 4.0

# the slow view's insertion delay against the slew at the clock pin
set file [open [file join $views bin_slice_slow.lib]]
set view [read $file]
close $file
set table_pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
regexp $table_pattern $view -> template values
regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $view -> slews
proc insertion {slew slews values} {
  set slews [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      set a [lindex $values [expr {$i - 1}]]
      set b [lindex $values $i]
      return [expr {$a + ($slew - $low) * ($b - $a) / ($high - $low)}]
    }
  }
}

foreach corner {slow fast} {
  set scale [expr {[dict get $port_arrival $corner] / [dict get $port_arrival slow]}]
  set sdf [file join $::env(RESULTS_DIR) slice_outputs_$corner.sdf]
  set file [open $sdf w]
  puts $file "(DELAYFILE\n(SDFVERSION \"3.0\")\n(DESIGN \"[$block getName]\")\n(TIMESCALE 1ps)"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bin_slice"} continue
    set pin [get_pins [$inst getName]/clk]
    set slew [get_property $pin slew_max_rise]
    set pin_arrival [expr {[get_property $pin arrival_max_rise] / (1 + $derate) * $scale}]
    set later [expr {([insertion $slew $slews $values] - [insertion 0 $slews $values]) * $scale}]
    set earliest [expr {($derate * $pin_arrival + [dict get $port_arrival $corner] + $later) / (1 - $derate) - $keep}]
    puts $file "(CELL\n (CELLTYPE \"bin_slice\")\n (INSTANCE [$inst getName])\n (DELAY\n  (ABSOLUTE"
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      puts $file "   (IOPATH (posedge clk) $name (${earliest}::) (${earliest}::))"
    }
    puts $file "  )\n )\n)"
    utl::info FLW 40 [format "%s: outputs change from %.1f ps after its clock pin at the %s corner" [$inst getName] $earliest $corner]
  }
  puts $file ")"
  close $file
  read_sdf -corner $corner $sdf
}

# one delay cell a round before each data pin still too early, sized to the
# shortfall at the slow corner, where the cells are slowest
set outputs [get_pins -of_objects [get_cells -filter "ref_name == bin_slice" *] -filter "direction == output"]
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set added 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set short [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -from $outputs -corner $corner -slack_max 0.0 \
                    -group_path_count 2000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
        dict set short $pin $slack
      }
    }
  }
  if {![dict size $short]} break
  dict for {pin slack} $short {
    set cell [lindex $delay_cells [expr {min(3, int(-$slack / 12.0))}]]
    set iterm [[ord::get_db_block] findITerm $pin]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name hold -net_name hold_net \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr added
  }
  detailed_placement
  utl::info FLW 41 [format "round %d: %d registers reached too early from slice outputs, one delay cell each" $round [dict size $short]]
}
utl::info FLW 42 "$added delay cells on paths from slice outputs"
