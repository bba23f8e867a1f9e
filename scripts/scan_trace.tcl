source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DATABASE
set placed [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set out_dir $::env(SCAN_DIR)
file mkdir $out_dir
read_db $placed
set block [ord::get_db_block]
puts "Tracing scan chains in $placed"

source [file join [file dirname [info script]] scan_walk.tcl]

# CHAINS
set ports [lsort -dictionary [lmap term [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$term getName]]} { $term getName } else continue
}]]
if {![llength $ports]} { utl::error FLW 561 "No scan_in port." }

set keep [dict create]
set failures 0
set lines {}
foreach port $ports {
  set chain [string range $port 8 end-1]
  set scan_out "scan_out\[$chain\]"
  set net [[$block findBTerm $port] getNet]
  set flops 0
  set latches 0
  set buffers 0
  set inverting 0
  set ended 0
  set broken ""
  array unset path_masters
  array set path_masters {}
  while {$net ne "NULL"} {
    lassign [next_element $net $scan_out] kind element path inverters others
    foreach inst $path {
      dict set keep $inst 1
      incr path_masters([[$inst getMaster] getName])
    }
    incr buffers [llength $path]
    incr inverting $inverters
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind eq "fork"} {
      set broken "forks after [$net getName]"
      break
    }
    if {$kind eq ""} {
      set broken "stops at net [$net getName], which meets no scan input through buffers and inverters"
      if {[llength $others]} { append broken "; other loads: [join [lrange $others 0 5] {, }]" }
      break
    }
    if {[dict exists $keep $element]} {
      set broken "loops at [$element getName]"
      break
    }
    dict set keep $element 1
    set output [output_iterm $element]
    if {$output eq "NULL"} {
      set broken "stops at [$element getName], which has no output"
      break
    }
    if {$kind eq "flop"} { incr flops } else { incr latches }

    # Outputs named with a trailing N (QN) are inverting.
    if {[string match *N [[$output getMTerm] getName]]} { incr inverting }
    set net [$output getNet]
  }
  if {!$ended} {
    if {$broken eq ""} { set broken "stops after $flops flops" }
    puts "Chain $chain: $broken"
    incr failures
  }
  set parity [expr {$inverting % 2}]
  puts "Chain $chain: $flops flops, $latches lockup latches, $buffers buffers and inverters, $inverting inverting stages"
  if {$buffers} {
    puts "Chain $chain buffers and inverters: [join [lmap name [lsort [array names path_masters]] { list $name $path_masters($name) }] {, }]"
  }
  lappend lines "$chain $flops $parity $inverting $latches $buffers"
}

# OFF THE CHAINS
# A scan flop that no chain reaches is named with the cell that drives its
# scan input, through buffers and inverters. Those driven by anything but
# another scan flop show where a chain was cut.
set off_chain 0
set foreign {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [cell_class [$inst getMaster]] ne "state" || [dict exists $keep $inst]} continue
  incr off_chain
  set driver "nothing"
  set from_flop 0
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set source ""
    foreach term [$net getBTerms] { set source "port [$term getName]" }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set source $candidate }
    }
    if {$source eq ""} break
    if {[string match "port *" $source]} {
      set driver $source
      break
    }
    set driver_inst [$source getInst]
    set driver "[$driver_inst getName] ([[$driver_inst getMaster] getName])"
    set from_flop [expr {[$driver_inst findITerm SI] ne "NULL"}]
    if {[cell_class [$driver_inst getMaster]] ni {buffer inverter}} break
    set net [[input_iterm $driver_inst] getNet]
  }
  if {!$from_flop} { lappend foreign "[$inst getName] from $driver" }
}
if {$off_chain} {
  puts "Scan flops on no chain: $off_chain"
  puts "Their scan inputs driven by other than a scan flop: [expr {[llength $foreign] ? [join [lrange $foreign 0 4] {; }] : "none"}]"
}

set file [open $out_dir/chains.txt w]
puts $file "# chain flops parity inverting_stages lockup_latches buffers"
puts $file [join $lines "\n"]
close $file
if {$failures || $off_chain} {
  utl::error FLW 562 "$failures of [llength $ports] scan chains do not run from scan_in to scan_out, and $off_chain scan flops are on no chain."
}

# SHIFT CONE
# The simulation keeps the chains, the logic behind their clock and scan
# enable pins, and nothing else. Every other input is left floating, so it
# reads X, which would reach scan_out if shift mode depended on it. A
# clock gate is followed through its clock and test enable only, because
# its functional enable is overridden by scan_en.
set pending {}
dict for {inst unused} $keep {
  foreach pin {CLK SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { lappend pending $iterm }
  }
}
set visited [dict create]
for {set index 0} {$index < [llength $pending]} {incr index} {
  set net [[lindex $pending $index] getNet]
  if {$net eq "NULL" || [dict exists $visited $net]} continue
  dict set visited $net 1
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[dict exists $keep $inst]} continue
    dict set keep $inst 1
    set state [expr {[cell_class [$inst getMaster]] eq "state"}]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      if {$state && [[$input getMTerm] getName] ni {CLK SE}} continue
      lappend pending $input
    }
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $keep $inst]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Shift netlist: [dict size $keep] cells kept, $removed removed"
write_verilog $out_dir/rbi_shift.v
