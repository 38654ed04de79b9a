# the alarm hold ECO on the routed top
# The patched top's synthesized netlist gives the new logic. Registers keep
# their names across synthesis runs, gates and nets do not, so only the
# changed registers' fan-in cones are taken from it, and each net of a cone
# that is a register's output through buffers and inverters alone is met by
# the routed top's own copy of that signal.
set out $::env(OUT)
file mkdir $out

# the fast corner alone, as sign-off times hold: with both corners loaded
# the global routes' estimate read the sensor's alarm input 10 ps better than
# extraction did
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set ::removed {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_thread_count $::env(THREADS)

proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

proc is_register {master} {
  foreach pattern {DFF* SDF* ICG* DHL* DLL*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {master} {
  expr {[string match BUF* $master] || [string match HB* $master]}
}

proc is_inverter {master} {
  string match INV* $master
}

proc output_pin {master pin} {
  set mterm [[$::db findMaster $master] findMTerm $pin]
  if {$mterm eq "NULL"} {
    return 0
  }
  expr {[$mterm getIoType] eq "OUTPUT"}
}

# the synthesized netlist: each cell's master and pins, each net's driver
proc read_synthesized {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set pattern {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);}
  foreach {whole master name body} [regexp -all -inline $pattern $text] {
    if {$master eq "module"} continue
    set name [string trimleft $name \\]
    set pins {}
    foreach {pin_whole pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      set net [string trim [string trimleft $net \\]]
      lappend pins $pin $net
      if {[output_pin $master $pin]} {
        set ::synth_driver($net) [list $name $pin]
      }
    }
    set ::synth_master($name) $master
    set ::synth_pins($name) $pins
  }
}

proc synth_input {cell pin} {
  dict get $::synth_pins($cell) $pin
}

# a net that is a register's output or a port through buffers and inverters
# alone: {source pin inversion}, else empty
proc synth_signature {net} {
  set inversion 0
  while {1} {
    if {![info exists ::synth_driver($net)]} {
      return [list PORT $net $inversion]
    }
    lassign $::synth_driver($net) cell pin
    set master $::synth_master($cell)
    if {[is_register $master]} {
      return [list $cell $pin $inversion]
    }
    if {[is_buffer $master]} {
      set net [synth_input $cell A]
    } elseif {[is_inverter $master]} {
      set inversion [expr {1 - $inversion}]
      set net [synth_input $cell A]
    } else {
      return {}
    }
  }
}

# the flow's own names escape brackets that are no bus index
proc routed_name {name} {
  regsub -all {([][])} $name {\\\1} escaped
  return $escaped
}

proc find_register {name} {
  set inst [$::block findInst [routed_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the routed top's copies of a signal: the nets reached from its source
# through buffers and inverters, each with its inversion; port nets and the
# outputs of delay cells are passed through but not offered
proc routed_copies {signature} {
  lassign $signature source pin inversion
  if {$source eq "PORT"} {
    set net [$::block findNet $pin]
  } else {
    set inst [find_register $source]
    if {$inst eq "NULL"} {
      return {}
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    return {}
  }
  set copies {}
  set queue [list $net 0 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net parity offered]
    if {$offered && [llength [$net getBTerms]] == 0} {
      lappend copies $net $parity
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[info exists ::eco_cells([$load getName])]} continue
      set master [[$load getMaster] getName]
      if {[is_buffer $master]} {
        set next_parity $parity
      } elseif {[is_inverter $master]} {
        set next_parity [expr {1 - $parity}]
      } else {
        continue
      }
      set next [[$load findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend queue $next $next_parity [expr {![string match HB* $master]}]
      }
    }
  }
  set wanted {}
  foreach {net parity} $copies {
    if {$parity == $inversion} {
      lappend wanted $net
    }
  }
  return $wanted
}

proc nearest_net {nets place} {
  set best NULL
  set best_distance 1e18
  foreach net $nets {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set d [distance [location [$driver getInst]] $place]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create $::block crossings_$name]
  if {$net eq "NULL"} {
    eco_fail "net crossings_$name exists"
  }
  $net setSigType SIGNAL
  set ::touched([$net getName]) 1
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  set ::touched([$net getName]) 1
}

# a routed net for a net of the synthesized netlist: the nearest copy of
# the same signal, or a new cell as synthesis built it
proc realise {net} {
  if {[info exists ::realised($net)]} {
    return $::realised($net)
  }
  set signature [synth_signature $net]
  if {$signature ne ""} {
    set copy [nearest_net [routed_copies $signature] $::anchor]
    if {$copy ne "NULL"} {
      puts "eco: $net is [$copy getName] ([lindex $signature 0] [lindex $signature 1], inverted [lindex $signature 2])"
      set ::touched([$copy getName]) 1
      set ::realised($net) $copy
      return $copy
    }
  }
  if {![info exists ::synth_driver($net)]} {
    eco_fail "$net has no driver in the synthesized netlist and no copy in the routed top"
  }
  lassign $::synth_driver($net) cell pin
  set master $::synth_master($cell)
  if {[is_register $master]} {
    eco_fail "register $cell is neither in the routed top nor among the new registers"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] crossings$cell]
  set ::eco_cells([$inst getName]) $inst
  set output [new_net $net]
  set ::realised($net) $output
  foreach {input input_net} $::synth_pins($cell) {
    if {$input eq $pin} {
      connect $inst $pin $output
    } else {
      connect $inst $input [realise $input_net]
    }
  }
  puts "eco: added [$inst getName] $master"
  return $output
}

# remove a net that drives nothing and the logic that only it used
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_iterm $net]
  set ::touched([$net getName]) 1
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_register $master] || [$inst isBlock]} return
  # the inputs lose a pin, so their wires are routed again, or a stub would
  # stay where the gate stood
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
      set ::touched([[$iterm getNet] getName]) 1
    }
  }
  puts "eco: removed [$inst getName] $master"
  lappend ::removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

