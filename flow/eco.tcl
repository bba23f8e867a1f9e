source $::env(SCRIPTS_DIR)/util.tcl

# SETTINGS
set source_dir $::env(ECO_SOURCE_DIR)
set route_threads [expr {[env_var_exists_and_non_empty ECO_ROUTE_THREADS] ? $::env(ECO_ROUTE_THREADS) : 8}]
set repair_steps [expr {[env_var_exists_and_non_empty ECO_REPAIR] ? $::env(ECO_REPAIR) : "design setup hold"}]
set repair_limits [expr {[env_var_exists_and_non_empty ECO_REPAIR_LIMITS] ? $::env(ECO_REPAIR_LIMITS) : ""}]

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(RBI_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# TIMING FROM EXTRACTED WIRES
# OpenRCX has one rules file, so the same SPEF serves both corners.
define_process_corner -ext_model_index 0 X

proc extract_and_report {stage} {
  set spef $::env(OBJECTS_DIR)/5_4_eco_$stage.spef
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      dict set figures $corner $check wns [expr {min(0.0, [sta::worst_slack_scene $scene $min_max]) * 1e12}]
      dict set figures $corner $check tns [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
    }
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  puts "ECO $stage timing"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -max_count 20
  return $figures
}

set before [extract_and_report before]
est::set_parasitics_src detailed_routing

# PLACEMENT SNAPSHOT
# Master, location and pin nets of a cell, to find the nets whose pins
# change or move
proc instance_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# REPAIR
log_cmd remove_fillers
set initial [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set initial [$inst getName] [instance_record $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

log_cmd global_route -start_incremental

# The global routes that the router rebuilds from short detailed wires miss
# pins (u_frame/net28119 in r1), and buffering along them stops with
# RSZ-0074 or crashes in buffer removal. repair_design therefore works on
# Steiner estimates of the nets it changes, with the extracted parasitics
# kept on all others, and setup repair only sizes, swaps pins and clones.
if {"design" in $repair_steps} {
  est::set_parasitics_src placement
  repair_design_helper
  est::set_parasitics_src detailed_routing
}
if {"setup" in $repair_steps} {
  repair_timing_helper -setup -skip_buffering -skip_buffer_removal {*}$repair_limits
}
if {"hold" in $repair_steps} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  repair_timing_helper -hold {*}$repair_limits
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
}

# Cells resized while locked are freed, so that legalization can move
# them off their neighbours.
set resized 0
foreach inst $locked {
  set name [$inst getName]
  if {[dict exists $initial $name] && [[$inst getMaster] getName] ne [lindex [dict get $initial $name] 0]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# NETS TO REROUTE
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [instance_record $inst]
  if {![dict exists $initial $name]} {
    incr added
    foreach {pin net} [lindex $now 3] { dict set touched $net 1 }
    continue
  }
  set was [dict get $initial $name]
  dict unset initial $name
  if {$now eq $was} continue
  if {[lrange $now 0 2] ne [lrange $was 0 2]} {
    foreach {pin net} [lindex $was 3] { dict set touched $net 1 }
    foreach {pin net} [lindex $now 3] { dict set touched $net 1 }
    continue
  }
  set before_nets [lindex $was 3]
  foreach {pin net} [lindex $now 3] {
    if {![dict exists $before_nets $pin] || [dict get $before_nets $pin] ne $net} {
      dict set touched $net 1
      if {[dict exists $before_nets $pin]} { dict set touched [dict get $before_nets $pin] 1 }
    }
  }
  foreach {pin net} $before_nets {
    if {![dict exists [lindex $now 3] $pin]} { dict set touched $net 1 }
  }
}
set removed [dict size $initial]
dict for {name was} $initial {
  foreach {pin net} [lindex $was 3] { dict set touched $net 1 }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 901 "ECO: $added cells added, $resized resized, $removed removed, $rerouted nets to reroute."

log_cmd global_route -end_incremental

# DETAILED ROUTING
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

set_thread_count $route_threads
log_cmd detailed_route {*}$route_args
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }
}
set_thread_count $::env(NUM_CORES)

# Markers left by the last pass of the router
set route_violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} { incr route_violations }
  }
  close $report
}

# FILL AND WRITE
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

set after [extract_and_report after]

# SUMMARY
puts "ECO summary"
puts [format "  cells added %d, resized %d, removed %d" $added $resized $removed]
puts [format "  nets rerouted %d, router violations %d" $rerouted $route_violations]
puts [format "  %-6s %-5s %10s %10s %10s %10s" corner check "WNS before" "TNS before" "WNS after" "TNS after"]
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    puts [format "  %-6s %-5s %10.1f %10.1f %10.1f %10.1f" $corner $check \
      [dict get $before $corner $check wns] [dict get $before $corner $check tns] \
      [dict get $after $corner $check wns] [dict get $after $corner $check tns]]
  }
}
puts [format "  slew violations %d -> %d, capacitance violations %d -> %d" \
  [dict get $before slew] [dict get $after slew] [dict get $before capacitance] [dict get $after capacitance]]
