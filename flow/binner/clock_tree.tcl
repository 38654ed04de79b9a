set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# clk's tree of the top's registers
# The tree builder's first buffer takes clk where it reaches the spine, at
# the foot of its unbuffered descent of the centre channel.
set register_root ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend register_root [$iterm getInst]
  }
}
if {[llength $register_root] != 1} {
  utl::error FLW 32 "clk drives [llength $register_root] tree buffers, not one"
}
lassign [[lindex $register_root 0] getLocation] root_x root_y

proc new_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  [$inst findITerm Y] getNet
}

# slice branch
# A buffer beside the register tree's root drives one buffer at the middle
# of each half, on the spine's centre line, and that drives one buffer beside
# each of the half's four slice clock pins. Every slice pin is reached
# through three buffers, and the last of them drives only the pin, whose
# 10.9 fF would otherwise slow the wires of the half. A half buffer driving
# its four pins, or one driving its outer pair straight, gave later pins by
# 20 ps and more. The branch's cells are LVT, since the slice pins must lead
# the registers and every stage the branch saves brings the registers in.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set pin_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set halves [dict create]
set pin_rows {}
foreach entry $::slice_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm $pin_name] getBBox]
  dict lappend halves [expr {[$box xCenter] < $root_x ? "west" : "east"}] [list $inst $pin_name $box]
  lappend pin_rows [$box yCenter]
}
set spine_middle [expr {([tcl::mathfunc::min {*}$pin_rows] + [tcl::mathfunc::max {*}$pin_rows]) / 2}]

set slice_root [new_buffer $trunk_master clk_slice_root $clock_net $root_x $root_y]
dict for {half members} $halves {
  if {[llength $members] != 4} {
    utl::error FLW 33 "the $half half holds [llength $members] slice clock pins, not 4"
  }
  set columns [lmap member $members {[lindex $member 2] xCenter}]
  set half_x [expr {([tcl::mathfunc::min {*}$columns] + [tcl::mathfunc::max {*}$columns]) / 2}]
  set half_buffer [new_buffer $trunk_master clk_slice_$half [output_net $slice_root] $half_x $spine_middle]
  foreach member $members {
    lassign $member inst pin_name box
    set toward_spine [expr {[$box yCenter] < $spine_middle ? 1 : -1}]
    set pin_buffer [new_buffer $pin_master clk_[$inst getName] [output_net $half_buffer] \
      [$box xCenter] [expr {[$box yCenter] + $toward_spine * 2 * $dbu}]]
    [$inst findITerm $pin_name] connect [output_net $pin_buffer]
  }
}
detailed_placement

# lead of the slice pins
# A slice's port registers are clocked the slice's own port arrival after an
# ideal edge at its clock pin, and later by as much as its view's insertion
# delay grows with the edge's slew there. Each slice pin must lead the mean
# arrival at the top's registers by that sum, so that both ends of every
# boundary path are clocked together.
global register_pins slice_pins lead_table
set file [open $::env(SLICE_PORT_ARRIVAL)]
set port_arrival [lindex [read $file] 0]
close $file

set file [open [file join [file dirname $::env(SLICE_PORT_ARRIVAL)] bin_slice_slow.lib]]
set view [read $file]
close $file
set table_pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
set found [regexp $table_pattern $view -> template values]
if {$found} {
  set index_pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  set found [regexp $index_pattern $view -> slews]
}
if {!$found} {
  utl::error FLW 37 "the slice's slow view holds no insertion delay table"
}
set lead_table {}
foreach slew [split $slews ,] value [split $values ,] {
  lappend lead_table [list $slew [expr {$port_arrival + $value - [lindex [split $values ,] 0]}]]
}

proc lead_at {slew} {
  set previous [lindex $::lead_table 0]
  foreach entry [lrange $::lead_table 1 end] {
    if {$slew <= [lindex $entry 0]} {
      lassign $previous low_slew low_lead
      lassign $entry high_slew high_lead
      return [expr {$low_lead + ($slew - $low_slew) * ($high_lead - $low_lead) / ($high_slew - $low_slew)}]
    }
    set previous $entry
  }
  lindex $previous 1
}