read_synthesized $::env(SYNTH_NETLIST)

# placements before the edit, to prove that no other cell moves
foreach inst [$block getInsts] {
  set start([$inst getName]) [$inst getLocation]
}

# routing layers as the flow's
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# changed registers, each under its new name where synthesis now names its
# cell type differently
set changed {}
set file [open $::env(CHANGED_REGISTERS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name old
  if {$old ne ""} {
    set inst [find_register $old]
    if {$inst eq "NULL"} {
      eco_fail "renamed register $old is missing"
    }
    $inst rename [routed_name $name]
    puts "eco: renamed $old to $name"
  }
  if {[find_register $name] eq "NULL" || ![info exists ::synth_master($name)]} {
    eco_fail "changed register $name is missing"
  }
  lappend changed $name
}
close $file
if {[llength $changed] == 0} {
  eco_fail "no changed register"
}
set added_registers {}
foreach name [lsort [array names ::synth_master]] {
  if {[is_register $::synth_master($name)] && [find_register $name] eq "NULL"} {
    lappend added_registers $name
  }
}

# the clock port that a routed clock pin hangs on, through the tree's
# buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# each new register's anchor: the changed register of its own clock port
# whose name shares the longest start with its own
proc common_start {a b} {
  set length 0
  while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
    incr length
  }
  return $length
}

proc synth_clock {name} {
  dict get $::synth_pins($name) CLK
}

