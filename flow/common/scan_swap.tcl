set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN to SDFHxN of the same threshold voltage
# The flop is made anew under its old name, since the two masters differ in
# pins; SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$old_master getName] -> size vt]} {
    continue
  }
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "no scan flop SDFHx${size}_ASAP7_75t_$vt"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
  error "$left flops have no scan twin"
}
