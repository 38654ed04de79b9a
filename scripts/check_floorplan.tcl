foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
  upvar failures failures
  puts "check_floorplan: FAIL $text"
  incr failures
}

proc um {value} {
  upvar dbu dbu
  expr {$value / $dbu}
}

# utilization: cells and macros over the core, fill and decap left out
set utilization_target 56.0
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match -nocase *fill* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "check_floorplan: utilization %.1f%%" $utilization]
if {abs($utilization - $utilization_target) > 2.0} {
  fail [format "utilization %.1f%% more than 2 points from %.0f%%" $utilization $utilization_target]
}

# macros: inside the core, apart by two keep-outs, no cell in a keep-out
set keep_out [expr {round(1.0 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$macro getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] + 2 * $keep_out && [$box xMin] < [$other_box xMax] + 2 * $keep_out &&
        [$other_box yMin] < [$box yMax] + 2 * $keep_out && [$box yMin] < [$other_box yMax] + 2 * $keep_out} {
      fail "[$macro getName] and [$other getName] are closer than two keep-outs"
    }
  }
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < [$box xMax] + $keep_out && [$box xMin] - $keep_out < [$cell_box xMax] &&
        [$cell_box yMin] < [$box yMax] + $keep_out && [$box yMin] - $keep_out < [$cell_box yMax]} {
      fail "[$cell getName] inside the keep-out of [$macro getName]"
    }
  }
}

# macro orientation: the signal pins of each macro face a channel at least
# 14 um wide, so that hold buffers and taps fit in front of them
set channel_least [expr {14.0 * $dbu}]
foreach macro $macros {
  set box [$macro getBBox]
  set pins_xmin [$box xMax]
  set pins_xmax [$box xMin]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pins_xmin [expr {min($pins_xmin, [$pin_box xMin])}]
    set pins_xmax [expr {max($pins_xmax, [$pin_box xMax])}]
  }
  set west [expr {$pins_xmax - [$box xMin] < [$box getDX] / 2}]
  set edge [expr {$west ? [$box xMin] : [$box xMax]}]
  set channel [expr {$west ? $edge - [$core xMin] : [$core xMax] - $edge}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$west && [$other_box xMax] <= $edge} {
      set channel [expr {min($channel, $edge - [$other_box xMax])}]
    } elseif {!$west && [$other_box xMin] >= $edge} {
      set channel [expr {min($channel, [$other_box xMin] - $edge)}]
    }
  }
  puts [format "check_floorplan: %s %s, pins %s, channel %.2f um" [$macro getName] [$macro getOrient] \
    [expr {$west ? "west" : "east"}] [um $channel]]
  if {$channel < $channel_least} {
    fail [format "pins of %s face a channel of %.2f um" [$macro getName] [um $channel]]
  }
}

# pins: every signal pin on the north edge, on M5
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ne "M5"} {
        fail "pin [$bterm getName] is not on the north edge on M5"
      }
    }
  }
}
puts "check_floorplan: $pins signal pins"

# supply straps: the M6 straps of each supply keep their places when the
# slice is mirrored about its middle (MX), so that they stay under the top's
# straps in both rows
foreach net_name {VDD VSS} {
  set spans {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set spans [lsort -unique $spans]
  set mirrored [lsort -unique [lmap span $spans {
    list [expr {[$die yMax] - [lindex $span 1]}] [expr {[$die yMax] - [lindex $span 0]}]
  }]]
  puts "check_floorplan: $net_name has [llength $spans] M6 straps"
  if {[llength $spans] == 0 || $spans ne $mirrored} {
    fail "$net_name M6 straps are not symmetric about the slice's middle"
  }
}

# routing layers: pins, straps and wires on M6 and below, and the flow's top
# signal layer M6
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # a via of the grid is a block via or one of the technology's own
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a supply shape on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
set config [read [open $::env(CONFIG)]]
if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)$} $config -> max_layer] || $max_layer ne "M6"} {
  fail "the flow's MAX_ROUTING_LAYER is not M6"
}

# scan: every flop a scan flop, its enable reached from scan_en through
# buffers and pairs of inverters (the clock inverters too) alone
set scan_flops 0
set unchained 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match DFF* $master]} {
    fail "[$cell getName] is a plain flop ($master)"
  }
  if {![string match SDFH* $master]} continue
  incr scan_flops
  set net [[$cell findITerm SE] getNet]
  set inversions 0
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[regexp {^(INV|CKINV)} $driver_master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB[0-9])} $driver_master]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
    fail "SE of [$cell getName] is not driven from scan_en"
  }
  if {[[$cell findITerm SI] getNet] eq "NULL"} {
    incr unchained
  }
}
puts "check_floorplan: $scan_flops scan flops, $unchained of them outside a chain"
if {$unchained > 0} {
  fail "$unchained scan flops have no scan input"
}

# scan chains: from each scan_in port, through buffers and inverters, one
# scan input after another, to the scan_out port of the same number; every
# scan flop on exactly one chain
proc chain_hops {net} {
  set hops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend hops [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend hops [list flop $inst]
    } elseif {[regexp {^(BUF|HB[0-9]|INV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend hops {*}[chain_hops $out]
      }
    }
  }
  return $hops
}

set chained 0
if {$unchained == 0} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    while {1} {
      set hops [expr {$net eq "NULL" ? {} : [chain_hops $net]}]
      if {[llength $hops] != 1} {
        fail "chain $chain splits or stops after $length flops"
        break
      }
      lassign [lindex $hops 0] kind hop
      if {$kind eq "port"} {
        if {[$hop getName] ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on [$hop getName]"
        }
        break
      }
      incr length
      set net [[$hop findITerm QN] getNet]
    }
    puts "check_floorplan: chain $chain holds $length flops"
    incr chained $length
  }
}
if {$chained != $scan_flops} {
  fail "the chains hold $chained of $scan_flops scan flops"
}

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures faults"
  exit 1
}
puts "check_floorplan: PASS"
