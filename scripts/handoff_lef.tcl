set failed 0
proc verdict {file ok detail} {
  global failed
  if {$ok} {
    puts "handoff_check: [file tail $file] PASS $detail"
  } else {
    puts "handoff_check: [file tail $file] FAIL $detail"
    incr failed
  }
}

# a view that can't be read ends the session, since the rest reads it
proc read_view {command file} {
  if {[catch {$command $file} message]} {
    verdict $file 0 "unreadable: $message"
    puts "handoff_check: FAIL"
    exit 1
  }
}

read_view read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_view read_lef $lef
}
foreach lef $::env(LEFS) {
  read_view read_lef $lef
}
foreach lib $::env(LIBS) {
  read_view read_liberty $lib
}
read_view read_verilog $::env(NETLIST)
if {[catch {link_design $::env(DESIGN)} message]} {
  verdict $::env(NETLIST) 0 "does not link: $message"
  puts "handoff_check: FAIL"
  exit 1
}

set db [ord::get_db]
set block [ord::get_db_block]

# signal pins as {name direction}
proc master_pins {master} {
  set pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend pins [list [$term getName] [$term getIoType]]
    }
  }
  lsort $pins
}

# every hand-off macro: a block with an outline, a shape for every pin and
# both supplies, and the pins of each of its Liberty views
foreach name $::env(MACROS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    verdict $name.lef 0 "no LEF defines $name"
    continue
  }
  set shapeless {}
  set supplies {}
  foreach term [$master getMTerms] {
    set boxes 0
    foreach pin [$term getMPins] {
      incr boxes [llength [$pin getGeometry]]
    }
    if {!$boxes} {
      lappend shapeless [$term getName]
    }
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    }
  }
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  set pins [master_pins $master]
  verdict $name.lef [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0 && [llength $pins]
    && ![llength $shapeless] && [llength $supplies] >= 2}] \
    "$name [$master getType] $width x $height um, [llength $pins] signal pins, supplies [lsort $supplies][expr {[llength $shapeless] ? ", pins without shape: [lrange $shapeless 0 4]" : ""}]"

  set views [get_lib_cells -quiet */$name]
  if {![llength $views]} {
    verdict $name.lef 0 "no Liberty view of $name was read"
  }
  foreach view $views {
    set library [lindex [split [get_full_name $view] /] 0]
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $view] {
      if {![$pin is_bus]} {
        lappend lib_pins [list [get_name $pin] [string toupper [get_property $pin direction]]]
      }
    }
    set lib_pins [lsort $lib_pins]
    set missing [lmap pin $pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
    set extra [lmap pin $lib_pins { expr {$pin in $pins ? [continue] : $pin} }]
    verdict $library.lib [expr {![llength $missing] && ![llength $extra]}] \
      "[llength $lib_pins] pins of $name as in its LEF[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}][expr {[llength $extra] ? ", not in the LEF [lrange $extra 0 4]" : ""}]"
  }
}

# the level's own abstract against its netlist's ports
set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend ports [list [$term getName] [$term getIoType]]
  }
}
set ports [lsort $ports]
set own [$db findMaster $::env(DESIGN)]
if {$own ne "NULL"} {
  set pins [master_pins $own]
  set missing [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
  set extra [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]
  verdict $::env(DESIGN).lef [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $pins] signal pins against [llength $ports] ports of $::env(NETLIST)[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}][expr {[llength $extra] ? ", extra [lrange $extra 0 4]" : ""}]"
}

# instances of the hand-off macros in the netlist
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
foreach {name expected} $::env(INSTANCES) {
  set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  verdict $::env(NETLIST) [expr {$found == $expected}] "$name instances: $found, expected $expected"
}

if {$failed} {
  puts "handoff_check: FAIL $failed"
  exit 1
}
puts "handoff_check: PASS"
