# The tree builder would give the memories a tree of their own, clocked well
# before the registers. Their clock pins leave the clock nets while the tree
# is built, and the post-tree hook gives them a branch of their own.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [[$bterm getNet] getName]
    }
  }
}

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_nets} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# The two clock gates stand at the head of nearly every register's branch,
# and at the low threshold voltage of the tree's own buffers they pass the
# edge sooner.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+)_ASAP7_75t_R$} $master -> cell]} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    puts "clock gate [$inst getName]: ${cell}_ASAP7_75t_L"
  }
}