set ::anchors {}
foreach name $added_registers {
  set best ""
  set best_length -1
  foreach candidate $changed {
    if {[synth_clock $candidate] ne [synth_clock $name]} continue
    set length [common_start $name $candidate]
    if {$length > $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  if {$best eq ""} {
    eco_fail "no changed register on the clock of $name"
  }
  dict set ::anchors $name $best
}

# new registers, as scan flip-flops on their anchor's clock leaf and enable
set clock_nets {}
foreach name $added_registers {
  set anchor_inst [find_register [dict get $::anchors $name]]
  set master $::synth_master($name)
  if {![regsub {^DFFHQN} $master SDFH scan_master]} {
    eco_fail "register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [routed_name $name]]
  set ::eco_cells([$inst getName]) $inst
  set clock_net [[$anchor_inst findITerm CLK] getNet]
  lappend clock_nets $clock_net
  connect $inst CLK $clock_net
  connect $inst SE [[$anchor_inst findITerm SE] getNet]
  set output_net [dict get $::synth_pins($name) QN]
  set ::realised($output_net) [new_net $output_net]
  connect $inst QN $::realised($output_net)
  $inst setLocation {*}[location $anchor_inst]
  $inst setPlacementStatus PLACED
  puts "eco: added [$inst getName] $scan_master at [dict get $::anchors $name]"
}

# next-state logic of every changed and new register, each cone's copies of
# a signal taken nearest its own register
foreach name [concat $changed $added_registers] {
  set inst [find_register $name]
  set ::anchor [location $inst]
  set data [realise [dict get $::synth_pins($name) D]]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set ::touched([$old getName]) 1
    $iterm disconnect
  }
  $iterm connect $data
  if {$old ne "NULL"} {
    sweep $old
  }
}

# places: each gate at the mean of the cells it connects, from its
# register's place
foreach name [array names ::eco_cells] {
  set inst $::eco_cells($name)
  if {[$inst getPlacementStatus] ne "PLACED"} {
    $inst setLocation {*}[location [find_register [lindex $changed 0]]]
    $inst setPlacementStatus PLACED
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach name [lsort [array names ::eco_cells]] {
    set inst $::eco_cells($name)
    if {[is_register [[$inst getMaster] getName]]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour isBlock]} continue
        lassign [location $neighbour] nx ny
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}

# timing names, with brackets escaped
proc timing_pin {name} {
  regsub -all {([][])} $name {\\\1} pattern
  get_pins $pattern
}

# the new logic on nets of the routed top: where its loads lie far from the
# net's driver, one buffer beside the driver carries them, so that the
# routed net's own paths keep their wire
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set far_loads [dict create]
foreach name [lsort [array names ::eco_cells]] {
  set inst $::eco_cells($name)
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [info exists ::eco_cells([[$driver getInst] getName])]} continue
    dict lappend far_loads [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
dict for {net_name loads} $far_loads {
  set driver [driver_iterm [$block findNet $net_name]]
  set place [location [$driver getInst]]
  set x 0
  set y 0
  foreach load $loads {
    lassign [location [$block findInst [lindex [split $load /] 0]]] nx ny
    set x [expr {$x + $nx}]
    set y [expr {$y + $ny}]
  }
  set mean [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  if {[distance $place $mean] <= $::env(ISOLATE_DISTANCE) * 1000} continue
  insert_buffer -buffer_cell $::env(ISOLATE_BUFFER) -load_pins [concat {*}[lmap load $loads {timing_pin $load}]] \
    -buffer_name isolate -net_name isolate_net \
    -location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
  puts "eco: isolated $net_name, [llength $loads] loads [expr {[distance $place $mean] / 1000.0}] um away"
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set ::eco_cells([$inst getName]) $inst
    puts "eco: added [$inst getName] [[$inst getMaster] getName]"
    foreach pin {A Y} {
      set ::touched([[[$inst findITerm $pin] getNet] getName]) 1
    }
  }
}

# nets of many loads: synthesis leaves their buffers to the layout, so each
# new net with more than FANOUT_LIMIT loads gets one strong buffer at the
# mean place of its loads
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach name [lsort [array names ::eco_cells]] {
  set inst $::eco_cells($name)
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads {}
    set x 0
    set y 0
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
      lassign [location [$other getInst]] nx ny
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
    }
    if {[llength $loads] <= $::env(FANOUT_LIMIT)} continue
    set count [llength $loads]
    insert_buffer -buffer_cell $::env(FANOUT_BUFFER) -load_pins [concat {*}[lmap load $loads {timing_pin $load}]] \
      -buffer_name fanout -net_name fanout_net \
      -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
    puts "eco: buffered [$net getName], $count loads"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set ::eco_cells([$inst getName]) $inst
    puts "eco: added [$inst getName] [[$inst getMaster] getName]"
    foreach pin {A Y} {
      set ::touched([[[$inst findITerm $pin] getNet] getName]) 1
    }
  }
}

# scan: each anchor's new flip-flops join a chain of their own clock at its
# link nearest the anchor, in order of distance along the way
set ::successor_pins {}
foreach anchor [lsort -unique [dict values $::anchors]] {
  set anchor_inst [find_register $anchor]
  set place [location $anchor_inst]
  set root [clock_root [$anchor_inst findITerm CLK]]
  set group {}
  foreach name $added_registers {
    if {[dict get $::anchors $name] eq $anchor} {
      lappend group $name
    }
  }
  set link_from NULL
  set link_to NULL
  set best 1e18
  foreach inst [$block getInsts] {
    if {[info exists ::eco_cells([$inst getName])]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set d [distance [location $inst] $place]
    if {$d >= $best} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} continue
      if {[info exists ::eco_cells([[$iterm getInst] getName])]} continue
      if {[clock_root [$inst findITerm CLK]] ne $root} continue
      set best $d
      set link_from $inst
      set link_to $iterm
    }
  }
  if {$link_from eq "NULL"} {
    eco_fail "no scan link of clock $root near $anchor"
  }
  set chain_net [[$link_from findITerm QN] getNet]
  $link_to disconnect
  set ::touched([$chain_net getName]) 1
  set position [location $link_from]
  set remaining $group
  set order {}
  while {[llength $remaining] > 0} {
    set next [lindex $remaining 0]
    foreach name $remaining {
      if {[distance [location [find_register $name]] $position] < [distance [location [find_register $next]] $position]} {
        set next $name
      }
    }
    set remaining [lsearch -all -inline -exact -not $remaining $next]
    set inst [find_register $next]
    connect $inst SI $chain_net
    set chain_net [[$inst findITerm QN] getNet]
    set position [location $inst]
    lappend order $next
  }
  $link_to connect $chain_net
  set ::touched([$chain_net getName]) 1
  lappend ::successor_pins "[[$link_to getInst] getName]/SI"
  puts "eco: scan order [$link_from getName] $order [[$link_to getInst] getName] on $root"
}

# legalize the new cells alone
proc place_new_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[info exists ::eco_cells([$inst getName])]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
global_connect
place_new_cells

global_route -end_incremental

# hold on the routed wires at the new data and scan inputs and at every
# register on the clock leaf that the new flip-flops load, with the kit's
# delay cells where it falls short: the leaf's added load delays its clock,
# and the sensor's alarm reaches the leaf's first register with no delay of
# its own
set hold_buffers 0
set ::clock_nets [lsort -unique $clock_nets]
set ::changed $changed


proc eco_inputs {} {
  set pins {}
  foreach name [lsort [array names ::eco_cells]] {
    foreach pin {D SI} {
      if {[$::eco_cells($name) findITerm $pin] ne "NULL"} {
        lappend pins "$name/$pin"
      }
    }
  }
  foreach clock_net $::clock_nets {
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      if {[info exists ::eco_cells([$inst getName])]} continue
      if {![is_register [[$inst getMaster] getName]]} continue
      foreach pin {D SI} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend pins "[$inst getName]/$pin"
        }
      }
    }
  }
  foreach name $::changed {
    lappend pins "[[find_register $name] getName]/D"
  }
  lappend pins {*}$::successor_pins
  return [lsort -unique $pins]
}

