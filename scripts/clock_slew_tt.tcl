# CLOCK-PIN SLEW AT TT AFTER THE TREE
# Run by make through the flow's own environment on the database named by
# CLOCK_REPORT_ODB, with placement estimates and the tree's M5 wire setting.
# Sign-off judges clock-pin slew at the typical corner, which the flow does
# not load, so this report reads the typical Liberty alone.
source $::env(SCRIPTS_DIR)/util.tcl
set slew_limit 60.0

foreach vt $::env(ASAP7_USE_VT) {
  foreach file [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    if {[string match *FAKE* $file]} continue
    read_liberty $file
  }
}
foreach file $::env(ADDITIONAL_LIBS) { read_liberty $file }
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(RBI_CONSTRAINTS)/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK SINKS
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set name clk
  } elseif {[regexp {^(SDFH|DFFH|DLL|ICG)} $master]} {
    set name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/$name]
  if {$pin ne ""} { lappend sinks $pin }
}

set rows {}
foreach pin $sinks {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend rows [list $slew [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set count 0
foreach row $rows { if {[lindex $row 0] > $slew_limit} { incr count } }
puts [format "Clock-pin slew at TT: %d clock pins, worst %.1f ps, %d over %.0f ps" \
  [llength $rows] [lindex $rows 0 0] $count $slew_limit]
foreach row [lrange $rows 0 9] {
  puts [format "  %6.1f ps  %s" {*}$row]
}
