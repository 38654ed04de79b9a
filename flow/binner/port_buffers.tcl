# a buffer between every signal port and the logic
# Timing repair removes buffers that it finds on a path, a port's own among
# them: after the global routes' repair, req_bin[9] reached an AO32 with no
# buffer between, which sign-off's electrical check fails. Each signal port
# whose net reaches anything but one buffer gets a BUFx2 of its own beside
# its pin, on the input side between the port and its loads, on the output
# side between the driver and the port. Unread ports are left as they are.
proc port_is_buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return 1
  }
  expr {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]}
}

set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [port_is_buffered $net]} continue
  set name [$bterm getName]
  set inner [odb::dbNet_create $block port_buffer_${added}_net]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$added]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  utl::info FLW 65 "port $name: buffer port_buffer_$added put back between the port and its logic"
  incr added
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![port_is_buffered $net]} {
    utl::error FLW 66 "port [$bterm getName] still meets logic with no buffer between"
  }
}
utl::info FLW 67 "port buffers: $added put back"