proc hold_shortfalls {label} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set short {}
  foreach name [eco_inputs] {
    set slack [get_property [timing_pin $name] slack_min]
    puts [format "eco: hold %s %s %.1f ps" $label $name $slack]
    if {$slack < $::env(HOLD_FLOOR)} {
      lappend short $name
    }
  }
  return $short
}

proc route_touched {} {
  foreach name [lsort [array names ::touched]] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::env(OUT)/eco_route_drc.rpt -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route -output_drc $::env(OUT)/eco_route_drc.rpt -verbose 1
    incr rounds
  }
}

route_touched
set short [hold_shortfalls routed]
if {[llength $short] > 0} {
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  # named as the flow names its hold buffers, so that the census counts them
  foreach name $short {
    set box [[$block findITerm $name] getBBox]
    insert_buffer -buffer_cell $::env(HOLD_CELL) -load_pins [timing_pin $name] \
      -buffer_name hold -net_name hold_net \
      -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    incr hold_buffers
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set ::eco_cells([$inst getName]) $inst
      puts "eco: added [$inst getName] [[$inst getMaster] getName]"
      foreach pin {A Y} {
        set ::touched([[[$inst findITerm $pin] getNet] getName]) 1
      }
    }
  }
  global_connect
  place_new_cells
  global_route -end_incremental
  route_touched
  hold_shortfalls "with delay cells"
}
puts "eco: hold buffers $hold_buffers"
if {$hold_buffers > $::env(MAX_HOLD_BUFFERS)} {
  eco_fail "$hold_buffers hold buffers, more than $::env(MAX_HOLD_BUFFERS)"
}

# no start cell may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)] && [$inst getLocation] ne $start($name)} {
    puts "eco: moved $name"
    incr moved
  }
}
if {$moved > 0} {
  eco_fail "$moved start cells moved"
}

puts "eco: [llength [array names ::eco_cells]] cells added, [llength $::removed] removed, [llength [array names ::touched]] nets touched"

check_antennas -report_file $out/eco_antennas.log
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "eco: unrouted [$net getName]"
    incr unrouted
  }
}
if {$unrouted > 0} {
  eco_fail "$unrouted unrouted nets"
}

write_db $::env(OUT_ODB)
puts "eco: wrote $::env(OUT_ODB)"
