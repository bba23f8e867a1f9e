# ECO STAGES, COMMON END
# Sourced by each ECO stage once its changes are made: lists what changed,
# routes the changed nets, checks that no other net's wires changed, writes
# the database and reports the timing after the change.

# CHANGES
# A change of flavour alone needs no routing. Any other change of master,
# place or pin net sends the nets at that cell to the router.
set touched [dict create]
set added 0
set swapped 0
set resized 0
set swap_list {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [instance_record $inst]
  if {![dict exists $initial $name]} {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    incr added
    foreach {pin net} [lindex $now 3] { dict set touched $net 1 }
    continue
  }
  set was [dict get $initial $name]
  dict unset initial $name
  if {$now eq $was} continue
  regsub {_ASAP7_75t_(SL|L|R)$} [lindex $now 0] {} stem_now
  regsub {_ASAP7_75t_(SL|L|R)$} [lindex $was 0] {} stem_was
  if {$stem_now eq $stem_was && [lrange $now 1 end] eq [lrange $was 1 end]} {
    incr swapped
    lappend swap_list "$name [lindex $was 0] -> [lindex $now 0]"
    continue
  }
  if {[lrange $now 1 2] ne [lrange $was 1 2] || $stem_now ne $stem_was} {
    incr resized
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
# A stage may name nets of its own to route again (reroute_nets).
if {[info exists reroute_nets]} {
  foreach name $reroute_nets { dict set touched $name 1 }
}
set removed 0
dict for {name was} $initial {
  set master [[ord::get_db] findMaster [lindex $was 0]]
  if {$master ne "NULL" && [$master getType] eq "CORE_SPACER"} continue
  incr removed
  foreach {pin net} [lindex $was 3] { dict set touched $net 1 }
}
foreach line $swap_list { puts "ECO swap $line" }
utl::info FLW 901 "ECO: $swapped flavour swaps, $added cells added, $resized moved or resized, $removed removed, [dict size $touched] nets to reroute."
# A cell that moved or changed footprint sends its nets to the router even
# where the stage meant only to swap.
if {[dict size $touched] > 0} {
  set netlist_changed 1
}

# ROUTING OF THE CHANGED NETS
# The routed database keeps the global router's guides for every net, and
# the detailed router assigns tracks to, and builds its first passes over,
# whatever has guides. Guides are therefore kept for the changed nets only.

set rerouted 0
set route_violations 0
set others_changed 0
set route_seconds 0
if {$netlist_changed} {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  # The global router also takes the nets of swapped cells as changed and
  # drops their wires: on t_hold10, 262 swaps and 14 delay cells left
  # 1,196 more nets without wires, whose route then spanned the block and
  # filled memory. The wires of every net that the stage did not touch are
  # therefore detached while the router runs and attached again after.
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_detach $wire
      lappend held $wire $net
    }
  }
  log_cmd global_route -end_incremental
  foreach {wire net} $held {
    odb::dbWire_attach $wire $net
  }
  utl::info FLW 912 "ECO: wires of [expr {[llength $held] / 2}] untouched nets held apart while the global router ran."
  # Any other net left without wires is routed with the changed ones.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] 1
      incr rerouted
      continue
    }
    $net clearGuides
  }

  # The router's first passes build a worker on every gcell of the grid,
  # each loading all the wires under it. The changed nets are therefore
  # grouped into clusters whose guide boxes, widened by ten gcells, meet,
  # and each cluster is routed alone with the grid cut down to its box.
  # The other changed nets lose their guides for that route and get them
  # back after it.
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set clusters {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] == 0} continue
    set box [list 1e12 1e12 -1 -1]
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set box [list [expr {min([lindex $box 0], [$rect xMin] - 10 * $step_x)}] \
                 [expr {min([lindex $box 1], [$rect yMin] - 10 * $step_y)}] \
                 [expr {max([lindex $box 2], [$rect xMax] + 10 * $step_x)}] \
                 [expr {max([lindex $box 3], [$rect yMax] + 10 * $step_y)}]]
    }
    set names [list $name]
    set merged 1
    while {$merged} {
      set merged 0
      set kept {}
      foreach cluster $clusters {
        lassign [lindex $cluster 0] x0 y0 x1 y1
        if {$x0 <= [lindex $box 2] && [lindex $box 0] <= $x1 && $y0 <= [lindex $box 3] && [lindex $box 1] <= $y1} {
          set box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
                     [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
          lappend names {*}[lindex $cluster 1]
          set merged 1
        } else {
          lappend kept $cluster
        }
      }
      set clusters $kept
    }
    lappend clusters [list $box $names]
  }

  # Pin access for the new cells, once for all clusters
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  set route_start [clock seconds]
  log_cmd pin_access {*}$access_args
  set_thread_count $route_threads

  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set route_args [list -verbose 1 -no_pin_access]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set index 0
  foreach cluster $clusters {
    lassign [lindex $cluster 0] x0 y0 x1 y1
    set names [lindex $cluster 1]
    set saved {}
    foreach name [dict keys $touched] {
      if {[lsearch -exact $names $name] >= 0} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach guide [$net getGuides] {
        set rect [$guide getBox]
        lappend saved [list $net [$guide getLayer] [$guide getViaLayer] \
                         [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$guide isCongested]]
      }
      $net clearGuides
    }
    set first_x [expr {max(0, int(($x0 - [lindex $grid_x 0]) / $step_x))}]
    set first_y [expr {max(0, int(($y0 - [lindex $grid_y 0]) / $step_y))}]
    set last_x [expr {min([llength $grid_x], int(ceil(double($x1 - [lindex $grid_x 0]) / $step_x)))}]
    set last_y [expr {min([llength $grid_y], int(ceil(double($y1 - [lindex $grid_y 0]) / $step_y)))}]
    $grid resetGrid
    $grid addGridPatternX [expr {[lindex $grid_x 0] + $first_x * $step_x}] [expr {$last_x - $first_x}] $step_x
    $grid addGridPatternY [expr {[lindex $grid_y 0] + $first_y * $step_y}] [expr {$last_y - $first_y}] $step_y
    utl::info FLW 904 "ECO: cluster $index, [llength $names] nets, window of [expr {$last_x - $first_x}] x [expr {$last_y - $first_y}] gcells."
    set report $drc_report.$index
    file delete $report
    log_cmd detailed_route -output_drc $report {*}$route_args
    $grid resetGrid
    $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] $step_x
    $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] $step_y
    foreach entry $saved {
      lassign $entry net layer via_layer gx0 gy0 gx1 gy1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] $congested
    }
    if {[file exists $report]} {
      set file [open $report]
      foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} { incr route_violations }
      }
      close $file
    }
    incr index
  }
  set route_seconds [expr {[clock seconds] - $route_start}]
  set_thread_count $::env(NUM_CORES)

  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Wires of nets the ECO did not touch, against their state as loaded (the
# number of entries of each net's wire encoding). Any change is an error:
# the database would no longer be the routed one.
dict for {name print} [wire_prints $block $touched] {
  if {![dict exists $loaded_prints $name] || [dict get $loaded_prints $name] ne $print} {
    incr others_changed
    if {$others_changed <= 20} {
      set was [expr {[dict exists $loaded_prints $name] ? [dict get $loaded_prints $name] : "absent"}]
      puts "ECO wire changed $name: $was -> $print entries"
    }
  }
}
if {$others_changed > 0} {
  utl::error FLW 907 "ECO: the wires of $others_changed nets that the stage did not touch changed."
}

# WRITE
log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [spef_path after]
set after [report_on_spef after]

# SUMMARY
set peak 0
set status [open /proc/self/status]
foreach line [split [read $status] "\n"] {
  regexp {^VmHWM:\s+(\d+)} $line -> peak
}
close $status
puts "ECO summary"
puts [format "  swaps %d (setup %d, hold %d, slew %d), cells added %d, moved or resized %d, removed %d" \
  $swapped $setup_swaps $hold_swaps $slew_swaps $added $resized $removed]
puts [format "  nets rerouted %d, other nets whose wires changed %d, router violations %d" \
  $rerouted $others_changed $route_violations]
puts [format "  detailed route %d s, stage %d s, peak memory %.1f GB" \
  $route_seconds [expr {[clock seconds] - $started}] [expr {$peak / 1048576.0}]]
puts [format "  %-6s %-5s %12s %10s %12s %10s" corner check "worst before" "TNS before" "worst after" "TNS after"]
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    puts [format "  %-6s %-5s %12.1f %10.1f %12.1f %10.1f" $corner $check \
      [dict get $before $corner $check worst] [dict get $before $corner $check tns] \
      [dict get $after $corner $check worst] [dict get $after $corner $check tns]]
  }
}
puts [format "  slew violations %d -> %d, capacitance violations %d -> %d, SLVT share %.1f%% -> %.1f%%" \
  [dict get $before slew] [dict get $after slew] [dict get $before capacitance] [dict get $after capacitance] \
  [expr {100 * [dict get $before slvt]}] [expr {100 * [dict get $after slvt]}]]

# The stage fails unless setup and hold are met at every corner, so that a
# route which it cannot close stops here rather than at sign-off.
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    if {[dict get $after $corner $check worst] < 0} {
      utl::error FLW 908 "ECO: $check slack at the $corner corner is still negative ([format %.1f [dict get $after $corner $check worst]] ps)."
    }
  }
}
