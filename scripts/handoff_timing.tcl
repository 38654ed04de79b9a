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
proc read_view {file args} {
  if {[catch {{*}$args $file} message]} {
    verdict $file 0 "unreadable: $message"
    puts "handoff_check: FAIL"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_view $lib read_liberty
}
read_view $::env(NETLIST) read_verilog
if {[catch {link_design $::env(DESIGN)} message]} {
  verdict $::env(NETLIST) 0 "does not link against [llength $::env(LIBS)] Liberty files: $message"
  puts "handoff_check: FAIL"
  exit 1
}

# every instance a cell of the Liberty read, the hand-off macros counted
set counts {}
set unbound {}
foreach inst [get_cells *] {
  set cell [[$inst cell] liberty_cell]
  if {$cell eq "NULL"} {
    lappend unbound [get_full_name $inst]
  } else {
    dict incr counts [get_name $cell]
  }
}
set detail "[llength [get_cells *]] instances at $::env(CORNER_NAME)"
foreach {name expected} $::env(INSTANCES) {
  set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  append detail ", $found of $name"
  if {$found != $expected} {
    append detail " ($expected expected)"
    lappend unbound "$name count"
  }
}
if {[llength $unbound]} {
  append detail ", without a cell: [lrange $unbound 0 4]"
}
verdict $::env(NETLIST) [expr {![llength $unbound]}] $detail

# the level's own Liberty view against the netlist's ports
if {[info exists ::env(OWN_LIB)]} {
  read_view $::env(OWN_LIB) read_liberty
  set ports {}
  foreach port [get_ports *] {
    if {![$port is_bus]} {
      lappend ports [list [get_full_name $port] [get_property $port direction]]
    }
  }
  set views [get_lib_cells -quiet [file rootname [file tail $::env(OWN_LIB)]]/$::env(DESIGN)]
  set pins {}
  foreach pin [get_lib_pins -quiet -of_objects $views] {
    if {![$pin is_bus]} {
      lappend pins [list [get_name $pin] [get_property $pin direction]]
    }
  }
  set missing [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
  set extra [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]
  verdict $::env(OWN_LIB) [expr {[llength $views] == 1 && ![llength $missing] && ![llength $extra]}] \
    "[llength $pins] pins against [llength $ports] ports of $::env(NETLIST)[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}][expr {[llength $extra] ? ", not ports [lrange $extra 0 4]" : ""}]"
}

# parasitics: every driver of a net with loads annotated
read_view $::env(SPEF) read_spef
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated {}
set listed 0
foreach line [split $report "\n"] {
  if {[regexp {^Found} $line]} {
    set listed [regexp {unannotated drivers} $line]
  } elseif {$listed && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
      set pin [get_ports -quiet [string trim $line]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend unannotated [string trim $line]
    }
  }
}
set nets [llength [get_nets *]]
verdict $::env(SPEF) [expr {![llength $unannotated] && [regexp {Found} $report]}] \
  "$nets nets, [llength $unannotated] loaded drivers unannotated[expr {[llength $unannotated] ? ": [lrange $unannotated 0 4]" : ""}]"

# constraints: every file reads, and the clocks they name exist; the
# functional files and the slice's budgets hold scan_en constant by
# themselves, as a chip team's timer reads them, with no setting of the
# session
unset -nocomplain ::env(SIGNOFF_MODE)
foreach sdc $::env(SDCS) {
  read_view $sdc read_sdc
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  verdict $sdc [expr {[llength $clocks] > 0}] "clocks [lsort $clocks]"
  if {([string match *_func.sdc $sdc] || [string match *_budgets.sdc $sdc]) && [llength [get_ports -quiet scan_en]]} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay min_max -group_path_count 1]
    verdict $sdc [expr {[llength $paths] == 0}] \
      "scan_en [expr {[llength $paths] ? "is timed as an input" : "is held constant"}] in the functional mode"
  }
}

if {$failed} {
  puts "handoff_check: FAIL $failed"
  exit 1
}
puts "handoff_check: PASS"
