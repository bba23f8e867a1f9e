# FLOW CHECKS AT GLOBAL PLACEMENT
# Run by make through the flow's own environment, on the globally placed
# database. Any miss fails the run.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set project [file normalize [file join [file dirname [info script]] ..]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "FAIL $text"
}

# CONSTRAINTS
# Every name in each mode's SDC must match something, and neither mode may
# leave a register unclocked or an endpoint unconstrained. Each mode is read
# alone, with the one before it cleared.
foreach mode {func shift} {
  sta::clear_sta
  utl::teeStringBegin
  read_sdc $project/constraints/$mode.sdc
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA|ERROR STA} $line]} { fail "$mode.sdc: $line" }
  }
  if {![check_setup -verbose]} {
    fail "$mode.sdc: check_setup reports unconstrained or unclocked logic"
  }

  # check_setup takes a clock pin that only one edge reaches as clocked. A
  # clock gate whose enable is held at 1 passes only the falling edge.
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin arrival_max_rise] eq "-INF" || [get_property $pin arrival_max_fall] eq "-INF"} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    fail "$mode.sdc: [llength $unclocked] register clock pins get no rising or no falling clock edge, first [lindex $unclocked 0]"
  }
}

# LOCKUP LATCHES
# Only shift mode times a chain from apb_clk into clk, through its lockup
# latch, and shift mode is read last.
set latches [get_cells -quiet scan_lockup_*]
if {![llength $latches]} { fail "shift.sdc: no lockup latch in the design" }
foreach latch $latches {
  set name [get_full_name $latch]
  foreach delay {min max} {
    if {![llength [find_timing_paths -to [get_pins $name/D] -path_delay $delay]]} {
      fail "shift.sdc: no $delay path into $name"
    }
    if {![llength [find_timing_paths -through [get_pins $name/Q] -path_delay $delay]]} {
      fail "shift.sdc: no $delay path out of $name"
    }
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fail "no macro in the design" }
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "$name is not fixed in place ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail "$name stands on row [$row getName]"
      break
    }
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$unconnected > 10} { fail "[expr {$unconnected - 10}] more supply pins are not connected" }
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  if {![llength [$net getBTerms]]} { fail "$net_name has no block pin" }
  if {[catch { check_power_grid -net $net_name -floorplanning } message]} { fail "$net_name: $message" }
}

if {[llength $failures]} {
  puts "Flow checks: [llength $failures] failed"
  exit 1
}
puts "Flow checks: passed"
