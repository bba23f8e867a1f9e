source [file join [file dirname [file normalize [info script]]] views_step.tcl]

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set ::step_start [clock milliseconds]

# DESIGN
# One corner a session, because with several loaded write_timing_model gives
# the fast view the slow clock-to-output.
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
suppress_message STA 1212
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
report_step load

# CONSTRAINTS
# The functional SDC without its driving cells, which write_timing_model
# would count into every arc on top of the driver that the top has.
set ::clock_tree_built 1
source $views/sdc/func_abstract.sdc
set_propagated_clock [all_clocks]

# The model leaves out derates and external loads whatever the SDC says, so
# the port timing below is taken without them too. Loads are set before the
# parasitics are read, or the timer keeps the old ones.
unset_timing_derate
set_load 0 [concat [all_inputs] [all_outputs]]
read_spef $views/spef/rbi_$corner.spef
report_step parasitics

# TIMING ABSTRACT
write_timing_model -library_name rbi_func_$corner -cell_name rbi $views/lib/rbi_func_$corner.lib
report_step model

# PORT TIMING
# Every endpoint's worst path from each input edge and to each output edge,
# for scripts/check_abstract.py
set_cmd_units -time ps -capacitance fF
set out [open $views/lib/rbi_func_$corner.ports.txt w]
puts $out "corner $corner"
puts $out "units ps fF"
set clock_ports {}
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
  puts $out "clock [get_name $clock] [join $sources]"
  lappend clock_ports {*}$sources
}

proc capture {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

set report {-group_path_count 1000000 -endpoint_path_count 1 -format full_clock_expanded -digits 3 -no_line_splits}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    puts $out "port $name clock"
    continue
  }
  puts $out "port $name $direction"
  set side [expr {$direction eq "input" ? "from" : "to"}]
  foreach edge {rise fall} {
    foreach delay {max min} {
      puts $out "report $name $edge $delay"
      puts $out [capture report_checks -${edge}_$side $port -path_delay $delay {*}$report]
    }
  }
  if {$direction eq "output"} {
    puts $out "net $name"
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    puts $out [capture report_net -digits 4 [$net getName]]
  }
}
puts $out "end"
close $out
report_step ports
