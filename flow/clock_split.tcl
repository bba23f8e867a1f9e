# SPREAD CLOCK LEAVES
# The tree builder gives a gated branch with few registers one leaf buffer,
# however far apart the registers stand. In run r5 one BUFx24 drove nine
# registers of the sequencer over 121 um, and their clock pins saw 137 ps of
# slew at TT against the 60 ps limit. Such a leaf is cut into groups by
# halving its sinks along the longer side of their box until each group's
# box has a half-perimeter of at most RBI_LEAF_SPAN um. The group nearest
# the leaf driver stays on it, and the driver moves to that group's centre
# when it stands more than half the span away. Each other group gets a twin
# of the driver (same cell, same input net) at the group's centre. Moved and
# new cells are legalized afterwards. The tree builder's dummy loads
# (clkload*) count as sinks, since one of them had kept that driver 120 um
# away from its registers.

set ::leaf_span [expr {[info exists ::env(RBI_LEAF_SPAN)] ? $::env(RBI_LEAF_SPAN) : 50.0}]
set ::leaf_reach [expr {$::leaf_span / 2.0}]

proc leaf_box {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $xs $ys]
}

proc leaf_groups {iterms} {
  if {[llength $iterms] < 2} { return [list $iterms] }
  lassign [leaf_box $iterms] x0 y0 x1 y1 xs ys
  if {($x1 - $x0) + ($y1 - $y0) <= $::leaf_span} { return [list $iterms] }
  set keys [expr {($x1 - $x0) >= ($y1 - $y0) ? $xs : $ys}]
  set order [lsort -real -indices $keys]
  set half [expr {[llength $order] / 2}]
  set low {}
  set high {}
  foreach index [lrange $order 0 [expr {$half - 1}]] { lappend low [lindex $iterms $index] }
  foreach index [lrange $order $half end] { lappend high [lindex $iterms $index] }
  return [concat [leaf_groups $low] [leaf_groups $high]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_leaves 0
set split_twins 0
set moved_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue
  set leaf 1
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![regexp {^(SDFH|DFFH|DLL)} [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} { set leaf 0 }
  }
  if {!$leaf} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  set input [[$driver_inst findITerm A] getNet]
  if {$input eq "NULL"} continue
  set groups [leaf_groups $sinks]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_x [expr {double($driver_x) / $dbu}]
  set driver_y [expr {double($driver_y) / $dbu}]
  set centres {}
  set distances {}
  foreach group $groups {
    lassign [leaf_box $group] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lappend centres [list $x $y]
    lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }
  set nearest [lindex [lsort -real -indices $distances] 0]
  if {[llength $groups] < 2 && [lindex $distances 0] <= $::leaf_reach} continue
  incr split_leaves
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $centres $index] x y
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$index == $nearest} {
      # The driver keeps this group, and follows it if it stands too far away.
      if {[lindex $distances $index] > $::leaf_reach} {
        $driver_inst setLocation {*}$location
        incr moved_drivers
      }
      continue
    }
    set twin [odb::dbInst_create $block [$driver_inst getMaster] "clkleaf_$split_twins"]
    set twin_net [odb::dbNet_create $block "clknet_leaf_$split_twins"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    foreach iterm [lindex $groups $index] {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation {*}$location
    $twin setPlacementStatus PLACED
    incr split_twins
  }
}
puts "Clock leaves spread: $split_leaves leaves, $split_twins twin buffers, $moved_drivers drivers moved (span $::leaf_span um, reach $::leaf_reach um)"

# SRAM CLOCK GATES AT THEIR MACROS
# Each SRAM's clock gate drives one macro pin. The placer left the site-frame
# gate 18 um below its pin in run r5 (61 ps of slew at TT), so each gate
# stands beside the macro edge that holds the pin, level with it.
set gates_moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set pin [$macro findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
  }
  if {$gate eq ""} continue
  lassign [$pin getAvgXY] found pin_x pin_y
  set macro_box [$macro getBBox]
  set gap [expr {round(1.5 * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set y [expr {min($pin_y, [[$block getCoreArea] yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  incr gates_moved
}
puts "SRAM clock gates placed at their macros: $gates_moved"
