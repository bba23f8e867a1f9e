# CLOCK LEAF BALANCING
# The tree builder balances the branches behind clock gates against the
# register tree by counting buffer levels, and the legalizer then moves its
# buffers. After the tree, core registers were clocked over a window of 250 ps
# at the slow corner (runs/clock_tree.rst), far more than a scan shift path
# or a short data path between two branches can take.
#
# Each leaf driver (a clock buffer or clock gate that drives register clock
# pins of clk) gets delay cells in front of its clock input until the mean
# arrival at its registers comes within RBI_BALANCE_TOLERANCE of a common
# target, the RBI_BALANCE_PERCENTILE arrival over all clk registers. Leaves
# that arrive later than the target are left alone. Each round inserts at
# most one cell a leaf and measures again, so a chain grows only while the
# leaf is still early. The cells are placed at the leaf driver and legalized
# with the rest of the design afterwards.
#
# Arrivals are the slow corner's, with placement parasitics and the tree's
# wire estimate. Run after the tree and its legalization, before timing
# repair.

proc balance_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set ::balance_percentile [balance_env RBI_BALANCE_PERCENTILE 90]
set ::balance_tolerance [balance_env RBI_BALANCE_TOLERANCE 8]
set ::balance_rounds [balance_env RBI_BALANCE_ROUNDS 10]
set ::balance_clock clk
# Delay cells with a first estimate of their delay in ps at the slow corner,
# in front of a leaf clock buffer (from a trial on the placement of run t4).
# Each estimate is replaced by the mean of what the cell added where it was
# inserted.
set ::balance_cells {
  HB4xp67_ASAP7_75t_L 80
  HB3xp67_ASAP7_75t_L 64
  HB2xp67_ASAP7_75t_L 50
  HB1xp67_ASAP7_75t_L 35
  BUFx2_ASAP7_75t_L 20
}

proc balance_is_register {master} {
  return [regexp {^(SDFH|DFFH|DLL)} [$master getName]]
}

# Leaf drivers: instance name -> list of register clock pin names.
proc balance_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![balance_is_register $master]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm CLKN] }
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|HB|ICG)} [[$driver_inst getMaster] getName]]} continue
    set pin [get_pins -quiet [$inst getName]/[[$clock_pin getMTerm] getName]]
    if {$pin eq ""} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$::balance_clock ni $clocks} continue
    dict lappend leaves [$driver_inst getName] [$inst getName]/[[$clock_pin getMTerm] getName]
  }
  return $leaves
}

proc balance_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc balance_percentile_of {values percent} {
  set sorted [lsort -real $values]
  set index [expr {int(floor(($percent / 100.0) * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

proc balance_means {leaves} {
  set means [dict create]
  set all {}
  dict for {driver pins} $leaves {
    set sum 0.0
    foreach pin $pins {
      set arrival [balance_arrival $pin]
      lappend all $arrival
      set sum [expr {$sum + $arrival}]
    }
    dict set means $driver [expr {$sum / [llength $pins]}]
  }
  return [list $means $all]
}

proc balance_input_pin {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc balance_report {label all} {
  set sorted [lsort -real $all]
  set count [llength $sorted]
  puts [format "Clock balance %s: %d registers, min %.1f, p05 %.1f, p50 %.1f, p95 %.1f, max %.1f ps" \
    $label $count [lindex $sorted 0] [lindex $sorted [expr {$count / 20}]] \
    [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 19 / 20}]] [lindex $sorted end]]
}

# The nearest clock gate at or above a leaf driver, or none.
proc balance_gate_of {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [balance_input_pin $inst]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
  }
  return ""
}

# One round: for each point (a clock gate or a leaf driver) whose latest leaf
# is early by more than the tolerance, the longest delay cell that does not
# overshoot goes in front of its clock input.
proc balance_round {points means target estimates} {
  set block [ord::get_db_block]
  set pending {}
  dict for {point drivers} $points {
    set latest ""
    foreach driver $drivers {
      set mean [dict get $means $driver]
      if {$latest eq "" || $mean > $latest} { set latest $mean }
    }
    set need [expr {$target - $latest}]
    if {$need <= $::balance_tolerance} continue
    set choice ""
    foreach {cell delay} [lsort -real -decreasing -stride 2 -index 1 $estimates] {
      if {$delay <= $need + $::balance_tolerance / 2.0} { set choice $cell; break }
    }
    if {$choice eq ""} continue
    lappend pending $point $choice
  }
  foreach {point cell} $pending {
    set inst [$block findInst $point]
    set input [balance_input_pin $inst]
    set net [$input getNet]
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]
    incr ::balance_inserted
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -load_pins [get_pins $point/[[$input getMTerm] getName]] \
      -location [list $x $y] \
      -buffer_name clock_balance_$::balance_inserted -net_name clock_balance_net_$::balance_inserted
  }
  return $pending
}

proc balance_clock_leaves {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaves [balance_leaves]
  lassign [balance_means $leaves] means all
  balance_report before $all
  set target [balance_percentile_of $all $::balance_percentile]
  puts [format "Clock balance: %d leaf drivers, target %.1f ps (percentile %s), tolerance %s ps" \
    [dict size $leaves] $target $::balance_percentile $::balance_tolerance]

  # Delay goes in front of a clock gate first, where all its leaves are
  # early, so the gate's enable check moves with its registers. The leaf
  # drivers then take what is left.
  set block [ord::get_db_block]
  set gates [dict create]
  set singles [dict create]
  foreach driver [dict keys $leaves] {
    dict set singles $driver [list $driver]
    set gate [balance_gate_of [$block findInst $driver]]
    if {$gate ne ""} { dict lappend gates $gate $driver }
  }
  puts "Clock balance: [dict size $gates] clock gates above leaf drivers"

  set added [dict create]
  set ::balance_inserted 0
  foreach {phase points} [list gates $gates leaves $singles] {
    # A cell in front of a gate drives the gate's longer input wire and
    # added about 1.7 times its delay in front of a leaf buffer in a trial.
    set estimates [dict create]
    foreach {cell delay} $::balance_cells {
      dict set estimates $cell [expr {$phase eq "gates" ? 1.7 * $delay : $delay}]
    }
    for {set round 1} {$round <= $::balance_rounds} {incr round} {
      set pending [balance_round $points $means $target $estimates]
      if {![llength $pending]} break
      estimate_parasitics -placement
      lassign [balance_means $leaves] new_means all
      # What each cell added, averaged over the leaves behind it.
      set gains [dict create]
      foreach {point cell} $pending {
        foreach driver [dict get $points $point] {
          dict lappend gains $cell [expr {[dict get $new_means $driver] - [dict get $means $driver]}]
        }
        dict incr added $cell
      }
      dict for {cell values} $gains {
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        dict set estimates $cell [expr {$sum / [llength $values]}]
      }
      set means $new_means
      balance_report "$phase round $round ([expr {[llength $pending] / 2}] cells)" $all
    }
  }
  puts "Clock balance: $::balance_inserted delay cells inserted ($added)"
  puts "Clock balance: measured delays $estimates"
}

balance_clock_leaves
