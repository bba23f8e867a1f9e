# SETUP SLACK BY GROUP OF PATHS
# Run by make through the flow's own environment on the database named by
# PATH_GROUPS_ODB, with global-route parasitics when the database has
# routing guides and placement parasitics otherwise. Gives the worst setup
# slack at the slow corner of each group of endpoints named below, and of
# the SRAM reads by their start.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATH_GROUPS_ODB)
set ::clock_tree_built 1
read_sdc $::env(RBI_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
suppress_message STA 1010
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global route"
} else {
  set_wire_rc -clock -layer M5 ;# as the tree was built (flow/cts_pre.tcl)
  estimate_parasitics -placement
  set source placement
}

set groups {
  "engine loop"          {u_rotate/*}
  "frame"                {u_frame/*}
  "kick"                 {u_kick/*}
  "drift"                {u_drift/*}
  "reduce lanes"         {g_reduce*}
  "lane sum"             {u_reduce_sum/*}
  "rebuild lanes"        {g_rebuild*}
  "site input"           {u_site_in/*}
  "output"               {u_pos_out/*}
  "sequencer"            {u_seq/*}
  "body-state stores"    {u_store_*}
  "constants stores"     {u_const/*}
  "registers and APB"    {u_regs/* u_apb/*}
}

proc worst_to {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -hierarchical -quiet $pattern] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
        lappend pins $pin
      }
    }
  }
  return [worst_path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]]
}

proc worst_path {paths} {
  if {![llength $paths]} { return [list "" "" ""] }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "Setup slack by group, slow corner, $source parasitics"
puts [format "%-20s %9s  %s" group "slack ps" "worst path"]
foreach {name patterns} $groups {
  lassign [worst_to $patterns] slack from to
  puts [format "%-20s %9s  %s -> %s" $name $slack $from $to]
}
set macros [get_cells -hierarchical -quiet */u_macro]
lassign [worst_path [find_timing_paths -from $macros -path_delay max -group_path_count 1 -sort_by_slack]] slack from to
puts [format "%-20s %9s  %s -> %s" "SRAM reads" $slack $from $to]
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
lassign [worst_path [find_timing_paths -to $macro_inputs -path_delay max -group_path_count 1 -sort_by_slack]] slack from to
puts [format "%-20s %9s  %s -> %s" "SRAM writes" $slack $from $to]
