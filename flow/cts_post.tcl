# Hooks of this flow sit beside this script.
set ::rbi_hooks [file dirname [file normalize [info script]]]

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin is clocked beside the leaf of the nearest register
# that the same original clock net reaches (below).
set block [ord::get_db_block]

proc clock_root_net {iterm names} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[$net getName] in $names} { return [$net getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    # A register behind a clock gate must not lend its net to an SRAM
    # that the gate does not clock.
    if {[string match ICG* [[$inst getMaster] getName]]} { return "" }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set roots [dict values $::sram_clocks]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDFH|DFF)} [$master getName]]} continue
  set root [clock_root_net [$inst findITerm CLK] $roots]
  if {$root ne ""} { dict lappend sinks $root $inst }
}

# CLOCK LEAF BALANCING
# Delay cells in front of early leaf drivers (flow/clock_balance.tcl). The
# SRAMs are hung on the tree afterwards, so each one sees the delay cells of
# the leaf that it joins.
source [file join $::rbi_hooks clock_balance.tcl]

# Each SRAM gets a clock buffer of its own, a twin of the leaf driver of the
# nearest register on the same clock: same cell, same input net, placed at
# the SRAM's clock pin. The SRAM is then clocked with that leaf's registers,
# and no register leaf carries the wire to a macro pin. Hung on a register
# leaf directly (run r3), the macro pin was 50 um of wire away from the leaf
# driver: 616 ps of slew and 247 ps of wire delay at the pin, and the hold
# buffers that the late SRAM clock drew onto its write data broke setup.
proc sram_leaf_driver {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set sram_index 0
dict for {name root} $::sram_clocks {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set best ""
  foreach flop [dict get $sinks $root] {
    set driver [sram_leaf_driver $flop]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set flop_box [$flop getBBox]
    set distance [expr {abs([$flop_box xMin] - [$box xMin]) + abs([$flop_box yMin] - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
  }
  if {$best eq ""} { utl::error FLW 551 "No buffered register leaf shares the clock of $name." }
  set leaf [lindex $best 1]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  # Beside the macro edge that holds the clock pin, level with the pin.
  set macro_box [$macro getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap [expr {round(1.5 * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "SRAM clock: $name on clkbuf_sram_$sram_index, twin of [$leaf getName]"
  incr sram_index
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so the port delays count from
# the mean clock arrival at the registers. Timing is then repaired: setup
# first, then hold with the kit's delay cells allowed, which the platform's
# list of cells not to use otherwise bars with the other fractional drives.
set ::clock_tree_built 1
read_sdc $::env(RBI_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
global_connect
