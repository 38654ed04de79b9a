foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

set block [ord::get_db_block]
set failures 0

proc fail {text} {
  upvar failures failures
  puts "ci_check_placed: FAIL $text"
  incr failures
}

# constraints read cleanly
# a name that matches nothing is only a warning while reading, so any message
# at all fails the check
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(SDC)} error]
set messages [sta::redirect_string_end]
if {$read_failed} {
  fail "constraints stop with: $error"
}
foreach line [split [string trim $messages] "\n"] {
  fail "constraints: $line"
}

# constrained endpoints
sta::redirect_string_begin
set constrained [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]
set report [sta::redirect_string_end]
if {!$constrained} {
  fail "timing is not fully constrained"
}
foreach line [split $report "\n"] {
  if {[string match " *" $line]} {
    if {[incr shown] <= 5} {
      puts "ci_check_placed:   [string trim $line]"
    }
  } elseif {$line ne ""} {
    puts "ci_check_placed: $line"
    set shown 0
  }
}

# legal cell placement
sta::redirect_string_begin
set illegal [catch {check_placement -verbose} error]
set report [sta::redirect_string_end]
if {$illegal} {
  fail "cell placement: $error"
  foreach line [lrange [split [string trim $report] "\n"] 0 9] {
    puts "ci_check_placed:   $line"
  }
}

# legal macros
# a macro counts as off grid when a signal pin misses the tracks of its
# layer, where the router could not reach it
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set others [lrange $macros [expr {[lsearch -exact $macros $macro] + 1}] end]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$macro getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $others {
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set pin_box [$iterm getBBox]
    if {$tracks eq "NULL"} {
      incr off_track
    } elseif {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[lsearch -exact -integer -sorted [$tracks getGridY] $centre] < 0} {
        incr off_track
      }
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[lsearch -exact -integer -sorted [$tracks getGridX] $centre] < 0} {
        incr off_track
      }
    }
  }
  if {$off_track > 0} {
    fail "macro $name has $off_track signal pins off the routing tracks"
  }
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 20} {
  fail "[expr {$unconnected - 20}] more supply pins unconnected"
}

puts "ci_check_placed: [llength $macros] macros, [llength [$block getInsts]] instances"
if {$failures > 0} {
  puts "ci_check_placed: FAIL $failures"
  exit 1
}
puts "ci_check_placed: PASS"
