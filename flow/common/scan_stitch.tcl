set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {10 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
# scan flops split west to east, one share for each port pair of SCAN_CHAINS
# (scan_in[0]:scan_out[0] and so on)
set flops [lsort -integer -index 1 $flops]
set chains $::env(SCAN_CHAINS)
set per_chain [expr {int(ceil([llength $flops] / double([llength $chains])))}]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  lassign [split $chain :] in_port out_port
  set members [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  incr index

  # columns west to east, alternately top down and bottom up
  set columns [dict create]
  foreach member $members {
    dict lappend columns [expr {[lindex $member 1] / $column_width}] $member
  }
  set order {}
  set down 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    lappend order {*}[expr {$down ? [lreverse $sorted] : $sorted}]
    set down [expr {!$down}]
  }

  set in_net [[$block findBTerm $in_port] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $in_net
  }
  set previous $in_net
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # the RTL ties the scan outputs low; the chain's last flop drives them now
  set out_term [$block findBTerm $out_port]
  set tie_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $in_port to $out_port: [llength $order] flops"
}
