# SCAN CHAIN WALK
# Sourced by scripts/check_floorplan.tcl and scripts/scan_trace.tcl, which
# hold the same chains to different targets. Needs the Liberty files read.

# CELL CLASSES
# Buffers and inverters come from Liberty. A cell with a clock pin holds
# state (flop, latch or clock gate).
proc cell_class {master} {
  global class_of
  set name [$master getName]
  if {[info exists class_of($name)]} { return $class_of($name) }
  set class logic
  if {[$master isBlock]} {
    set class macro
  } else {
    set cell [sta::find_liberty_cell $name]
    if {$cell ne "NULL"} {
      if {[$cell is_buffer]} {
        set class buffer
      } elseif {[$cell is_inverter]} {
        set class inverter
      } else {
        foreach port [get_lib_pins -quiet */$name/*] {
          if {[get_property $port is_clock]} { set class state }
        }
      }
    }
  }
  set class_of($name) $class
  return $class
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The one signal input of a buffer or inverter
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return "NULL"
}

# The next chain element that a net leads to, through buffers and
# inverters: a scan input (SI of a state cell), the chain's own scan_out
# port, or else the data input of a lockup latch (D of a state cell without
# SI). Returns {kind element path inverters others}: kind is flop, latch,
# port, fork when the chain branches, or empty when it stops; element is the
# cell (the port's name for a port); path lists the buffers and inverters
# passed, inverters counts the inverters among them, and others lists the
# loads met on the way that are none of these.
proc next_element {net port_name} {
  set scan_loads {}
  set latch_loads {}
  set others {}
  set pending [list [list $net {} 0]]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    lassign [lindex $pending $index] net path inverters
    foreach term [$net getBTerms] {
      if {[$term getName] eq $port_name} { lappend scan_loads [list port $port_name $path $inverters] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set class [cell_class [$inst getMaster]]
      switch $class {
        buffer - inverter {
          set output [output_iterm $inst]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
          lappend pending [list [$output getNet] [concat $path [list $inst]] \
                             [expr {$inverters + ($class eq "inverter")}]]
        }
        state {
          if {$pin eq "SI"} {
            lappend scan_loads [list flop $inst $path $inverters]
          } elseif {$pin eq "D" && [[$inst getMaster] findMTerm SI] eq "NULL"} {
            lappend latch_loads [list latch $inst $path $inverters]
          } else {
            lappend others "[$inst getName]/$pin ([[$inst getMaster] getName])"
          }
        }
        default {
          lappend others "[$inst getName]/$pin ([[$inst getMaster] getName])"
        }
      }
    }
  }
  foreach loads [list $scan_loads $latch_loads] {
    if {[llength $loads] == 1} { return [concat [lindex $loads 0] [list $others]] }
    if {[llength $loads] > 1} { return [list fork "" {} 0 $others] }
  }
  return [list "" "" {} 0 $others]
}