set register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  lappend register_pins $pin
}
set slice_pins [lmap entry $::slice_clock_pins {get_pins [join $entry /]}]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# how far a slice pin's arrival is from its own target, early counting
# negative
proc slice_error {pin registers} {
  expr {[get_property $pin arrival_max_rise] - ($registers - [lead_at [get_property $pin slew_max_rise]])}
}

# the lead is judged at the slow corner without derates; the constraints are
# read again after this
set_timing_derate -late 1.0
set_timing_derate -early 1.0
proc lead_error {} {
  estimate_parasitics -placement
  set registers [mean_arrival $::register_pins]
  set sum 0.0
  foreach pin $::slice_pins {
    set sum [expr {$sum + [slice_error $pin $registers]}]
  }
  expr {-$sum / [llength $::slice_pins]}
}

# pads in both threshold voltages, for steps fine enough once the slice
# pins are early by less than an RVT buffer's delay
set pad_masters {}
foreach vt {R L} {
  foreach name {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
    lappend pad_masters [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
  }
}

# Pads go on one side only, after the slice branch's root when the
# registers are late enough and after the register tree's root when they are
# not, so that the load on clk's descent stays as it is. Each pad takes the
# size that brings the lead nearest; a pad that would not bring it nearer is
# taken out again.
set error [lead_error]
set padded_inst [expr {$error > 0 ? $slice_root : [lindex $register_root 0]}]
set padded_pin [$padded_inst findITerm Y]
lassign [$padded_inst getLocation] pad_x pad_y
set padding 0
while {abs($error) > 4.0 && $padding < 12} {
  incr padding
  set net [$padded_pin getNet]
  $padded_pin disconnect
  set pad_input [odb::dbNet_create $block clk_pad_${padding}_in]
  $pad_input setSigType CLOCK
  $padded_pin connect $pad_input
  set pad [odb::dbInst_create $block $buffer_master clk_pad_$padding]
  [$pad findITerm A] connect $pad_input
  [$pad findITerm Y] connect $net
  $pad setLocation $pad_x $pad_y
  $pad setPlacementStatus PLACED
  detailed_placement

  set best ""
  foreach master $pad_masters {
    $pad swapMaster $master
    set trial [lead_error]
    if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
      set best [list $master $trial]
    }
  }
  if {abs([lindex $best 1]) >= abs($error)} {
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_input
    $padded_pin connect $net
    break
  }
  $pad swapMaster [lindex $best 0]
  set error [lead_error]
  utl::info FLW 34 [format "clock pad %d, %s after %s: lead off by %.1f ps" $padding \
    [[lindex $best 0] getName] [$padded_inst getName] $error]
}
detailed_placement

# each slice's own pin buffer takes the size and threshold voltage that bring
# that slice nearest its target, since the halves' wires differ by some 13 ps
# at the slow corner
set trim_masters {}
foreach vt {L R} {
  foreach name {BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f} {
    lappend trim_masters [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
  }
}
foreach entry $::slice_clock_pins pin $slice_pins {
  lassign $entry inst_name pin_name
  set buffer [[[[[$block findInst $inst_name] findITerm $pin_name] getNet] getFirstOutput] getInst]
  set best ""
  foreach master $trim_masters {
    $buffer swapMaster $master
    estimate_parasitics -placement
    set trial [slice_error $pin [mean_arrival $register_pins]]
    if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
      set best [list $master $trial]
    }
  }
  $buffer swapMaster [lindex $best 0]
  utl::info FLW 38 [format "%s: %s beside the pin, %.1f ps from its target" [get_full_name $pin] \
    [[lindex $best 0] getName] [lindex $best 1]]
}
detailed_placement

set error [lead_error]
if {abs($error) > 10.0} {
  utl::error FLW 35 [format "the slice pins' lead is off by %.1f ps" $error]
}
utl::info FLW 36 [format "registers at %.1f ps, slice pins at %.1f ps, lead off by %.1f ps" \
  [mean_arrival $register_pins] [mean_arrival $slice_pins] $error]
