# Hooks of this flow sit beside this script.
set ::rbi_hooks [file dirname [file normalize [info script]]]

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin joins the leaf net of the nearest register that the
# same original clock net reaches.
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

dict for {name root} $::sram_clocks {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set best ""
  foreach flop [dict get $sinks $root] {
    set flop_box [$flop getBBox]
    set distance [expr {abs([$flop_box xMin] - [$box xMin]) + abs([$flop_box yMin] - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $flop] }
  }
  if {$best eq ""} { utl::error FLW 551 "No register shares the clock of $name." }
  $pin connect [[[lindex $best 1] findITerm CLK] getNet]
}

# CLOCK LEAF BALANCING
# Delay cells in front of early leaf drivers (flow/clock_balance.tcl).
source [file join $::rbi_hooks clock_balance.tcl]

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
