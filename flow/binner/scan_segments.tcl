# Chain 16 would hold all of the top's clk flops, some 2,700, against about
# 1,450 in each slice chain. Each slice chain therefore takes a segment of the
# top's flops behind the slice's scan output pin, so that every chain on clk
# has about the same length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]
}

# the scan flop whose SI a net reaches, through buffers only
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      set found [scan_successor $output]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# the output port that a net reaches, through buffers only
proc buffered_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      set found [buffered_port $output]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

# chain 16 as stitched
set head_net [[$block findBTerm {scan_in[16]}] getNet]
set members {}
set inst [scan_successor $head_net]
while {$inst ne ""} {
  lappend members $inst
  set inst [scan_successor [[$inst findITerm QN] getNet]]
}
if {[llength $members] == 0} {
  error "scan segments: chain 16 holds no flop"
}

# slice chains, each with the top port that its scan output reaches
set slice_chains {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "bin_slice"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner]} continue
    set net [$iterm getNet]
    set port [expr {$net eq "NULL" ? "" : [buffered_port $net]}]
    if {$port eq "" || ![string match {scan_out\[*\]} [$port getName]]} {
      error "scan segments: [$inst getName]/scan_out\[$inner\] reaches no scan output port"
    }
    set flops [lindex $::env(SCAN_SEGMENT_FLOPS) $inner]
    if {$flops eq ""} {
      error "scan segments: SCAN_SEGMENT_FLOPS gives no length for slice chain $inner"
    }
    set box [$iterm getBBox]
    lappend slice_chains [list $iterm $port $flops [$box xCenter] [$box yCenter]]
  }
}

# Each segment is a run of chain 16 as the restitch ordered it, leaf by leaf
# in the tree's order, so that its links are those of that order. A run
# starts as near its slice pin as the runs already taken allow, nearest
# first over all slice chains. Neither end of a run is a synchronizer's
# first stage, and its last flop drives no output port straight, since the
# scan output can't join that port's net. Chain 16 keeps its own first and
# last flops, which the restitch chose.
proc may_end {inst} {
  expr {![regexp {\.stage_1(\$|$)} [$inst getName]] && ![llength [[[$inst findITerm QN] getNet] getBTerms]]}
}
set count [llength $members]
set starts {}
foreach chain $slice_chains index [lsearch -all $slice_chains *] {
  lassign $chain pin port flops x y
  for {set first 1} {$first + $flops < $count} {incr first} {
    set head [lindex $members $first]
    if {![may_end $head] || ![may_end [lindex $members [expr {$first + $flops - 1}]]]} continue
    lappend starts [list [distance $head $x $y] $index $first]
  }
}
set runs [lmap chain $slice_chains {list}]
set taken {}
foreach start [lsort -integer -index 0 $starts] {
  lassign $start gap index first
  if {[llength [lindex $runs $index]]} continue
  set last [expr {$first + [lindex $slice_chains $index 2] - 1}]
  set free 1
  foreach run $taken {
    if {$first <= [lindex $run 1] && $last >= [lindex $run 0]} {
      set free 0
      break
    }
  }
  if {!$free} continue
  lset runs $index [list $first $last]
  lappend taken [list $first $last]
}
foreach chain $slice_chains run $runs {
  if {![llength $run]} {
    error "scan segments: no run of chain 16 is left for [[lindex $chain 1] getName]"
  }
}

# chain 16 joined again without the runs
set orphans {}
set in_run [lrepeat $count 0]
foreach run $taken {
  for {set i [lindex $run 0]} {$i <= [lindex $run 1]} {incr i} {
    lset in_run $i 1
  }
}
set previous $head_net
set kept 0
foreach inst $members flag $in_run {
  if {$flag} continue
  set si [$inst findITerm SI]
  set old [$si getNet]
  if {$old ne $previous} {
    $si disconnect
    $si connect $previous
    lappend orphans $old
  }
  set previous [[$inst findITerm QN] getNet]
  incr kept
}
utl::info FLW 50 "chain 16 keeps $kept of its $count flops"

# each run from its slice pin to the chain's scan output port
foreach chain $slice_chains run $runs {
  lassign $chain pin port
  set order [lrange $members {*}$run]
  set previous [$pin getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      lappend orphans $old
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  lappend orphans $old

  set leaves [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]
  set xs [lmap inst $order {expr {[lindex [$inst getLocation] 0] / double($dbu)}}]
  utl::info FLW 51 [format "scan segment behind %s/%s to %s: flops %d to %d of chain 16, %d on %d leaves, x %.1f to %.1f um" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] [$port getName] {*}$run [llength $order] [llength $leaves] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# buffers left driving nothing
set removed 0
while {[llength $orphans]} {
  set next {}
  foreach net [lsort -unique $orphans] {
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend next $input
    }
  }
  set orphans $next
}
utl::info FLW 52 "scan segments: $removed buffers left without loads removed"
