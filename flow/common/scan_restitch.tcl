# Scan chains stitched by location before the tree cross from one leaf of the
# tree to another at almost every column, and each such link took about two
# hold buffers where the next leaf is clocked later. Once the tree is built,
# each chain keeps its flops but visits them leaf by leaf, from the latest
# clocked leaf to the earliest, so that a link never runs into a later clock.
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# the scan flop whose SI a net reaches, through buffers only
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $inst $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [next_in_chain $output]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return {}
}

# the load that leads a net to an output port, through buffers only
proc port_load {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [port_load $output $port] ne ""} {
        return [list iterm $iterm]
      }
    }
  }
  return {}
}

# whether a buffer's output leads to the port and to nothing else
proc serves_port_alone {output port} {
  set net [$output getNet]
  set bterms [$net getBTerms]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $bterms] == 1 && [[lindex $bterms 0] getName] eq $port} {
    return [expr {[llength $loads] == 0}]
  }
  if {[llength $bterms] || [llength $loads] != 1} {
    return 0
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
    return 0
  }
  serves_port_alone [$inst findITerm Y] $port
}

proc leaf_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] ? $arrival : 0.0}
}

# the tree's cells from the clock port down to a leaf net, through buffers,
# inverters and clock gates
proc leaf_path {net} {
  set path {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set path [linsert $path 0 [$inst getName]]
    set net [$input getNet]
  }
  join $path /
}

set orphans {}
foreach chain $::env(SCAN_CHAINS) {
  set ports [split $chain :]
  set in_port [lindex $ports end-1]
  set out_port [lindex $ports end]

  # the chain as stitched
  set head_net [[$block findBTerm $in_port] getNet]
  set members {}
  set link [next_in_chain $head_net]
  if {$link eq ""} {
    error "scan chain from $in_port: no first flop"
  }
  set head_net [[lindex $link 1] getNet]
  while {$link ne ""} {
    set inst [lindex $link 0]
    lappend members $inst
    set link [next_in_chain [[$inst findITerm QN] getNet]]
  }
  set tail [port_load [[[lindex $members end] findITerm QN] getNet] $out_port]
  if {$tail eq ""} {
    error "scan chain to $out_port: the last flop does not reach the port"
  }

  # leaves, latest first; flops of a leaf from the nearest to the last one
  set leaves [dict create]
  foreach inst $members {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order_of_leaves [lsort -real -decreasing -index 1 [lmap name [dict keys $leaves] {
    list $name [leaf_arrival [lindex [dict get $leaves $name] 0]]
  }]]

  # With SCAN_CHAIN_ORDER = tree the leaves follow the tree instead, so
  # that each link joins two leaves with as much of the tree in common as the
  # tree allows: timing takes the derates off the common part, and two leaves
  # of different branches near the root differ by 5% of the whole latency
  # either way, some 20 ps at the fast corner.
  if {[info exists ::env(SCAN_CHAIN_ORDER)] && $::env(SCAN_CHAIN_ORDER) eq "tree"} {
    set order_of_leaves [lsort -index 1 [lmap entry $order_of_leaves {
      list [lindex $entry 0] [leaf_path [$block findNet [lindex $entry 0]]]
    }]]
  }

  # A long, narrow block gives SCAN_CHAIN_STRIP, a width in microns: the
  # chain then takes strips of that width from west to east, and the leaves
  # of each strip latest first, so that it crosses the block once. Only a
  # link into the next strip may run into a later clock. One strip is
  # centred on the block's middle, where the top's sensor stands, so that no
  # strip boundary runs through it.
  if {[info exists ::env(SCAN_CHAIN_STRIP)]} {
    set strip_width [expr {$::env(SCAN_CHAIN_STRIP) * [$block getDbUnitsPerMicron]}]
    set die [$block getDieArea]
    set strip_origin [expr {([$die xMin] + [$die xMax]) / 2.0 - $strip_width / 2.0}]
    set order_of_leaves [lsort -integer -index 2 [lmap entry $order_of_leaves {
      set xs [lmap inst [dict get $leaves [lindex $entry 0]] {lindex [$inst getLocation] 0}]
      list {*}$entry [expr {int(floor(([tcl::mathop::+ {*}$xs] / double([llength $xs]) - $strip_origin) / $strip_width))}]
    }]]
  }
  set order {}
  lassign [[lindex $members 0] getLocation] x y
  foreach entry $order_of_leaves {
    set left [dict get $leaves [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      foreach inst $left index [lsearch -all $left *] {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [$inst getLocation] x y
    }
  }

  # A synchronizer's first stage never starts or ends a chain, since it
  # would then take the scan input or drive the scan output straight; such a
  # flop at either end trades places with the nearest one inside.
  set inner [lsearch -all -not -regexp [lmap inst $order {$inst getName}] {\.stage_1(\$|$)}]
  if {[llength $inner] < 2} {
    error "scan chain from $in_port: fewer than two flops may end it"
  }
  foreach {end inside} [list 0 [lindex $inner 0] [expr {[llength $order] - 1}] [lindex $inner end]] {
    if {$end != $inside} {
      set flop [lindex $order $end]
      lset order $end [lindex $order $inside]
      lset order $inside $flop
    }
  }

  # stitch again: the old links' buffers are left without loads
  set previous $head_net
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    if {$old ne $previous} {
      lappend orphans $old
    }
    set previous [[$inst findITerm QN] getNet]
  }
  # A buffer on the way to the scan output that also drives other loads,
  # such as a functional output port that the old last flop drives, stays
  # where it is, and the port itself moves to the new last flop.
  lassign $tail kind term
  if {$kind eq "iterm" && ![serves_port_alone [[$term getInst] findITerm Y] $out_port]} {
    set term [$block findBTerm $out_port]
  }
  set old [$term getNet]
  $term disconnect
  $term connect $previous
  lappend orphans $old
  puts [format "scan chain %s to %s: %d flops on %d leaves" $in_port $out_port [llength $order] [dict size $leaves]]
}

# buffers left driving nothing
set removed 0
while {[llength $orphans]} {
  set next {}
  foreach net [lsort -unique $orphans] {
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} continue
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
puts "scan restitch: $removed buffers left without loads removed"
