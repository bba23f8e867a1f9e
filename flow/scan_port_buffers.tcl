# SCAN PORT BUFFERS
# The flow buffers the ports during global placement, before the chains are
# stitched, so the scan ports that stitching joins to a chain's first or
# last flop meet that flop directly. Each such port gets a buffer of its
# own here, placed at the port; the legalizer after the tree gives it a
# site. A port whose net already meets only one buffer is left as it is.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  # The port keeps its net and name; the flop side moves to a new net.
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
  set inner_net [odb::dbNet_create $block port_inner_$name]
  $inner_net setSigType SIGNAL
  foreach iterm $iterms { $iterm connect $inner_net }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
puts "Scan ports given a buffer: $port_buffers"
